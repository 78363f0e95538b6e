#!/bin/sh
# Repair on the routed database: sessions of flow/eco.tcl in order, each on
# the database that the one before wrote, then the final database, DEF and
# netlist.
#
#   flow/eco.sh        (from make eco, with the flow's settings exported)
#
# Sessions and what they repair (flow/eco.tcl), with whether each routes:
#   antenna     ss, functional: a buffer beside each gate that is still
#               over an antenna limit, then rounds of diodes; routes
#   clock_slew  tt, functional: the clock slew at register clock pins,
#               leaf nets split between two drivers, so that the clock
#               sessions balance what it changed; routes
#   clock       ss, functional: clock balance on the extracted wires, one
#               round a session, two sessions; routes
#   tidy        ss, functional: repeaters on clk_scan, slew and capacitance,
#               drivers of load pins still over slew, setup; routes
#   typ, fast   tt and ff, functional: hold; typ also the clock slew at
#               register clock pins that the clock sessions left, ahead of
#               the hold sessions
#   shift_typ, shift_fast   tt and ff, shift mode: hold; the last routes
#               every net that the sessions before it left without wires
#   check       ss, functional: as tidy, on the extracted wires of the
#               session before; three of them, so that the last reroute is
#               judged on its own wires
#   fast, shift_fast   ff hold again in both modes on the final wires
#   antenna, check   once more, on the final wires
#   clock_slew  again: the antenna session's diodes on clock nets, which
#               get no antenna buffer, add load to register clock pins
#   check       three again, so that the last reroute is judged on its
#               own wires
#   fast, shift_fast   ff hold in both modes on the final wires
#   margin      ss, functional, twice: drivers of load pins within a margin
#               of the slew limit sized up (flow/eco_margin.tcl); routes
# A session that an antenna session follows leaves the antennas that its
# reroute adds to that session.
# Hold was repaired at global route in the same modes and corners, so these
# sessions mend what the detailed route's wires changed. In run P27 the
# first four sessions left 1,859 nets for one late reroute (3,846 s), whose
# wires read setup 1.06 ns worse than the estimate that tidy had repaired on.
# Each session reads the parasitics extracted from its input with sign-off's
# rule set for its corner (slow: max RC, fast: min RC, typ: nominal). An
# extraction of a database already extracted with the same rules is taken
# from the cache.
# A session whose input, scripts and settings are those of an earlier
# completed run of it is not run again: its key (next to its output) holds
# their hash, so a stopped repair resumes at the first session left undone.
set -eu

: "${BUILD:?}" "${THREADS:?}"
logs=$BUILD/logs
cache=$BUILD/eco_spef
mkdir -p "$logs" "$cache"
openroad_run() {
  log=$1
  shift
  openroad -no_init -no_splash -threads "$THREADS" -exit -log "$log" "$@" > /dev/null
}

# extract DB CORNER: prints the SPEF's path
extract() {
  case $2 in
    slow) rules=$RCX_RULES_SLOW ;;
    fast) rules=$RCX_RULES_FAST ;;
    typ) rules=$RCX_RULES_TYP ;;
    *) echo "eco.sh: unknown corner $2" >&2; exit 1 ;;
  esac
  key=$(sha256sum "$1" | cut -c1-16)
  spef=$cache/$key.$2.spef
  if [ ! -s "$spef" ]; then
    EXTRACT_INPUT=$1 EXTRACT_RULES=$rules EXTRACT_SPEF=$spef.part \
      openroad_run "$logs/7_extract_${key}_$2.log" flow/extract.tcl
    mv "$spef.part" "$spef"
  fi
  echo "$spef"
}

# The scripts and settings that every session reads
settings_key=$( {
  sha256sum $SDC $SDC_SCAN $SDC_SHIFT flow/common.tcl flow/corners.tcl flow/route_common.tcl \
    flow/scan_clock.tcl flow/extract.tcl flow/eco.tcl flow/route_retry.sh flow/clock_balance.tcl | cut -d' ' -f1
  for name in ${ECO_SETTING_NAMES:?}; do
    eval "printf '%s=%s\\n' $name \"\${$name-}\""
  done
} | sha256sum | cut -d' ' -f1 )

input=$BUILD/6_final.odb
step=1
set -- antenna:1 clock_slew:1 clock:1 clock:1 tidy:1 typ:0 fast:0 shift_typ:0 shift_fast:1 check:1 check:1 check:1 \
  fast:1 shift_fast:1 antenna:1 check:1 clock_slew:1 check:1 check:1 check:1 fast:1 shift_fast:1
while [ $# -gt 0 ]; do
  entry=$1
  shift
  session=${entry%:*}
  route=${entry#*:}
  case " $* " in
    *" antenna:"*) later=1 ;;
    *) later=0 ;;
  esac
  case $session in
    tidy|check|clock|antenna) corner=slow ;;
    fast|shift_fast) corner=fast ;;
    typ|shift_typ|clock_slew) corner=typ ;;
  esac
  output=$BUILD/7_${step}_eco_$session.odb
  log=$logs/7_${step}_eco_$session.log
  key=$(printf '%s %s %s %s %s\n' "$(sha256sum "$input" | cut -d' ' -f1)" "$session" "$route" "$later" "$settings_key" \
    | sha256sum | cut -d' ' -f1)
  if [ -s "$output" ] && [ -f "$output.key" ] && [ "$(cat "$output.key")" = "$key" ]; then
    echo "ECO-REUSED $session: $output (its input, scripts and settings unchanged)"
  else
    rm -f "$output.key"
    start=$(date +%s)
    spef=$(extract "$input" "$corner")
    # a detailed route that stops on pins without access point runs the
    # session again from its input with those pins freed (flow/route_retry.sh)
    pins=$BUILD/route/access_pins_eco_$session.txt
    mkdir -p "$BUILD/route"
    rm -f "$pins" "$pins.nets"
    ECO_SESSION=$session ECO_ROUTE=$route ECO_INPUT=$input ECO_OUTPUT=$output ECO_SPEF=$spef ECO_ANTENNA_LATER=$later \
      flow/route_retry.sh "$log" "$pins" "${ROUTE_ACCESS_RETRIES:?}" \
      openroad -no_init -no_splash -threads "$THREADS" -exit -log "$log" flow/eco.tcl > /dev/null
    echo "$key" > "$output.key"
    echo "ECO-TIME $session: $(( $(date +%s) - start )) s" | tee -a "$log"
  fi
  grep -E '^(ECO|ROUTE)-' "$log" || true
  input=$output
  step=$((step + 1))
done

# The slew margin at ss (flow/eco_margin.tcl), twice, so that the first
# pass's reroute is judged on its own extraction. Its key also holds its own
# script and ECO_MARGIN_MAX_TRANSITION.
margin_key=$( { echo "$settings_key"; sha256sum flow/eco_margin.tcl | cut -d' ' -f1;
  echo "ECO_MARGIN_MAX_TRANSITION=${ECO_MARGIN_MAX_TRANSITION:?}"; } | sha256sum | cut -d' ' -f1 )
for pass in 1 2; do
  output=$BUILD/7_${step}_eco_margin.odb
  log=$logs/7_${step}_eco_margin.log
  key=$(printf '%s margin %s\n' "$(sha256sum "$input" | cut -d' ' -f1)" "$margin_key" | sha256sum | cut -d' ' -f1)
  if [ -s "$output" ] && [ -f "$output.key" ] && [ "$(cat "$output.key")" = "$key" ]; then
    echo "ECO-REUSED margin: $output (its input, scripts and settings unchanged)"
  else
    rm -f "$output.key"
    start=$(date +%s)
    spef=$(extract "$input" slow)
    pins=$BUILD/route/access_pins_eco_margin.txt
    rm -f "$pins" "$pins.nets"
    ECO_INPUT=$input ECO_OUTPUT=$output ECO_SPEF=$spef \
      flow/route_retry.sh "$log" "$pins" "${ROUTE_ACCESS_RETRIES:?}" \
      openroad -no_init -no_splash -threads "$THREADS" -exit -log "$log" flow/eco_margin.tcl > /dev/null
    echo "$key" > "$output.key"
    echo "ECO-TIME margin: $(( $(date +%s) - start )) s" | tee -a "$log"
  fi
  grep -E '^(ECO|ROUTE)-' "$log" || true
  input=$output
  step=$((step + 1))
done

cp "$input" "$BUILD/final.odb"
echo 'source flow/common.tcl; read_design_db $::env(BUILD)/final.odb; write_def $::env(BUILD)/final.def; write_verilog $::env(BUILD)/final.v' \
  > "$BUILD/write_final.tcl"
openroad -no_init -no_splash -threads "$THREADS" -exit "$BUILD/write_final.tcl" > "$logs/7_final_views.log" 2>&1
