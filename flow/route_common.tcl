# Sessions, repairs and reroutes shared by the routing stages and the routed
# repair (flow/route_global.tcl, flow/route_finish.tcl, flow/eco.tcl)

proc require_env {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stage_fail "[file tail [info script]]: $name is not set"
    }
  }
}

# One corner and one mode a session. With two corners loaded, a divided
# clock's latency mixes them (run P8), and with ss, tt and ff loaded the
# shift mode read ff hold 0.068 ns too optimistic (run P19), so every repair
# is judged as sign-off judges it.
proc open_session {corner mode path} {
  set ::session_mode $mode
  read_corner_views $corner
  read_db $path
  set ::clock_tree_built 1
  switch -- $mode {
    func {
      read_constraints $::env(SDC)
      read_constraints $::env(SDC_SCAN)
    }
    shift {
      read_constraints $::env(SDC_SHIFT)
    }
    default {
      stage_fail "open_session: unknown mode $mode"
    }
  }
  set_propagated_clock [all_clocks]
  load_parasitics
  set_dont_use $::env(DONT_USE)
  routing_settings
}

proc routing_settings {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
  file mkdir $::env(BUILD)/route
}

proc timing_line {tag label} {
  puts [format "%s %s setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
    $tag $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Slew and capacitance (the constraints set no fanout limit, and OpenSTA's
# fanout count crashes without one)
proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Global route

# The overflow is read from the router's final congestion table. A route
# with overflow stops the stage and keeps its database for the congestion
# map, since detailed routing must start from a route without overflow.
proc routed_overflow {label command {again 0}} {
  tee -variable ::route_messages $command
  if {$again && [route_overflow_count $label] > 0} {
    # an incremental route can leave an overflow that a full route with its
    # congestion iterations clears
    puts "ROUTE-OVERFLOW $label: [route_overflow_count $label] after the incremental route, routed again in full"
    route_globally ${label}_again
    return
  }
  route_overflow_count $label 1
}

proc route_overflow_count {label {strict 0}} {
  set lines [split $::route_messages \n]
  set final [lsearch -regexp $lines {Final congestion report}]
  if {$final < 0} {
    stage_fail "global route ($label): no final congestion report in its log"
  }
  set total [lsearch -inline -regexp [lrange $lines $final end] {^Total\s}]
  if {![regexp {(\d+)\s*$} $total -> count]} {
    stage_fail "global route ($label): unreadable total line '$total'"
  }
  # When a jumpered net is routed again incrementally, one edge's usage can
  # wrap below zero and read 65,535, so the table shows an overflow of
  # 65,534 on that edge's layer and 65,535 more demand than the route has
  # (run P37: met5). Only a total that is exactly that one edge on one layer
  # is taken as the wrap; any other overflow counts as read.
  if {$count == 65534} {
    set wrapped 0
    set layers 0
    foreach line [lrange $lines $final end] {
      if {[regexp {^(\S+)\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> layer max_h max_v layer_total]
          && $layer ne "Total" && $layer_total > 0} {
        incr layers
        if {$layer_total == 65534 && ($max_h == 65534 || $max_v == 65534)} {
          set wrapped 1
        }
      }
    }
    if {$wrapped && $layers == 1} {
      puts "ROUTE-OVERFLOW $label: 0 (the table's 65534 is one edge whose usage wrapped below zero)"
      set count 0
    }
  }
  if {!$strict} {
    return $count
  }
  puts "ROUTE-OVERFLOW $label: $count"
  if {$count > 0} {
    write_db $::env(BUILD)/route/${label}_congested.odb
    stage_fail "global route ($label) left an overflow of $count, see the congestion report"
  }
  return $count
}

# The router takes its clock nets from the timer. In the functional mode
# clk_scan is held at 0, so its repeater chains to the clock muxes' scan
# inputs went as signal nets (run P27: 932 um of met1 guides on one of them,
# 1.37 ns at ss in the shift mode). A clock without registers is put on the
# port while the router runs, so that those nets take the clock layers, and
# the port is held at 0 again after it. The clock is not deleted: after
# delete_clock the next repair read arrival times out of range (RSZ-1008 in
# run P28's first attempts).
proc route_globally {label} {
  file delete -force $::env(BUILD)/route/congestion_$label.rpt
  set scan_clock [expr {$::session_mode eq "func"}]
  if {$scan_clock} {
    unset_case_analysis [get_ports clk_scan]
    if {[llength [get_clocks -quiet clk_scan_route]] == 0} {
      create_clock -name clk_scan_route -period 40.0 [get_ports clk_scan]
    }
  }
  routed_overflow $label [list global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -allow_congestion -congestion_report_file $::env(BUILD)/route/congestion_$label.rpt -verbose]
  if {$scan_clock} {
    set_case_analysis 0 [get_ports clk_scan]
  }
}

# Repairs

# Electrical repair with the small buffers and the delay cells held back,
# to a margin under the limits. The functional mode holds scan_mode and
# scan_en constant, and repair_design leaves a constant net alone (in run
# P12 the scan_mode net had 4 to 6 ns of slew at ss), so that case analysis
# is lifted while it runs. The scan clock is never lifted: run P12e did, and
# a chain of wire buffers on one branch of clk_scan undid the shift-mode
# branch matching.
proc repair_electrical {margin} {
  set_dont_use [concat $::env(DONT_USE) $::env(DELAY_CELLS) $::env(WEAK_BUFFERS)]
  set held [get_ports {scan_mode scan_en}]
  unset_case_analysis $held
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 $held
  unset_dont_use [concat $::env(DELAY_CELLS) $::env(WEAK_BUFFERS)]
}

# Setup repair with the delay cells held back: run P15's routed repair put a
# clkdlybuf4s15_2 of 0.917 ns on the worst path as a buffer. Hold buffers
# are not removed, so that a setup repair after the hold sessions keeps them.
proc repair_setup {{margin ""}} {
  if {$margin eq ""} {
    set margin $::env(SETUP_SLACK_MARGIN)
  }
  set_dont_use [concat $::env(DONT_USE) $::env(DELAY_CELLS)]
  repair_timing -setup -setup_margin $margin -skip_buffer_removal
  unset_dont_use $::env(DELAY_CELLS)
}

# Register clock pins over sign-off's clock slew limit at tt (150 ps, less
# 10 ps of margin). With split_leaves, a net driven by a buffer (a leaf
# driver of the tree) is split in two: a copy of its driver, on the same
# input net and beside it, takes one half of the net's clock pins, cut along
# the longer side of their box. Both halves keep the tree's stage count and
# the input net keeps its length, so the branch stays balanced (a first
# version put the copy at its half's centre: the input net of one copy grew
# by 481 um and its clock gate clone, sized for three leaf inputs, took
# 1.720 ns); in run P25's tree 6,098 clock pins on 237 leaf nets were over
# at global route, and a buffer in series ahead of each group of them would
# have added a stage to most of clk_core. The copy then moves toward the
# centre of its pins as far as the input net's driver allows (run P28's
# latest clk_mem sink sat behind a copy beside its driver, on 1,004 um of
# wire, 0.483 ns at ss, and a series buffer). The split edits the database
# outside the resizer, so the caller routes and estimates the new nets
# before any resizer command. Any other net keeps the series
# buffer, one for each group of pins within 60 um, at the group's centre
# (run P12's tree: 71 of 12,365 clock pins over, all on nets of clkbuf_16
# cells that reach registers hung far out).
# The half of a leaf net's loads that a split's copy takes (cut along the
# longer side of their box), their centre in database units, the distance
# in um from the driver to it, and the fraction of that distance that the
# copy can move within its input net driver's spare load:
# {part cx cy reach fraction}
proc split_plan {db_net driver} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver_inst [$driver getInst]
  set input [[$driver_inst findITerm A] getNet]
  set dbox [$driver_inst getBBox]
  set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0}]
  set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0}]
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set part [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set cx 0.0
  set cy 0.0
  foreach load $part {
    set cx [expr {$cx + [lindex $load 1]}]
    set cy [expr {$cy + [lindex $load 2]}]
  }
  set cx [expr {$cx / [llength $part]}]
  set cy [expr {$cy / [llength $part]}]
  set reach [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
  set fraction [expr {$reach > 0.0 ? min(1.0, [input_headroom $input [$driver_inst getMaster]] / ($reach * $::env(CTS_LEAF_WIRE_CAP))) : 0.0}]
  return [list $part $cx $cy $reach $fraction]
}

proc repair_clock_slew {limit split_leaves} {
  set clock_pins [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] > $limit} {
      dict lappend clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts "ROUTE-CLOCK-SLEW: [llength [concat {*}[dict values $clock_pins]]] clock pins over [expr {$limit * 1000}] ps on [dict size $clock_pins] nets"
  # On global-route parasitics insert_buffer legalizes each buffer with the
  # detailed placer, which stops with a floating-point exception (in
  # pointOffMacro) until it has run once on the database
  detailed_placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set split 0
  set leaf_nets {}
  dict for {net_name pins} $clock_pins {
    set db_net [$block findNet $net_name]
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$split_leaves && $driver ne "" && [regexp {clkbuf|__buf_} [[[$driver getInst] getMaster] getName]]} {
      # a copy that could not come within CLOCK_SPLIT_REACH of its pins'
      # centre leaves them on their long wire (run P33x: a ring lockup
      # latch 1,147 um from its leaf driver read 313.4 ps at tt behind a
      # copy that stayed by the driver), so such a net keeps the series
      # buffer at each group of its slow pins
      lassign [split_plan $db_net $driver] part cx cy reach fraction
      if {(1.0 - $fraction) * $reach <= $::env(CLOCK_SPLIT_REACH)} {
        lappend leaf_nets [list $db_net $driver]
        continue
      }
      puts [format "ROUTE-CLOCK-SPLIT %s: the copy would stay %.0f um from its pins' centre; series buffers" \
        $net_name [expr {(1.0 - $fraction) * $reach}]]
    }
    set groups {}
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] x0 y0 members
        if {abs($x - $x0) + abs($y - $y0) <= 60.0} {
          lset groups $index [list $x0 $y0 [concat $members [list [list $pin $x $y]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list [list $pin $x $y]]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set group_pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign $member pin x y
        lappend group_pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      insert_buffer -buffer_cell $::env(CTS_SINK_BUFFER) -net [get_nets $net_name] -load_pins $group_pins \
        -location $location -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
      incr count
    }
  }
  # The splits come after every series buffer: the resizer's insert_buffer
  # stops with EST-0104 once the database has been edited outside it
  foreach leaf $leaf_nets {
    lassign $leaf db_net driver
    set driver_inst [$driver getInst]
    set input [[$driver_inst findITerm A] getNet]
    set dbox [$driver_inst getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0}]
    lassign [split_plan $db_net $driver] part cx cy reach fraction
    set master [$driver_inst getMaster]
    # names stay unique across the sessions that split
    set index $split
    while {[$block findInst clock_slew_split_$index] ne "NULL" || [$block findNet clock_slew_split_${index}_net] ne "NULL"} {
      incr index 1000
    }
    set name clock_slew_split_$index
    set copy [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $out
    foreach load $part {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $out
    }
    # The copy stands toward the centre of the pins that it takes, as far
    # as its input net's driver carries the longer input wire
    set px [expr {$dx + $fraction * ($cx - $dx)}]
    set py [expr {$dy + $fraction * ($cy - $dy)}]
    puts [format "ROUTE-CLOCK-SPLIT %s: %d pins, copy %.0f um from its driver toward their centre (%.0f um)" \
      [$db_net getName] [llength $part] [expr {$fraction * $reach}] $reach]
    $copy setLocation [expr {int($px) - [$master getWidth] / 2}] [expr {int($py) - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr split
  }
  puts "ROUTE-CLOCK-SPLIT: $split leaf nets split between two drivers, $count series buffers"
  return [expr {$split + $count}]
}

# Load in pF that a net's driver can still take within its slew-limited
# load (CTS_BUFFER_SIZES, CTS_GATE_SIZES), with one more input of the given
# master on it; 0 for a driver not in those tables
proc input_headroom {net master} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return 0.0
  }
  set limits [dict create {*}$::env(CTS_BUFFER_SIZES) {*}$::env(CTS_GATE_SIZES)]
  set driver_master [[[$driver getInst] getMaster] getName]
  if {![dict exists $limits $driver_master]} {
    return 0.0
  }
  set name [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set load [expr {[[get_nets -of_objects [get_pins $name]] capacitance [sta::cmd_scene] max] * 1e12}]
  set input 0.0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "A"} {
      set input [get_property [lindex [get_lib_pins */[$master getName]/A] 0] capacitance]
    }
  }
  return [expr {max(0.0, [dict get $limits $driver_master] - $load - $input)}]
}

# Changes

# Cells (place and master) and the pin count of every net, before a repair
proc cell_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $pins]
}

# The cells added or resized since the snapshot
proc changed_cells {snapshot} {
  set cells [lindex $snapshot 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalizes only the new and resized cells, with every other cell held in
# place, and returns them. On a routed database they keep padding sites
# from their neighbours: each of the eight detailed routes of runs P27 and
# P28 that stopped on a pin without access point (DRT-1231) stopped on a
# register's RESET_B beside a cell placed just before, although the pin
# access check had found a point for it.
proc legalize_changed {snapshot label {padding 0}} {
  set cells [lindex $snapshot 0]
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
      if {$padding > 0} {
        dpl::set_padding_inst $inst $padding $padding
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    stage_fail "check_placement after $label: $message"
  }
  return $changed
}

# Signal nets whose pins moved, changed or were added since the snapshot
proc changed_nets {snapshot} {
  lassign $snapshot cells pins
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] ||
        [dict get $cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
    if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]])} {
      dict set nets $name $net
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc unrouted_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Pin access

# Signal nets of the cells that abut the given ones in their rows (within
# two sites), whose wires can end on an access point that a new or moved
# neighbour takes away. A reroute then stops on such a net's pin (DRT-1231),
# although pin access finds a point for every pin: in run P15 the router's
# own pin access counted no pin without one, and
# u_beamspace.s1_re[44]_reg/RESET_B, beside a new diode, stopped it. By
# then it has taken every wire out of the database, so its retry routes the
# whole block (108 minutes). These nets are routed again with the changed
# ones instead.
proc abutting_nets {cells} {
  set block [ord::get_db_block]
  set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 inst
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# Signal pins that pin access finds no access point for, which would stop
# the router too
proc pins_without_access {} {
  pin_access
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$iterm getPrefAccessPoints]] == 0} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# A pin without access point is freed before the router starts: the changed
# cells that abut its cell in its row are legalized again with a padding of
# PIN_ACCESS_PADDING sites, or the cell itself when none does, and their
# nets get new guides. Pin access runs outside the global router's
# incremental route: inside it, the router took every net for changed and
# removed every wire.
#
# The detailed router can still stop on a pin that pin access found
# (DRT-1231, run P27's first antenna round: two register reset pins beside
# new diodes). The stage then runs again from its input, and the pins that
# stopped it, listed in the file ROUTE_ACCESS_PINS, are freed in the same
# way at the first attempt.
proc stopped_pins {} {
  if {![info exists ::env(ROUTE_ACCESS_PINS)] || ![file exists $::env(ROUTE_ACCESS_PINS)]} {
    return {}
  }
  set block [ord::get_db_block]
  set channel [open $::env(ROUTE_ACCESS_PINS)]
  set pins {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      stage_fail "ROUTE_ACCESS_PINS names no cell in '$line'"
    }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      stage_fail "ROUTE_ACCESS_PINS names no pin in '$line'"
    }
    lappend pins $iterm
  }
  close $channel
  return $pins
}
proc free_pin_access {changed label} {
  set block [ord::get_db_block]
  set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set stopped [stopped_pins]
  if {[llength $stopped]} {
    puts "ROUTE-ACCESS $label: [llength $stopped] pins on which an earlier detailed route stopped"
  }
  for {set attempt 0} {$attempt <= $::env(ROUTE_ACCESS_RETRIES)} {incr attempt} {
    set blocked [pins_without_access]
    if {$attempt == 0} {
      set blocked [concat $blocked $stopped]
    }
    puts "ROUTE-ACCESS $label attempt $attempt: [llength $blocked] pins without access point"
    if {[llength $blocked] == 0} {
      set ::pin_access_current 1
      return
    }
    set movers [dict create]
    set nets [dict create]
    foreach iterm $blocked {
      set inst [$iterm getInst]
      puts "ROUTE-ACCESS $label: [$inst getName]/[[$iterm getMTerm] getName]"
      set box [$inst getBBox]
      set found 0
      foreach other $changed {
        set near [$other getBBox]
        if {[$near yMin] == [$box yMin] && [$near xMax] >= [$box xMin] - $reach &&
            [$near xMin] <= [$box xMax] + $reach && [$other getName] ne [$inst getName]} {
          dict set movers [$other getName] $other
          set found 1
        }
      }
      if {!$found} {
        dict set movers [$inst getName] $inst
      }
      set net [$iterm getNet]
      dict set nets [$net getName] $net
    }
    set before [cell_snapshot]
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $movers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst [dict values $movers] {
      dpl::set_padding_inst $inst $::env(PIN_ACCESS_PADDING) $::env(PIN_ACCESS_PADDING)
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {[catch {check_placement -verbose} message]} {
      stage_fail "check_placement after freeing pin access ($label): $message"
    }
    destroy_wires [dict merge $nets [changed_nets $before] [abutting_nets [dict values $movers]]]
    # without a report file of its own, a congested route wrote its report
    # under a garbled name in the working folder
    global_route -end_incremental -congestion_report_file $::env(BUILD)/route/congestion_${label}_access_$attempt.rpt
    puts "ROUTE-ACCESS $label: [dict size $movers] cells placed again"
  }
  stage_fail "pins still without access point after $::env(ROUTE_ACCESS_RETRIES) attempts ($label)"
}

# Detailed route

# Detailed route of the nets without wires on a routed database. The
# violations left are counted from the router's report. A route that stops
# stops the stage: the router has then taken every wire out of the
# database, and a retry would route the whole block.
# Where free_pin_access has just run pin access on the placement that is
# routed, the router keeps those access points in memory and does not run
# its own pass again (-no_pin_access); any other caller gets the router's
# own pass.
proc route_detail {label} {
  set report $::env(BUILD)/route/drc_$label.rpt
  file delete -force $report
  set access {}
  if {[info exists ::pin_access_current] && $::pin_access_current} {
    set access -no_pin_access
  }
  set ::pin_access_current 0
  puts "ROUTE-DETAIL $label: [expr {$access eq {} ? {router's own pin access} : {pin access of the check before}}]"
  if {[catch {detailed_route \
      -output_drc $report \
      -drc_report_iter_step 4 \
      -droute_end_iter $::env(ROUTE_END_ITERATION) \
      -verbose 1 {*}$access} message]} {
    stage_fail "detailed route ($label) stopped: $message"
  }
  if {![file exists $report]} {
    stage_fail "detailed route ($label) wrote no violation report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "ROUTE-DRC $label: $count violations"
  return $count
}

# Cells that earlier sessions changed without rerouting, kept in a property
# of the block until a session routes them
proc pending_cells {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block changed_cells]
  if {$property eq "NULL"} {
    return {}
  }
  set cells {}
  foreach name [$property getValue] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc set_pending_cells {cells} {
  set block [ord::get_db_block]
  set names [lsort -unique [lmap inst $cells {$inst getName}]]
  set property [odb::dbStringProperty_find $block changed_cells]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block changed_cells $names
  } else {
    $property setValue $names
  }
}

# A session that does not route removes the wires of the nets whose pins
# changed or moved, and hands its changed cells on. Returns the number of
# nets.
proc unroute_changed {snapshot changed} {
  set nets [changed_nets $snapshot]
  destroy_wires $nets
  set_pending_cells [concat [pending_cells] $changed]
  return [dict size $nets]
}

# Reroute after changes on a routed database, inside the incremental global
# route that the caller opened before its changes. The nets whose pins
# changed or moved lose their wires, and so do the nets of the cells that
# abut the cells changed here or in earlier sessions. The global router
# gives them new guides, pin access is checked, and the detailed router
# routes every net without wires.
proc reroute_changed {snapshot changed label} {
  set moved [concat $changed [pending_cells]]
  set nets [dict merge [changed_nets $snapshot] [abutting_nets $moved]]
  destroy_wires $nets
  set_pending_cells {}
  global_connect
  global_route -end_incremental -congestion_report_file $::env(BUILD)/route/congestion_$label.rpt
  puts "ROUTE-CHANGE $label: [llength $changed] new or resized cells here and [expr {[llength $moved] - [llength $changed]}] before, [dict size $nets] nets to reroute, [unrouted_count] nets without wires"
  free_pin_access $moved $label
  puts "ROUTE-CHANGE $label: [unrouted_count] nets without wires after the pin access check"
  return [route_detail $label]
}

# Antennas

proc antenna_count {label} {
  set violations [check_antennas -report_file $::env(BUILD)/route/antenna_$label.rpt]
  if {![string is integer -strict $violations]} {
    stage_fail "check_antennas gave no count ($violations)"
  }
  puts "ROUTE-ANTENNA $label: $violations nets"
  return $violations
}

# Rounds of antenna repair on a routed database: diodes on the nets that
# break the rules (the repair gives those nets new guides), then a reroute.
# The repair's own legalizer ignores the tie cells' padding (DPL-0011 on run
# P8's route), so the diodes are legalized again. Returns the count left
# after the last round.
proc antenna_rounds {label rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    if {[antenna_count ${label}_$round] == 0} {
      return 0
    }
    set snapshot [cell_snapshot]
    repair_antennas $::env(DIODE_CELL) -diode_only -iterations 1 -ratio_margin $::env(POST_ROUTE_ANTENNA_MARGIN)
    global_route -start_incremental
    set changed [legalize_changed $snapshot "antenna round $label $round" $::env(ROUTED_CHANGE_PADDING)]
    reroute_changed $snapshot $changed antenna_${label}_$round
  }
  return [antenna_count ${label}_final]
}

# Filler cells, and the database's supply connections
proc fill {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {[catch {check_placement -verbose} message]} {
    stage_fail "check_placement after fill: $message"
  }
}
