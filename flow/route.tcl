# Routing: global route, repair at global-route parasitics, antennas,
# detailed route on met1 to met5 and filler cells.
source flow/common.tcl

read_design_db $::env(BUILD)/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
set_propagated_clock [all_clocks]
load_parasitics
set_dont_use $::env(DONT_USE)

# Global route
# Lower layers are derated so that the detailed router finds room for pin
# access; the clock nets use met3 and above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
file mkdir $::env(BUILD)/route
# The global route stops after a bounded number of overflow iterations and
# writes its congestion report. Detailed routing starts only from a global
# route without overflow: otherwise the stage stops here and keeps the
# database and the report for the congestion map.
# The overflow is read from the router's final congestion table, captured
# from its log; a missing or unreadable table stops the stage.
proc routed_overflow {label command} {
  tee -variable ::route_messages $command
  set lines [split $::route_messages \n]
  set final [lsearch -regexp $lines {Final congestion report}]
  if {$final < 0} {
    stage_fail "global route ($label): no final congestion report in its log"
  }
  set total [lsearch -inline -regexp [lrange $lines $final end] {^Total\s}]
  if {![regexp {(\d+)\s*$} $total -> count]} {
    stage_fail "global route ($label): unreadable total line '$total'"
  }
  puts "ROUTE-OVERFLOW $label: $count"
  if {$count > 0} {
    write_db $::env(BUILD)/route/${label}_congested.odb
    stage_fail "global route ($label) left an overflow of $count, see the congestion report"
  }
}
file delete -force $::env(BUILD)/route/congestion.rpt $::env(BUILD)/route/congestion_repair.rpt
routed_overflow global [list global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -allow_congestion -congestion_report_file $::env(BUILD)/route/congestion.rpt -verbose]

# Repair at global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Hold is not repaired here: with both corners loaded, a divided clock's
# latency mixes them, and run P8's tree stage saw 2,595 hold misses down to
# -2.43 ns that one-corner timing of the same database did not (fast-corner
# hold +0.113 ns). The eco stage repairs hold in a fast-corner session.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement after repair: $message"
}
global_route -start_incremental
routed_overflow repair [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD)/route/congestion_repair.rpt]

# Antennas
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement after antenna repair: $message"
}
global_connect
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(BUILD)/6_1_grt.odb

# Detailed route
detailed_route \
  -output_drc $::env(BUILD)/route/drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
write_db $::env(BUILD)/6_2_route.odb

# Antennas left after detailed routing: diodes and another detailed route,
# up to three rounds
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $::env(BUILD)/route/antenna_$round.rpt]
  if {![string is integer -strict $violations]} {
    stage_fail "check_antennas gave no count ($violations)"
  }
  puts "ROUTE-ANTENNA round $round: $violations"
  if {$violations == 0} {
    break
  }
  # Known miss: in runs P8 and P9 the reroute after this repair stopped on
  # a pin without access point (DRT-1231), with and without legalizing the
  # diodes again, so the stage does not yet complete. Removing the wires of
  # the nets named and routing again is the next step, not yet written.
  repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route \
    -output_drc $::env(BUILD)/route/drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1
}

# Filler cells
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement after fill: $message"
}

# The repair after routing (flow/eco.tcl) writes the final database and views
write_db $::env(BUILD)/6_final.odb
