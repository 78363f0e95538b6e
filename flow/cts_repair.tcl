# Repair after the clock tree, functional mode: electrical and setup
source flow/common.tcl

read_design_db $::env(BUILD)/5_0_balanced.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
set_propagated_clock [all_clocks]
load_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair in the functional mode, both corners loaded
# Setup only: with both corners loaded a divided clock's latency mixes them,
# and in run P8 hold repair here chased 2,595 misses down to -2.43 ns that
# one-corner timing did not show. Functional hold is repaired in a
# fast-corner session of its own (flow/cts_hold.tcl).
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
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
write_db $::env(BUILD)/5_1_cts.odb
