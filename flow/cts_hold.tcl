# Functional hold after the clock tree, at the fast corner alone
# With both corners loaded, a divided clock's latency mixes them, so hold is
# judged and repaired here with only the fast corner's Liberty, as sign-off
# reads it.
source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_FAST)
read_liberty $::env(SRAM_LIB_FAST)
read_db $::env(BUILD)/5_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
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
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(BUILD)/5_2_hold.odb
