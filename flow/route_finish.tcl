# Routing, third part: the antennas left after detailed routing, then the
# filler cells. Each round puts diodes on the nets that break the antenna
# rules and routes again (flow/route_common.tcl); what is left after the
# last round is counted and written down, and sign-off's antenna check
# judges it.
source flow/common.tcl
source flow/route_common.tcl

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

set left [antenna_rounds route $::env(POST_ROUTE_ANTENNA_ROUNDS) $::env(POST_ROUTE_ANTENNA_MARGIN)]
puts "ROUTE-ANTENNA-LEFT $left"

# Filler cells
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement after fill: $message"
}

# The repair after routing (flow/eco.tcl) writes the final database and views
write_db $::env(BUILD)/6_final.odb
