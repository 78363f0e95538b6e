#!/bin/sh
# Runs a routing session again while its detailed route stops on pins
# without access point (DRT-1231): the pins named in its log are added to
# the file that the session reads as ROUTE_ACCESS_PINS, and the session
# starts again from its input. It stops on any other failure, on a stop
# that names no new pin, and after RETRIES retries.
#
#   flow/route_retry.sh LOG PINS RETRIES command...
set -eu
log=$1
pins=$2
retries=$3
shift 3
attempt=0
while :; do
  if ROUTE_ACCESS_PINS=$pins "$@"; then
    exit 0
  fi
  found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$found" ]; then
    exit 1
  fi
  cp "$log" "$log.stopped_$attempt"
  before=$(cat "$pins" 2>/dev/null | wc -l)
  { cat "$pins" 2>/dev/null || true; echo "$found"; } | sort -u > "$pins.new"
  mv "$pins.new" "$pins"
  after=$(wc -l < "$pins")
  attempt=$((attempt + 1))
  if [ "$after" -eq "$before" ] || [ "$attempt" -gt "$retries" ]; then
    echo "route_retry: DRT-1231 again on the listed pins, or after $retries retries" >&2
    exit 1
  fi
  echo "route_retry: DRT-1231 on $(echo "$found" | wc -l) pins, attempt $attempt from the session's input" >&2
done
