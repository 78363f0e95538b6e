#!/bin/sh
# Runs a routing session again while its detailed route stops on pins
# without access point (DRT-1231): the pins named in its log are added to
# the file that the session reads as ROUTE_ACCESS_PINS, and the session
# starts again from its input. Likewise while the resizer stops on a net
# whose global route does not reach all its pins (RSZ-0074, run P33's
# eleventh routed repair session, on g_doppler[1]...sine[3]): the net is
# added to the file that the session reads as ROUTE_REGLOBAL_NETS (PINS
# with .nets appended), whose nets are routed again globally before any
# repair. It stops on any other failure, on a stop that names nothing new,
# and after RETRIES retries.
#
#   flow/route_retry.sh LOG PINS RETRIES command...
set -eu
log=$1
pins=$2
retries=$3
shift 3
attempt=0
nets=$pins.nets
while :; do
  if ROUTE_ACCESS_PINS=$pins ROUTE_REGLOBAL_NETS=$nets "$@"; then
    exit 0
  fi
  net=$(sed -n "s/.*\[ERROR RSZ-0074\] Failed to build tree from global routes for pin '.*' and net '\(.*\)' at grid.*/\1/p" "$log" | sort -u)
  if [ -n "$net" ]; then
    cp "$log" "$log.stopped_$attempt"
    if grep -qxF "$net" "$nets" 2>/dev/null; then
      echo "route_retry: RSZ-0074 again on $net" >&2
      exit 1
    fi
    echo "$net" >> "$nets"
    attempt=$((attempt + 1))
    if [ "$attempt" -gt "$retries" ]; then
      echo "route_retry: RSZ-0074 after $retries retries" >&2
      exit 1
    fi
    echo "route_retry: RSZ-0074 on $net, attempt $attempt from the session's input" >&2
    continue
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
