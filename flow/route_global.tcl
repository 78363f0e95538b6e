# Global route and repair on its parasitics, one session of the stage
#
#   ROUTE_SESSION=clock_slew|clock|setup|hold|antennas [ROUTE_MODE=func|shift ROUTE_CORNER=fast|typ]
#     ROUTE_INPUT=... ROUTE_OUTPUT=... openroad -exit flow/route_global.tcl
#
# Each session routes its input globally again: estimated from the guides
# that the database keeps, the parasitics missed the routes to a thousand
# pins and more (EST-0026). Hold is repaired here in both modes at ff and
# tt, so that the routed repair has little left to do: in run P15 its
# shift-mode hold cells alone cost a reroute of 3 h 23 min.
source flow/common.tcl
source flow/corners.tcl
source flow/route_common.tcl
source flow/clock_balance.tcl

require_env ROUTE_SESSION ROUTE_INPUT ROUTE_OUTPUT
set session $::env(ROUTE_SESSION)
switch -- $session {
  clock - setup - antennas {
    set mode func
    set corner slow
    set label $session
  }
  clock_slew {
    set mode func
    set corner typ
    set label $session
  }
  hold {
    require_env ROUTE_MODE ROUTE_CORNER
    set mode $::env(ROUTE_MODE)
    set corner $::env(ROUTE_CORNER)
    set label hold_${mode}_$corner
  }
  default {
    stage_fail "route_global.tcl: unknown session $session"
  }
}
open_session $corner $mode $::env(ROUTE_INPUT)

route_globally $label
estimate_parasitics -global_routing
timing_line ROUTE-BEFORE $label
report_tns -digits 3

# Register clock pins over the slew limit at tt: leaf nets are split between
# their driver and a copy. The session runs ahead of the clock balance, so
# that the balance measures the split tree, and again after it, since a
# delay cell's slower output edge reaches the leaves. The hold sessions no
# longer split: after this stage's first trial put the clock balance ahead
# of them, the hold repair after a split stopped with EST-0104.
if {$session eq "clock_slew"} {
  set snapshot [cell_snapshot]
  global_route -start_incremental
  set repairs [repair_clock_slew 0.140 1]
  puts "ROUTE-CLOCK-BUFFERS $label: $repairs clock slew repairs"
  legalize_changed $snapshot "the clock slew repair"
  routed_overflow ${label}_repair [list global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(BUILD)/route/congestion_${label}_repair.rpt] 1
  estimate_parasitics -global_routing
  timing_line ROUTE-AFTER $label
  write_db $::env(ROUTE_OUTPUT)
  exit 0
}

# Clock balance on the global route's parasitics (flow/clock_balance.tcl),
# ahead of every data repair. clk_mem's definition is dropped in this
# session, so that the gated registers and the banks are timed on clk_core
# from its port, with the rest of the tree.
if {$session eq "clock"} {
  delete_generated_clock [get_clocks clk_mem]
  set_propagated_clock [all_clocks]
  clock_balance::global_route_session $::env(CLOCK_BALANCE_ROUNDS)
  write_db $::env(ROUTE_OUTPUT)
  exit 0
}

set snapshot [cell_snapshot]
global_route -start_incremental
switch -- $session {
  setup {
    repair_electrical $::env(ROUTE_ELECTRICAL_MARGIN)
    repair_setup $::env(ROUTE_SETUP_MARGIN)
  }
  hold {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  antennas {
    # The hold sessions judge setup at ff and tt only
    if {[electrical_count] > 0} {
      repair_electrical $::env(ROUTE_ELECTRICAL_MARGIN)
    }
    if {[sta::worst_slack_cmd max] < $::env(ROUTE_SETUP_MARGIN) * 1e-9} {
      repair_setup $::env(ROUTE_SETUP_MARGIN)
    }
  }
}
set changed [legalize_changed $snapshot "the $label repair"]
puts "ROUTE-CHANGE $label: [llength $changed] new or resized cells"
routed_overflow ${label}_repair [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD)/route/congestion_${label}_repair.rpt] 1

# Antennas
# Jumpers first, then diodes. With the run-time cell LEF the diode adds no
# gate area, so check_antennas judges each net as its GDS will: a diode raises
# a metal's limit by about 174 (0.4347 um2 of diffusion at 400 per um2) and
# leaves the ratio as it is, so a gate at the end of a long piece of one
# metal needs that piece broken by a jumper (a hop to the metal above beside
# the gate, to the metal two levels up). Where the detailed router does not
# keep a jumper, the antenna stage's diode rounds and the GDS check judge
# what is left.
if {$session eq "antennas"} {
  set snapshot [cell_snapshot]
  # The counts before and after are for the run's record; the detailed
  # route's check and the antenna stage judge
  if {[catch {check_antennas -report_file $::env(BUILD)/route/antenna_grt_before.rpt} violations]} {
    puts "ROUTE-ANTENNA $label before repair: not counted ($violations)"
  } else {
    puts "ROUTE-ANTENNA $label before repair: $violations nets"
  }
  repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  if {[catch {check_antennas -report_file $::env(BUILD)/route/antenna_grt_after.rpt} violations]} {
    puts "ROUTE-ANTENNA $label after repair: not counted ($violations)"
  } else {
    puts "ROUTE-ANTENNA $label after repair: $violations nets"
  }
  # repair_antennas places its diodes on legal sites and routes again the
  # nets it changed, so they are legalized and routed again only when
  # check_placement finds a fault. A full route drops every jumper.
  set diodes [llength [changed_cells $snapshot]]
  if {[catch {check_placement} message]} {
    global_route -start_incremental
    puts "ROUTE-DIODES $label: $diodes new cells, legalized ($message)"
    legalize_changed $snapshot {antenna repair}
    routed_overflow antennas_diodes [list global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $::env(BUILD)/route/congestion_antennas_diodes.rpt] 1
  } else {
    puts "ROUTE-DIODES $label: $diodes new cells, on legal sites"
  }
  global_connect

  # The diodes load their nets: in this stage's first trial about 12,000
  # of them left 431 slew and 38 capacitance pins over at ss
  estimate_parasitics -global_routing
  timing_line ROUTE-DIODES $label
  if {[electrical_count] > 0 || [sta::worst_slack_cmd max] < $::env(ROUTE_SETUP_MARGIN) * 1e-9} {
    set snapshot [cell_snapshot]
    global_route -start_incremental
    if {[electrical_count] > 0} {
      repair_electrical $::env(ROUTE_ELECTRICAL_MARGIN)
    }
    if {[sta::worst_slack_cmd max] < $::env(ROUTE_SETUP_MARGIN) * 1e-9} {
      repair_setup $::env(ROUTE_SETUP_MARGIN)
    }
    puts "ROUTE-CHANGE ${label}_loaded: [llength [legalize_changed $snapshot {the repair after the diodes}]] new or resized cells"
    routed_overflow antennas_loaded [list global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $::env(BUILD)/route/congestion_antennas_loaded.rpt] 1
  }
}

estimate_parasitics -global_routing
timing_line ROUTE-AFTER $label
report_tns -digits 3

# What the global route leaves over the rule, for the run's record. The
# repair after the diodes routes its nets again without their jumpers. No
# pass of jumpers follows it: the nets that such a pass routes again take
# guides marked congested while a wrapped edge (route_overflow_count)
# stands, and the detailed router refuses those (DRT-0352).
if {$session eq "antennas"} {
  if {[catch {check_antennas -report_file $::env(BUILD)/route/antenna_grt_final.rpt} violations]} {
    puts "ROUTE-ANTENNA $label at the end: not counted ($violations)"
  } else {
    puts "ROUTE-ANTENNA $label at the end: $violations nets"
  }
}
write_db $::env(ROUTE_OUTPUT)
