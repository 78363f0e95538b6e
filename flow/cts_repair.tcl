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

# A buffer at each bank read-data pin
# The banks' Liberty allows 27.56 fF on dout1, and in run P10 the routed
# wire to the read register alone came to 31.33 fF at tt and ff, which the
# repair, at placement parasitics, did not see. A buffer placed at the pin
# leaves the pin one short wire and one buffer input. insert_buffer appends
# a count to each name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {dout1*} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] || ![regexp {\[(\d+)\]} $pin -> bit]} {
      stage_fail "cannot read the bank and bit of [$inst getName]/$pin"
    }
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $::env(SRAM_OUTPUT_BUFFER) -net [get_nets [$net getName]] -location $location \
      -buffer_name sram_rd_buffer_${bank}_${bit}_ -net_name sram_rd_data_${bank}_${bit}_
    incr sram_buffers
  }
}
if {$sram_buffers != 256} {
  stage_fail "expected 256 bank read-data pins (8 banks x 32), buffered $sram_buffers"
}
puts "CTS-SRAM-BUFFERS $sram_buffers"

# Repair in the functional mode, both corners loaded
# Setup only: with both corners loaded a divided clock's latency mixes them,
# and in run P8 hold repair here chased 2,595 misses down to -2.43 ns that
# one-corner timing did not show. Functional hold is repaired in a
# fast-corner session of its own (flow/cts_hold.tcl).
repair_design_functional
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
