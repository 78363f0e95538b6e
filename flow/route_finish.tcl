# Antennas left after detailed routing, then the filler cells. Diodes at
# global route leave these rare; each round puts diodes on the nets over
# the rule and routes them again. What is left after the last round is
# written down, and sign-off's antenna check judges it.
source flow/common.tcl
source flow/route_common.tcl

read_design_db $::env(BUILD)/6_2_route.odb
set block [ord::get_db_block]
routing_settings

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

puts "ROUTE-ANTENNA-LEFT [antenna_rounds route $::env(POST_ROUTE_ANTENNA_ROUNDS)]"

fill

# The routed repair (flow/eco.sh) writes the final database and views
write_db $::env(BUILD)/6_final.odb
