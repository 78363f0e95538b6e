# Hold repair in the shift mode
#
# The chains' hops, from one flop's output straight to the next flop's scan
# input, are timed only with scan_en high, so they get their hold repair here,
# with the shift constraints and the built trees. A lockup latch already sits
# wherever a chain passes from one clock branch to another.
source flow/common.tcl

read_design_db $::env(BUILD)/5_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
load_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement: $message"
}
global_connect
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(BUILD)/5_cts.odb
