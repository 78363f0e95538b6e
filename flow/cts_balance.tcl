# Related trees to one latency, at the slow corner alone
# With both corners loaded, a divided clock's latency mixes them, which put
# the mean arrival of clk_mem 1 ns off the one-corner figure that sign-off
# reads, so this session loads the slow corner only.
source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $::env(BUILD)/5_0_tree.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
set_propagated_clock [all_clocks]
load_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_arrivals {label} {
  foreach clock {clk_core clk_mem clk_smp clk_ring} {
    puts [format "CTS-ARRIVAL %s %s slow mean %.3f ns" $label $clock [mean_clock_arrival $clock]]
  }
}
report_arrivals built

# Trees to one latency
# The latest of clk_core, clk_mem and clk_smp (mean arrival at the slow
# corner) sets the target. The ring tree is brought to it too: it is
# asynchronous in the functional mode, but in the shift mode clk_scan
# reaches it through its mux, and a short ring tree would put every
# functional path from the ring into the core on a hold check against the
# whole difference. Each round puts one delay cell at the root of a
# tree that is short of it by more than the tolerance: on the trunk's output
# for clk_core, which matches the dividers' clock-to-output on that branch,
# or at the mux output of a divided clock.
set roots {clk_core clk_core_trunk/X clk_mem u_clocks.u_mem_mux.u_cell/X clk_smp u_clocks.u_smp_mux.u_cell/X
  clk_ring u_clocks.u_ring_mux.u_cell/X}
set target 0.0
foreach {clock pin} [lrange $roots 0 5] {
  set target [expr {max($target, [mean_clock_arrival $clock])}]
}
foreach {clock pin} $roots {
  for {set round 0} {$round < 12} {incr round} {
    set short [expr {$target - [mean_clock_arrival $clock]}]
    if {$short < $::env(CTS_BALANCE_TOLERANCE)} {
      break
    }
    set cell $::env(CTS_BALANCE_SMALL)
    if {$short > $::env(CTS_BALANCE_LARGE_ABOVE)} {
      set cell $::env(CTS_BALANCE_LARGE)
    }
    set driver [get_cells -of_objects [get_pins $pin]]
    set box [[$block findInst [get_full_name $driver]] getBBox]
    set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $pin]] -location $location \
      -buffer_name ${clock}_balance_$round -net_name ${clock}_balanced_$round
    estimate_parasitics -placement
    puts [format "CTS-BALANCE %s short by %.3f ns at the slow corner: %s added" $clock $short $cell]
  }
}
detailed_placement
estimate_parasitics -placement
report_arrivals balanced

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_arrivals balanced
write_db $::env(BUILD)/5_0_balanced.odb
