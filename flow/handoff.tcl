# Hand-off views of the routed block for one corner: the SPEF extracted from
# the final database and a Liberty timing model, plus (slow corner) the
# abstract LEF and the netlist. Each corner runs in a session of its own, since
# with both loaded the fast model would take the slow clock-to-output.
source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(BUILD)/handoff
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {$corner eq "slow"} {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB_SLOW)
} else {
  read_liberty $::env(LIB_FAST)
  read_liberty $::env(SRAM_LIB_FAST)
}
read_db $::env(BUILD)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
set_propagated_clock [all_clocks]

# Parasitics
# The platform's extraction rules, which have one RC corner: the SPEF is the
# same for both, and only the cells' Liberty differs.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/brx_$corner.spef
read_spef $out/brx_$corner.spef

# Timing model
write_timing_model -library_name brx_$corner -cell_name brx $out/brx_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/brx.lef
  write_verilog $out/brx.v
  file copy -force $::env(SDC) $out/brx_func.sdc
  file copy -force $::env(SDC_SCAN) $out/brx_func_scan.sdc
  file copy -force $::env(SDC_SHIFT) $out/brx_shift.sdc
  file copy -force $::env(BUILD)/final.gds $out/brx.gds
}
