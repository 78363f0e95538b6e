# Repair on the routed database, one corner a session
#
#   ECO_CORNER=slow ECO_INPUT=... ECO_SPEF=... ECO_OUTPUT=... openroad -exit flow/eco.tcl
#
# The slow session repairs functional setup, the fast one functional hold,
# each with the parasitics extracted from the input's routed wires (ECO_SPEF,
# written by flow/extract.tcl in a session of its own, since extraction drops
# the router's patches) and that corner's Liberty alone: with both corners
# loaded, a divided clock's latency mixes them, and the repair would chase
# misses that sign-off, one corner at a time, does not see. A session with nothing to repair writes its input
# unchanged. Otherwise, after the repair only new and resized cells are
# legalized, the wires of every net whose pins moved are removed, and the
# global and detailed routers reroute them; antennas are checked again and
# the filler cells put back.
source flow/common.tcl
source flow/route_common.tcl

foreach name {ECO_CORNER ECO_INPUT ECO_SPEF ECO_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "eco.tcl: $name is not set"
  }
}
set corner $::env(ECO_CORNER)
if {$corner ni {slow fast}} {
  stage_fail "eco.tcl: unknown corner $corner"
}
set upper [string toupper $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_$upper)
read_liberty $::env(SRAM_LIB_$upper)
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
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
read_spef $::env(ECO_SPEF)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "ECO-BEFORE %s setup WNS %.3f ns, hold WNS %.3f ns" $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
report_tns -digits 3

set needed [expr {($corner eq "slow" && $setup < 0.0) || ($corner eq "fast" && $hold < 0.0)}]
if {!$needed} {
  puts "ECO-NONE $corner: nothing to repair"
  write_db $::env(ECO_OUTPUT)
  exit 0
}

# Antennas that the input already breaks: the routing stage could not mend
# them (their nets hold diodes), so only a count above this calls for rounds
# of repair after the reroute
set antennas_before [antenna_count eco_${corner}_input]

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
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
} else {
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
  stage_fail "check_placement after the $corner repair: $message"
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
puts "ECO-CHANGE $corner: [llength $changed] new or resized cells, $rerouted nets to reroute"
global_connect
global_route -end_incremental -congestion_report_file $::env(BUILD)/route/congestion_eco_$corner.rpt
route_again eco_$corner

# Antennas of the rerouted nets
set antennas_after [antenna_count eco_${corner}_rerouted]
if {$antennas_after > $antennas_before} {
  set antennas_after [antenna_rounds eco_$corner $::env(POST_ROUTE_ANTENNA_ROUNDS) $::env(POST_ROUTE_ANTENNA_MARGIN)]
}
puts "ECO-ANTENNA-LEFT $corner: $antennas_after (input: $antennas_before)"

filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement after fill: $message"
}
write_db $::env(ECO_OUTPUT)
# Slack as the repair leaves it, before the new wires are extracted
puts [format "ECO-AFTER %s setup WNS %.3f ns, hold WNS %.3f ns (before extraction)" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
