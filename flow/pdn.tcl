source flow/common.tcl

read_design_db $::env(BUILD)/2_2_floorplan_macro.odb
read_constraints $::env(SDC)

# Taps
# Rows are cut at the macro halos and the keep-out, and every row piece gets a
# tap at each end, so short pieces beside a bank keep their wells tied.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# Standard cell grid
# The met5 straps run over the banks, and both strap layers reach the die
# edge, where the chip grid joins them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Bank grid
# The banks' vccd1 and vssd1 stripes run upright on met4 and meet the met5
# straps of the core grid.
define_pdn_grid -name banks -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

pdngen

# Supply pins
# With the straps extended to the boundary, pdngen makes each strap end on
# the die edge a pin, which is where the chip grid feeds the block.
set block [ord::get_db_block]
foreach net_name {VPWR VGND} {
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL" || [llength [$bterm getBPins]] == 0} {
    stage_fail "$net_name has no pins at the die edge"
  }
  puts "$net_name: [llength [[lindex [$bterm getBPins] 0] getBoxes]] strap ends on the die edge"
}

# Supply checks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach {pin_name net_name} {vccd1 VPWR vssd1 VGND} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getName] != $net_name} {
      stage_fail "[$inst getName]/$pin_name is not on $net_name"
    }
  }
}
foreach net_name {VPWR VGND} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    stage_fail "power grid check of $net_name: $message"
  }
}

report_design_area
write_db $::env(BUILD)/2_floorplan.odb
