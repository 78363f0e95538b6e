# Tidy session of the routed repair (flow/eco.sh, second pass): slow corner,
# functional mode, on the parasitics that flow/extract.tcl extracted from the
# input with sign-off's max-RC rules
#
#   ECO_INPUT=... ECO_OUTPUT=... ECO_SPEF_SLOW=... openroad -exit flow/eco_tidy.tcl
#
# Run P15's final database, after the first pass of flow/eco.tcl, still had
# 24 slew and 7 capacitance pins over the limits at ss. Their causes, read
# on that database with sign-off's parasitics:
#  - seven wire buffers that the last check session's repair_design had
#    inserted were clkbuf_1 cells driving 400 to 1,000 um of wire
#    (wire8214 to wire8220, up to 146 fF against 81 fF): the repair sized
#    them on nets that had no wires yet (EST-0027);
#  - the clk_scan port drove the core clock mux's scan input over 3.7 mm of
#    unbuffered met1 and met2 wire (432 fF against the port driver's
#    353 fF, and 2.93 ns of slew at the mux), while the other three muxes'
#    scan inputs sit behind repeater chains that the tree stage built
#    (flow/cts.tcl, repeat_clock_wire). In the shift mode that wire gave the
#    core branch 2.085 ns at ss and 0.946 ns at ff up to the mux, which is
#    what a chain of clkbuf_16 repeaters every CTS_REPEATER_DISTANCE gives
#    too (about six stages), so the chain keeps the shift-mode branch
#    matching of flow/cts_shift.tcl to within the hold repair that follows.
# The session therefore
#  1. gives every load of the clk_scan port further than a third of
#     CTS_REPEATER_DISTANCE from the port its own repeater chain, on
#     clock-layer wires;
#  2. repairs slew and capacitance with the small buffers (buf_1, buf_2,
#     clkbuf_1, clkbuf_2) and the delay cells held back, to a 20% margin,
#     with the scan inputs' case analysis lifted (as in flow/eco.tcl);
#  3. repairs setup if it is negative, with the delay cells held back (run
#     P15's slow session put a clkdlybuf4s15_2 of 0.917 ns on the worst
#     path as a buffer);
#  4. legalizes only the new and resized cells, reroutes the nets whose pins
#     moved, repairs antennas, and puts the filler cells back.
# A session with nothing to do copies its input.
source flow/common.tcl
source flow/corners.tcl
source flow/route_common.tcl

foreach name {ECO_INPUT ECO_OUTPUT ECO_SPEF_SLOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "eco_tidy.tcl: $name is not set"
  }
}
set session tidy
read_corner_views slow
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
set_propagated_clock [all_clocks]
load_parasitics

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
file mkdir $::env(BUILD)/route
if {![file readable $::env(ECO_SPEF_SLOW)]} {
  stage_fail "eco_tidy.tcl: no parasitics for the slow corner"
}
read_spef $::env(ECO_SPEF_SLOW)

proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set setup [sta::worst_slack_cmd max]
set electrical [electrical_count]
puts [format "ECO-BEFORE %s setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
  $session [expr {$setup * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators -digits 3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of the clk_scan port that need a repeater chain
set scan_port [$block findBTerm clk_scan]
if {$scan_port eq "NULL"} {
  stage_fail "eco_tidy.tcl: no clk_scan port"
}
set scan_net [$scan_port getNet]
lassign [box_centre [$scan_port getBBox]] port_x port_y
set spacing [expr {$::env(CTS_REPEATER_DISTANCE) * $dbu}]
set far_loads {}
foreach iterm [$scan_net getITerms] {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  if {abs($x - $port_x) + abs($y - $port_y) >= $spacing / 3.0} {
    lappend far_loads $iterm
  }
}
puts "ECO-SCAN-CLOCK $session: [llength $far_loads] loads of clk_scan further than [expr {$::env(CTS_REPEATER_DISTANCE) / 3.0}] um from the port"

set needed [expr {$setup < 0.0 || $electrical > 0 || [llength $far_loads] > 0}]
if {!$needed} {
  puts "ECO-NONE $session: nothing to repair"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit 0
}
set antennas_before [antenna_count eco_${session}_input]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

remove_fillers
global_route -start_incremental

# 1. Repeater chains on clk_scan. The path is the L from the port to the
# load whose points fall least often inside a bank (y first or x first);
# the first repeater stands beside the port.
proc inside_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
proc chain_points {x0 y0 x1 y1 count y_first} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$length * $i / double($count)}]
    if {$y_first} {
      if {$along <= abs($dy)} {
        lappend points [list $x0 [expr {int($y0 + ($dy < 0 ? -$along : $along))}]]
      } else {
        lappend points [list [expr {int($x0 + ($dx < 0 ? -1 : 1) * ($along - abs($dy)))}] $y1]
      }
    } else {
      if {$along <= abs($dx)} {
        lappend points [list [expr {int($x0 + ($dx < 0 ? -$along : $along))}] $y0]
      } else {
        lappend points [list $x1 [expr {int($y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx)))}]]
      }
    }
  }
  return $points
}
set master [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]
set chain 0
foreach load $far_loads {
  set inst [$load getInst]
  lassign [box_centre [$inst getBBox]] x1 y1
  set length [expr {abs($x1 - $port_x) + abs($y1 - $port_y)}]
  set count [expr {int(ceil(double($length) / $spacing))}]
  set best ""
  foreach y_first {1 0} {
    set points [chain_points $port_x $port_y $x1 $y1 $count $y_first]
    set blocked 0
    foreach point $points {
      incr blocked [inside_macro {*}$point]
    }
    if {$best eq "" || $blocked < [lindex $best 0]} {
      set best [list $blocked $points]
    }
  }
  set previous $scan_net
  set index 0
  foreach point [lindex $best 1] {
    incr index
    set name clk_scan_repeat_${chain}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    lassign $point x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set previous $out
  }
  $load disconnect
  $load connect $previous
  puts [format "ECO-SCAN-CLOCK %s: %s/%s, %.0f um, %d repeaters (%d points inside a bank)" $session \
    [$inst getName] [[$load getMTerm] getName] [expr {$length / double($dbu)}] $count [lindex $best 0]]
  incr chain
}
$scan_net setSigType CLOCK

# 2. Slew and capacitance, without the small buffers and the delay cells
set held_back [concat $::env(DONT_USE) sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 \
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s* \
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*]
set_dont_use $held_back
if {$electrical > 0} {
  set held [get_ports {scan_mode scan_en}]
  unset_case_analysis $held
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $held
  puts [format "ECO-ELECTRICAL %s: %d slew and %d capacitance violations after repair_design (new nets without parasitics)" \
    $session [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Load pins that repair_design leaves over the slew limit on nets that have
# wires: run P19's last tidy session found 30 nets, inserted one buffer and
# left u_cube.g_bank[2].u_bank.u_sram.u_macro/din0[5] at 1.535 ns, where
# its driver (a buf_2 on 151 fF) gave 1.148 ns and the wire the rest. The
# driver of each such net is sized up within its family, one size a round,
# to the first size that is not held back, while the pin stays over 90% of
# its limit. Clock nets and drivers other than buffers and inverters are
# left alone.
proc slow_load_pins {} {
  tee -variable text {report_check_types -max_slew -violators -digits 3}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  return $pins
}
proc next_size {master held_back} {
  if {![regexp {^(.*__(buf|inv|clkbuf|clkinv))_([0-9]+)$} $master -> family kind size]} {
    return ""
  }
  if {$kind in {clkbuf clkinv}} {
    set family [string map {__clkbuf __buf __clkinv __inv} $family]
  }
  set best ""
  foreach cell [get_lib_cells ${family}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name -> other] || $other < 2 * $size} {
      continue
    }
    set held 0
    foreach pattern $held_back {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    if {!$held && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set drivers [dict create]
  foreach entry [slow_load_pins] {
    lassign $entry name limit slew
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net getWire] eq "NULL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] $inst
    }
  }
  set count 0
  dict for {name inst} $drivers {
    set master [get_property $inst ref_name]
    set larger [next_size $master $held_back]
    if {$larger ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      puts "ECO-UPSIZE $session: $name $master -> $larger"
      incr count
    }
  }
  incr upsized $count
  if {$count == 0} {
    break
  }
}
puts [format "ECO-ELECTRICAL %s: %d drivers sized up; %d slew and %d capacitance violations left" \
  $session $upsized [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# 3. Setup
if {[sta::worst_slack_cmd max] < 0.0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}

# 4. Only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement after the $session repair: $message"
}

set rerouted 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] ||
      [dict get $pins_before $name] != [llength [$net getITerms]])} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO-CHANGE $session: [llength $changed] new or resized cells, $rerouted nets to reroute"
global_connect
global_route -end_incremental -congestion_report_file $::env(BUILD)/route/congestion_eco_$session.rpt
route_again eco_$session

set antennas_after [antenna_count eco_${session}_rerouted]
if {$antennas_after > $antennas_before} {
  set antennas_after [antenna_rounds eco_$session $::env(POST_ROUTE_ANTENNA_ROUNDS) $::env(POST_ROUTE_ANTENNA_MARGIN)]
}
puts "ECO-ANTENNA-LEFT $session: $antennas_after (input: $antennas_before)"

filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement after fill: $message"
}
write_db $::env(ECO_OUTPUT)
puts [format "ECO-AFTER %s setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations (before extraction)" \
  $session [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
