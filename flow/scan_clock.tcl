# Repeater chains on the clk_scan port's long wires
#
# The tree stage gives the scan inputs of the clk_mem, clk_smp and ring
# muxes repeater chains, but not the core clock mux's: in run P15 the port
# drove that input over 3,731 um of met1 and met2 (432 fF against the port
# driver's 353 fF, 2.93 ns of slew at the mux). A chain of CTS_TRUNK_CELL
# repeaters every CTS_REPEATER_DISTANCE gives about the old wire's delay
# (2.085 ns at ss, 0.946 ns at ff), so the shift-mode branch matching of
# the tree stage holds to within the hold repair that follows.

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of clk_scan further than a third of CTS_REPEATER_DISTANCE from the port
proc scan_clock_far_loads {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk_scan]
  if {$port eq "NULL"} {
    stage_fail "no clk_scan port"
  }
  lassign [box_centre [$port getBBox]] port_x port_y
  set reach [expr {$::env(CTS_REPEATER_DISTANCE) * [$block getDbUnitsPerMicron] / 3.0}]
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    if {abs($x - $port_x) + abs($y - $port_y) >= $reach} {
      lappend loads $iterm
    }
  }
  return $loads
}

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

# Points of a chain along an L from (x0, y0) to (x1, y1), y first or x first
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

# Every far load gets its own chain, on the L whose points fall least often
# inside a bank, with the first repeater beside the port. The cells are
# placed but not legalized. Returns the number of chains.
proc repeat_scan_clock {label} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk_scan]
  set scan_net [$port getNet]
  lassign [box_centre [$port getBBox]] port_x port_y
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {$::env(CTS_REPEATER_DISTANCE) * $dbu}]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]
  set chain 0
  foreach load [scan_clock_far_loads] {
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
    puts [format "SCAN-CLOCK %s: %s/%s, %.0f um, %d repeaters (%d points inside a bank)" $label \
      [$inst getName] [[$load getMTerm] getName] [expr {$length / double($dbu)}] $count [lindex $best 0]]
    incr chain
  }
  $scan_net setSigType CLOCK
  return $chain
}
