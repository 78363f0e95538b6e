# Repair on the routed database, one session of flow/eco.sh
#
#   ECO_SESSION=slow ECO_INPUT=... ECO_SPEF_SLOW=... ECO_OUTPUT=... openroad -exit flow/eco.tcl
#
# Sessions: slow (ss, functional: electrical repair, then setup), fast and
# typ (ff or tt, functional: hold), shift (ss, tt and ff, shift mode: hold)
# and check (ss, functional: electrical and setup after the hold repairs,
# on the rerouted wires). Each reads the
# parasitics that flow/extract.tcl extracted from the input's routed wires
# with sign-off's rule set for the corner (ECO_SPEF_SLOW, _TYP, _FAST), in a
# session of its own since extraction drops the router's patches. The
# functional sessions load one corner each: with two loaded, a divided
# clock's latency mixes them, and the repair would chase misses that
# sign-off, one corner at a time, does not see. The shift mode has one clock.
# A session with nothing to repair copies its input. Otherwise, after the
# repair only new and resized cells are legalized, the wires of every net
# whose pins moved are removed and the global router gives them new guides.
# A session with ECO_ROUTE=1 then routes them in detail (with the nets that
# earlier sessions left unrouted), checks antennas again and puts the filler
# cells back; one with ECO_ROUTE=0 writes the database with those nets
# unrouted, for the next session. Each detailed route of the block costs its
# first passes and a tail of stubborn tiles (run P12: 40 minutes and 4
# violations left in the slow session's reroute), so flow/eco.sh routes once
# after the hold sessions. A session after an unrouted one reads no
# parasitics for the unrouted nets (pin loads only): the setup check after
# the reroute reads them all again.
source flow/common.tcl
source flow/corners.tcl
source flow/route_common.tcl

foreach name {ECO_SESSION ECO_INPUT ECO_OUTPUT ECO_ROUTE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "eco.tcl: $name is not set"
  }
}
set session $::env(ECO_SESSION)
set route $::env(ECO_ROUTE)
if {$route ne "0" && $route ne "1"} {
  stage_fail "eco.tcl: ECO_ROUTE is '$route', not 0 or 1"
}
switch -- $session {
  slow - check { set corners {slow}; set mode func; set repair setup }
  fast { set corners {fast}; set mode func; set repair hold }
  typ { set corners {typ}; set mode func; set repair hold }
  shift { set corners {slow typ fast}; set mode shift; set repair hold }
  default { stage_fail "eco.tcl: unknown session $session" }
}
read_corner_views $corners
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints $::env(SDC)
  read_constraints $::env(SDC_SCAN)
} else {
  read_constraints $::env(SDC_SHIFT)
}
set_propagated_clock [all_clocks]
load_parasitics
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
file mkdir $::env(BUILD)/route
foreach corner $corners {
  set name ECO_SPEF_[string toupper $corner]
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stage_fail "eco.tcl: no parasitics for the $corner corner ($name)"
  }
  if {[llength $corners] == 1} {
    read_spef $::env($name)
  } else {
    read_spef -corner $corner $::env($name)
  }
}
# Slew and capacitance (the constraints set no fanout limit, and OpenSTA's
# fanout count crashes without one)
proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [electrical_count]
puts [format "ECO-BEFORE %s setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
  $session [expr {$setup * 1e9}] [expr {$hold * 1e9}] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
report_tns -digits 3

# Register clock pins over sign-off's clock slew limit at tt (150 ps, less
# 10 ps of margin), by clock net, in the typ session. In run P12's tree, 71
# of 12,365 clock pins passed it at placement parasitics, all on nets driven
# by clkbuf_16 cells: registers hung far out on upper levels of the trees.
proc slow_clock_pins {limit} {
  set nets [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] > $limit} {
      dict lappend nets [get_nets -of_objects $pin] $pin
    }
  }
  return $nets
}
set clock_pins [dict create]
if {$session eq "typ"} {
  set clock_pins [slow_clock_pins 0.140]
  puts "ECO-CLOCK-SLEW typ: [llength [concat {*}[dict values $clock_pins]]] clock pins over 140 ps on [dict size $clock_pins] nets"
}
if {$repair eq "setup"} {
  set needed [expr {$setup < 0.0 || ($session in {slow check} && $electrical > 0)}]
} else {
  set needed [expr {$hold < 0.0 || [dict size $clock_pins] > 0}]
}
# Signal nets that an earlier session left without wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO-UNROUTED $session: $unrouted signal nets without wires in the input"
if {!$needed && !($route && $unrouted > 0)} {
  puts "ECO-NONE $session: nothing to repair"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit 0
}
if {!$needed} {
  puts "ECO-NONE $session: nothing to repair; the unrouted nets are routed"
}

# Antennas that the input already breaks: the routing stage could not mend
# them (their nets hold diodes), so only a count above this calls for rounds
# of repair after the reroute
set antennas_before [antenna_count eco_${session}_input]

# Cells before the repair
set block [ord::get_db_block]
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
if {!$needed} {
  # nothing to repair: only the route below
} elseif {$repair eq "setup"} {
  if {$session eq "slow" || ($session eq "check" && $electrical > 0)} {
    # repair_design finds the violations on the SPEF's slews and sizes its
    # buffers without wire (EST-0027). On placement estimates it saw 10
    # nets, and 344 of 448 slew pins were left over on the SPEF; on the
    # SPEF alone it repaired 74 nets and left 79 (run P12e's trials). The
    # nets that the repair creates have no parasitics until they are routed
    # and extracted, so it repairs to a margin of 20% under the slew and
    # capacitance limits: in run P12e the rerouted database still had 214
    # slew and 20 capacitance pins over at the check session.
    # The functional mode holds scan_mode and scan_en constant, which hides
    # their nets from the repair, so that case analysis is lifted for it
    # (as repair_design_functional in flow/common.tcl does). The scan clock
    # is not lifted: run P12e did, and the repair put a chain of six wire
    # buffers on the clk_core branch of clk_scan only, which undid the
    # shift-mode branch matching (shift hold -3.17 ns at ss on 688
    # endpoints, clk_scan port skew 3.86 ns).
    set held [get_ports {scan_mode scan_en}]
    unset_case_analysis $held
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 $held
    puts [format "ECO-ELECTRICAL %s: %d slew and %d capacitance violations after repair_design (new nets without parasitics)" \
      $session [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
} else {
  # The slow pins of each net get leaf buffers of their own, one for each
  # group of pins within 60 um (a bank's two clock pins stand 683 um apart),
  # placed at the group's centre
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {net pins} $clock_pins {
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
      insert_buffer -buffer_cell $::env(CTS_SINK_BUFFER) -net $net -load_pins $group_pins \
        -location $location -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
      incr count
    }
  }
  puts "ECO-CLOCK-BUFFERS $session: $count leaf buffers"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Only new and resized cells move in legalization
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

# Wires of the nets whose pins moved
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
if {!$route} {
  write_db $::env(ECO_OUTPUT)
  puts [format "ECO-AFTER %s setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations (not rerouted; new nets without parasitics)" \
    $session [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  exit 0
}
route_again eco_$session

# Antennas of the rerouted nets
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
# Slack as the repair leaves it, before the new wires are extracted
puts [format "ECO-AFTER %s setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations (before extraction)" \
  $session [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
