# Detailed route of the global route on met1 to met5, the clock nets on met3
# and above. The violations left after the router's last iteration are
# counted from its report and written down; the stage does not stop on
# them, since sign-off's DRC judges the layout.
source flow/common.tcl

read_design_db $::env(BUILD)/6_1_grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(BUILD)/route
file delete -force $::env(BUILD)/route/drc.rpt
# The violation report is also written every 4 iterations, so that the
# places of a slow tail of violations can be read while the router runs.
detailed_route \
  -output_drc $::env(BUILD)/route/drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
if {![file exists $::env(BUILD)/route/drc.rpt]} {
  stage_fail "the detailed router wrote no violation report"
}
set report [open $::env(BUILD)/route/drc.rpt]
set count [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "ROUTE-DRC detailed route: $count violations"

set violations [check_antennas -report_file $::env(BUILD)/route/antenna_detailed.rpt]
puts "ROUTE-ANTENNA detailed route: $violations nets"
write_db $::env(BUILD)/6_2_route.odb
