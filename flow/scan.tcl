# Scan chains: stitched on the placed database by flow/scan_stitch.py, then
# the new buffers and lockup latches are legalized and the chain nets repaired.
source flow/common.tcl

read_design_db $::env(BUILD)/4_1_scan.odb
read_constraints $::env(SDC)
load_parasitics
set_dont_use $::env(PLACE_DONT_USE)
global_connect

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement: $message"
}
global_connect
foreach net_name {VPWR VGND} {
  if {[catch {check_power_grid -net $net_name} message]} {
    stage_fail "power grid check of $net_name: $message"
  }
}
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
write_db $::env(BUILD)/4_scan.odb
