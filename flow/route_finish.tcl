# Routing, third part: the antennas left after detailed routing, then the
# filler cells.
#
# Each round checks the antenna rules on the routed wires, puts diodes on the
# nets that break them (the repair's global reroute of those nets gives the
# detailed router its guides) and routes again. A reroute can stop on a pin
# without access point (DRT-1231) on a net that the round did not touch: the
# wires of the nets named are then removed and the route run again, up to
# ROUTE_ACCESS_RETRIES times. What is left after the last round is counted
# and written down; sign-off's antenna check judges it.
source flow/common.tcl

read_design_db $::env(BUILD)/6_2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
file mkdir $::env(BUILD)/route

# The global router's maze search stopped with a heap underflow (GRT-0183)
# while rerouting antenna nets in run P9, right after it dropped a clock
# net's non-default rule. The clock nets are routed by now with the rule's
# spacing, which the default rule allows, so the rule is taken off first.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ROUTE-NDR removed from $ndr_nets routed nets"

# Detailed route; on DRT-1231 the wires of every net on the instances named
# are removed and the route run again
proc route_again {label} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt <= $::env(ROUTE_ACCESS_RETRIES)} {incr attempt} {
    file delete -force $::env(BUILD)/route/drc_$label.rpt
    if {![catch {detailed_route \
        -output_drc $::env(BUILD)/route/drc_$label.rpt \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1} message]} {
      if {![file exists $::env(BUILD)/route/drc_$label.rpt]} {
        stage_fail "detailed route ($label) wrote no violation report"
      }
      set ::last_drc_report $::env(BUILD)/route/drc_$label.rpt
      return
    }
    puts "ROUTE-RETRY $label attempt $attempt: $message"
    if {![string match "*DRT-1231*" $message] && ![string match "*access point*" $message]} {
      stage_fail "detailed route ($label): $message"
    }
    set destroyed 0
    foreach token [regexp -all -inline {[^\s:,()]+/[^\s:,()]+} $message] {
      set inst [$block findInst [file dirname $token]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string range $token 0 [expr {[string last / $token] - 1}]]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    }
    if {$destroyed == 0} {
      stage_fail "detailed route ($label): no routed net found in '$message'"
    }
    puts "ROUTE-RETRY $label: wires of $destroyed nets removed"
    global_route -start_incremental
    global_route -end_incremental
  }
  stage_fail "detailed route ($label) still stopped after $::env(ROUTE_ACCESS_RETRIES) retries"
}

proc antenna_count {label} {
  set violations [check_antennas -report_file $::env(BUILD)/route/antenna_$label.rpt]
  if {![string is integer -strict $violations]} {
    stage_fail "check_antennas gave no count ($violations)"
  }
  puts "ROUTE-ANTENNA $label: $violations nets"
  return $violations
}

for {set round 0} {$round < $::env(POST_ROUTE_ANTENNA_ROUNDS)} {incr round} {
  if {[antenna_count $round] == 0} {
    break
  }
  repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $::env(POST_ROUTE_ANTENNA_MARGIN)
  if {[catch {check_placement -verbose} message]} {
    stage_fail "check_placement after antenna round $round: $message"
  }
  global_connect
  route_again antenna_$round
}
set left [antenna_count final]
puts "ROUTE-ANTENNA-LEFT $left"
if {[info exists ::last_drc_report]} {
  set report [open $::last_drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "ROUTE-DRC after the antenna rounds: $count violations"
}

# Filler cells
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement after fill: $message"
}

# The repair after routing (flow/eco.tcl) writes the final database and views
write_db $::env(BUILD)/6_final.odb
