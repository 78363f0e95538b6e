# Shift-mode hold at one corner, a session of the routed repair's second
# pass (flow/eco.sh)
#
#   ECO_CORNER=fast|typ ECO_ROUTE=0|1 ECO_INPUT=... ECO_OUTPUT=... ECO_SPEF_FAST=... \
#     openroad -exit flow/eco_hold.tcl
#
# The first pass's shift session loads ss, tt and ff together. On run P19's
# database after the second pass's tt session, that view read a shift hold
# WNS of +0.057 ns (the ss figure), while the same database and parasitics
# with ff alone read -0.011 ns (u_correlator.lane[5].lane.added_i[35]_reg/SCD):
# with three corners loaded the fast corner's hold was 0.068 ns or more too
# optimistic, which is how run P15 was repaired to +0.101 ns and signed off
# at -0.047 ns. Sign-off times one corner a session, and so does this one.
# Hold is repaired to ECO_SECOND_SHIFT_HOLD_MARGIN wherever it is below that
# margin. A session with ECO_ROUTE=0 leaves the nets that it changes
# unrouted, with new guides, for the next one; with ECO_ROUTE=1 it routes
# them (and any that an earlier session left), repairs antennas and puts the
# filler cells back. A session with nothing to do copies its input.
source flow/common.tcl
source flow/corners.tcl
source flow/route_common.tcl

foreach name {ECO_CORNER ECO_ROUTE ECO_INPUT ECO_OUTPUT ECO_SECOND_SHIFT_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "eco_hold.tcl: $name is not set"
  }
}
set corner $::env(ECO_CORNER)
set route $::env(ECO_ROUTE)
set margin $::env(ECO_SECOND_SHIFT_HOLD_MARGIN)
if {$corner ni {fast typ slow}} {
  stage_fail "eco_hold.tcl: unknown corner $corner"
}
if {$route ne "0" && $route ne "1"} {
  stage_fail "eco_hold.tcl: ECO_ROUTE is '$route', not 0 or 1"
}
set session shift_$corner
set spef_name ECO_SPEF_[string toupper $corner]
if {![info exists ::env($spef_name)] || ![file readable $::env($spef_name)]} {
  stage_fail "eco_hold.tcl: no parasitics for the $corner corner ($spef_name)"
}
read_corner_views $corner
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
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
read_spef $::env($spef_name)

set hold [sta::worst_slack_cmd min]
puts [format "ECO-BEFORE %s setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
  $session [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {$hold * 1e9}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay min -group_path_count 10 -format end -digits 3

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO-UNROUTED $session: $unrouted signal nets without wires in the input"
set needed [expr {$hold * 1e9 < $margin}]
if {!$needed && !($route && $unrouted > 0)} {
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
if {$needed} {
  repair_timing -hold -hold_margin $margin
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
  puts [format "ECO-AFTER %s setup WNS %.3f ns, hold WNS %.3f ns (not rerouted; new nets without parasitics)" \
    $session [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  exit 0
}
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
puts [format "ECO-AFTER %s setup WNS %.3f ns, hold WNS %.3f ns (before extraction)" \
  $session [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
