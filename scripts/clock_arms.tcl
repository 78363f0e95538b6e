# Top-of-tree clock nets at placement and at global route
#
#   eval "$(make -s env)"
#   BUILD=<scratch folder> ROUTE_INPUT=<tree database> DO_GRT=1 \
#     openroad -exit -no_init scripts/clock_arms.tcl
#
# For every net driven by a trunk repeater, a root arm cell or repeater, or a
# tap cell, one ARM line: its pin count, the half perimeter of its pins,
# the summed length of its global-route guides, and its total capacitance
# at ss estimated from placement (with the flow's clock wire RC) and, with
# DO_GRT=1, from a global route of the whole block made in this session.
# Guides are summed one box at a time, so a via stack counts a guide's
# width on each layer: the sum is a little over the routed length.
source flow/common.tcl
source flow/corners.tcl
source flow/route_common.tcl
open_session slow func $::env(ROUTE_INPUT)

proc arm_nets {} {
  set out {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(trunk|root_arm|tap)} [$inst getName]]} {
      set iterm [$inst findITerm X]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend out [list [$inst getName] [$iterm getNet]]
      }
    }
  }
  return $out
}
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}
proc net_cap {name} {
  tee -variable report -quiet [list report_net -digits 5 $name]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $report -> cap]} {
    stage_fail "clock_arms: no total capacitance in the report of $name"
  }
  return $cap
}

estimate_parasitics -placement
set placed [dict create]
foreach item [arm_nets] {
  lassign $item name net
  dict set placed $name [net_cap [$net getName]]
}
set routed 0
if {[info exists ::env(DO_GRT)] && $::env(DO_GRT)} {
  route_globally clock_arms
  estimate_parasitics -global_routing
  set routed 1
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach item [arm_nets] {
  lassign $item name net
  set guides 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr guides [expr {max([$box dx], [$box dy])}]
  }
  puts [format "ARM %-32s pins %2d hpwl %7.1f guides %7.1f placement_pF %.4f grt_pF %s" $name \
    [llength [$net getITerms]] [half_perimeter $net] [expr {$guides / double($dbu)}] [dict get $placed $name] \
    [expr {$routed ? [format %.4f [net_cap [$net getName]]] : "--"}]]
}
