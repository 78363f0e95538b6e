source flow/common.tcl

read_design_db $::env(BUILD)/2_floorplan.odb
read_constraints $::env(SDC)
load_parasitics
set_dont_use $::env(PLACE_DONT_USE)

# Scan flops
# Every flop becomes its scan twin here. The chains are stitched later.
set_dft_config -max_chains 8
scan_replace
set plain_flops [list]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(dfrtp|dfstp|dfxtp|dfbbp|dfrbp|dfsbp|dfxbp|dfrtn|edfxtp)_} $master]} {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
if {[llength $plain_flops] > 0} {
  stage_fail "[llength $plain_flops] flops have no scan twin, first [lindex $plain_flops 0]"
}

# Tie cells
set tie_low [get_lib_pins */$::env(TIE_CELL)/LO]
set tie_high [get_lib_pins */$::env(TIE_CELL)/HI]
repair_tie_fanout -separation 5 [lindex $tie_low 0]
repair_tie_fanout -separation 5 [lindex $tie_high 0]

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Ring node alone in its fence
# The global placer takes a fence's free area as the fence less every
# blockage of the block, which is negative here (GPL-0302, then GPL-0304).
# The ring node is therefore placed first and alone, with the blockages
# lifted and every other cell held, and then held itself while the rest is
# placed around it. Cells not yet placed wait at the core's centre.
set block [ord::get_db_block]
set ring_group [$block findGroup ring]
set ring_region [$ring_group getRegion]
set ring_cells [$ring_group getInsts]
set core [$block getCoreArea]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  lappend held [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
  if {![$inst isPlaced]} {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  $inst setPlacementStatus FIRM
}
global_placement -density $::env(PLACE_DENSITY)
foreach entry $held {
  lassign $entry inst status x y
  $inst setPlacementStatus $status
  $inst setLocation $x $y
}
foreach blockage $blockages {
  lassign $blockage x1 y1 x2 y2 soft density
  set restored [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $restored setMaxDensity $density
  if {$soft} {
    $restored setSoft
  }
}
foreach inst $ring_cells {
  $inst setPlacementStatus FIRM
  $ring_group removeInst $inst
}
$ring_region removeGroup $ring_group

# Global placement
# Each timing-driven step runs a virtual repair_design, which takes minutes on
# this block, so the nets are weighted at only a few overflow points.
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

# Ring node back in its group for legalization
$ring_region addGroup $ring_group
foreach inst $ring_cells {
  $inst setPlacementStatus PLACED
  $ring_group addInst $inst
}

# Scan pins until the chains are stitched
# Each scan flop holds its own value in shift (scan input from its own Q) and
# takes the scan enable port, so no scan pin is left floating or untimed. This
# comes after global placement, whose timing-driven repair otherwise spends
# most of an hour on the scan enable net.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_fail "no scan_en net"
}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}
estimate_parasitics -placement

# Electrical repair
# Both modes hold scan_en constant, so repair would leave its net of over
# 12,000 scan enables unbuffered. The case analysis is lifted while the
# repair builds its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
}
global_connect

# Dechirp sine and cosine tables
# Each table is a few hundred small cells on the six bits of its angle
# register, and global placement packs them into the block's densest squares
# of pins, where detailed routing spent its last iterations. Every cell fed
# only by the angle register or by other such cells is padded while it is
# legalized.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
set table [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {u_dechirp\.angle\[[0-9]+\]_reg$} [string map {\\ {}} [$inst getName]]]} {
    dict set table $inst 1
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set candidate [$load getInst]
      if {![$load isInputSignal] || [dict exists $table $candidate] || [dict exists $registers $candidate]} {
        continue
      }
      set inside 1
      foreach input [$candidate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] isSpecial]} {
          continue
        }
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal] && ![dict exists $table [$source getInst]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        dict set table $candidate 1
        lappend pending $candidate
      }
    }
  }
}
set table_cells [lmap inst [dict keys $table] {
  if {[dict exists $registers $inst]} continue
  get_cells [$inst getName]
}]
if {[llength $table_cells] == 0} {
  stage_fail "no dechirp table cells found"
}
puts "Dechirp tables: [llength $table_cells] cells padded"
set_placement_padding -instances $table_cells \
  -left $::env(DECHIRP_TABLE_PADDING) -right $::env(DECHIRP_TABLE_PADDING)

# Detailed placement
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement: $message"
}

# Supply check on the placed cells
foreach net_name {VPWR VGND} {
  if {[catch {check_power_grid -net $net_name} message]} {
    stage_fail "power grid check of $net_name: $message"
  }
}

# Reports
estimate_parasitics -placement
report_design_area
report_tns -digits 3
report_wns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Utilization less the keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {$::env(KEEPOUT_SIZE) * $dbu}]
set keepout_width [expr {max(0, $keepout - [$core xMin])}]
set keepout_height [expr {max(0, $keepout - [$core yMin])}]
set usable_area [expr {double([$core dx]) * [$core dy] - double($keepout_width) * $keepout_height}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "Utilization less the keep-out: %.1f%%" [expr {100.0 * $used_area / $usable_area}]]

write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def

# Layout picture
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/* false} \
  $::env(BUILD)/3_place.png
