# Clock trees
#
# Structure (doc/plan.rst, clocking):
# - The core clock mux at the root drives only the two divider flops and one
#   trunk buffer. Everything else on clk_core hangs below the trunk, so the
#   dividers are clocked straight from the root and the clk_mem and clk_smp
#   trees start from their muxes at about the trunk's own delay.
# - The tree builder then buffers each clock net: the trunk's net with the
#   two clock gates below it, the gated nets, the clk_mem and clk_smp mux
#   outputs and the ring root.
# - The related trees are then balanced (flow/cts_balance.tcl) and timing is
#   repaired (flow/cts_repair.tcl, flow/cts_shift.tcl).
source flow/common.tcl

read_design_db $::env(BUILD)/4_scan.odb
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
load_parasitics
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk below the root mux
set root_mux [$block findInst u_clocks.u_core_mux.u_cell]
if {$root_mux eq "NULL"} {
  stage_fail "no core clock mux"
}
set root_net [[$root_mux findITerm X] getNet]
set trunk_master [$db findMaster $::env(CTS_TRUNK_CELL)]
set trunk [odb::dbInst_create $block $trunk_master clk_core_trunk]
set tree_net [odb::dbNet_create $block clk_core_tree]
$tree_net setSigType CLOCK
set dividers 0
set root_latches {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  if {[regexp {^u_clocks\.divider_\w+_reg$} $name]} {
    incr dividers
    continue
  }
  if {[regexp {^scan_\w*lockup_} $name]} {
    lappend root_latches $name
    continue
  }
  $iterm disconnect
  $iterm connect $tree_net
}
if {$dividers != 2} {
  stage_fail "expected the two divider flops on the root net, found $dividers"
}
[$trunk findITerm A] connect $root_net
[$trunk findITerm X] connect $tree_net
set mux_box [$root_mux getBBox]
$trunk setLocation [$mux_box xMax] [$mux_box yMin]
$trunk setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# Trees
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_CELL) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -repair_clock_nets

# Dividers back on the root
# The tree builder balances the divider flops with the rest of clk_core,
# which puts a string of delay buffers ahead of them and so delays both
# divided trees by the whole clk_core latency. They go back on the mux output
# with the lockup latch that follows them on their chain, and the buffers
# left driving nothing are removed.
set root_net [[$root_mux findITerm X] getNet]
set emptied {}
foreach name [concat {u_clocks.divider_mem_reg u_clocks.divider_smp_reg} $root_latches] {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm GATE_N]
  }
  if {[lsearch -exact $emptied [$clock_pin getNet]] < 0} {
    lappend emptied [$clock_pin getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $root_net
}
set removed 0
while {[llength $emptied] > 0} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {$net eq $root_net || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  if {![regexp {^sky130_fd_sc_hd__clk(buf|dlybuf)} [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  if {[lsearch -exact $emptied $input_net] < 0} {
    lappend emptied $input_net
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "CTS-ROOT dividers on the root net, $removed buffers removed"

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
write_db $::env(BUILD)/5_0_tree.odb

