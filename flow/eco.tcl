# Repair on the routed database, one session of flow/eco.sh
#
#   ECO_SESSION=tidy ECO_ROUTE=1 ECO_ANTENNA_LATER=0 ECO_INPUT=... ECO_SPEF=... ECO_OUTPUT=... \
#     openroad -exit flow/eco.tcl
#
# Sessions, each with one corner and one mode loaded:
#   tidy, check   ss, functional: repeaters on clk_scan, slew and
#                 capacitance, drivers of load pins still over slew, setup
#   typ, fast     tt or ff, functional: hold (typ also the clock slew)
#   shift_typ, shift_fast   tt or ff, shift mode: hold
#   clock_slew    tt, functional: the clock slew at register clock pins
#                 (leaf nets split between two drivers), ahead of the clock
#                 sessions, so that they balance what it changed
#   clock         ss, functional: one round of clock balance on the
#                 extracted wires (flow/clock_balance.tcl)
#   antenna       ss, functional: buffers beside gates over an antenna
#                 limit, then rounds of diodes
# Each reads the parasitics that flow/extract.tcl extracted from its input
# with sign-off's rule set for the corner, in a session of its own, since
# extraction drops the router's patches. A session with nothing to repair
# copies its input. A session with ECO_ROUTE=0 writes the nets that it
# changes without wires, with new guides, for the next one, whose timing
# sees pin loads only on them. One with ECO_ROUTE=1 routes them all in
# detail.
source flow/common.tcl
source flow/corners.tcl
source flow/route_common.tcl
source flow/scan_clock.tcl
source flow/clock_balance.tcl

require_env ECO_SESSION ECO_INPUT ECO_OUTPUT ECO_ROUTE ECO_SPEF ECO_ANTENNA_LATER
set session $::env(ECO_SESSION)
set route $::env(ECO_ROUTE)
if {$route ne "0" && $route ne "1"} {
  stage_fail "eco.tcl: ECO_ROUTE is '$route', not 0 or 1"
}
switch -- $session {
  tidy - check - clock - antenna { set corner slow; set mode func }
  fast { set corner fast; set mode func }
  typ - clock_slew { set corner typ; set mode func }
  shift_fast { set corner fast; set mode shift }
  shift_typ { set corner typ; set mode shift }
  default { stage_fail "eco.tcl: unknown session $session" }
}
open_session $corner $mode $::env(ECO_INPUT)
if {![file readable $::env(ECO_SPEF)]} {
  stage_fail "eco.tcl: no parasitics $::env(ECO_SPEF)"
}
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]

# Nets on which an earlier attempt of this session stopped the resizer
# (RSZ-0074, flow/route_retry.sh) lose their wires and are routed again
# globally before any repair; they are routed in detail with the session's
# other changes, or left for the next session that routes.
if {[info exists ::env(ROUTE_REGLOBAL_NETS)] && [file exists $::env(ROUTE_REGLOBAL_NETS)]} {
  set channel [open $::env(ROUTE_REGLOBAL_NETS)]
  set regional [dict create]
  foreach line [split [read $channel] \n] {
    # the resizer's message gives the database's name, escapes and all
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      stage_fail "ROUTE_REGLOBAL_NETS names no net '$name'"
    }
    dict set regional $name $net
  }
  close $channel
  if {[dict size $regional] > 0} {
    global_route -start_incremental
    destroy_wires $regional
    # the incremental router routes again only nets whose pins changed:
    # one load pin of each is taken off and put back
    dict for {name net} $regional {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
          break
        }
      }
    }
    global_route -end_incremental -congestion_report_file $::env(BUILD)/route/congestion_eco_${session}_reglobal.rpt
    puts "ECO-REGLOBAL $session: [dict size $regional] nets routed again globally: [dict keys $regional]"
  }
}

# Antennas after a session's reroute. Rounds of diodes follow only where
# the reroute added nets over the rules and no antenna session comes later
# (ECO_ANTENNA_LATER from flow/eco.sh).
proc antennas_left {session before} {
  set after [antenna_count eco_${session}_rerouted]
  if {$after > $before && $::env(ECO_ANTENNA_LATER) ne "1"} {
    set after [antenna_rounds eco_$session $::env(POST_ROUTE_ANTENNA_ROUNDS)]
  }
  puts "ECO-ANTENNA-LEFT $session: $after (input: $before)"
}

# Clock balance: each branch's chain is measured on the extracted wires of
# the session's input, corrected in one round, and the changed nets are
# routed; the next session judges the round on its own extraction.
# clk_mem's definition is dropped, so that the gated registers and the
# banks are timed on clk_core from its port.
if {$session eq "clock"} {
  timing_line ECO-BEFORE $session
  delete_generated_clock [get_clocks clk_mem]
  set_propagated_clock [all_clocks]
  set latencies [clock_balance::latencies]
  set measured [clock_balance::measure_branches [clock_balance::branches] $latencies]
  clock_balance::summary eco_before $measured
  clock_balance::tree_report eco_before $latencies
  set scale [clock_balance::learn $measured]
  clock_balance::start_names
  set antennas_before [antenna_count eco_${session}_input]
  set snapshot [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  lassign [clock_balance::branch_round eco $measured $scale $latencies] changes target
  incr changes [clock_balance::tree_round eco $latencies $scale]
  set changed [legalize_changed $snapshot "the clock balance" $::env(ROUTED_CHANGE_PADDING)]
  if {$changes == 0 && [unrouted_count] == 0} {
    global_route -end_incremental -congestion_report_file $::env(BUILD)/route/congestion_eco_$session.rpt
    puts "ECO-NONE $session: no branch or tree to change"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    exit 0
  }
  reroute_changed $snapshot $changed eco_$session
  antennas_left $session $antennas_before
  fill
  write_db $::env(ECO_OUTPUT)
  puts "ECO-CLOCK $session: $changes branches and trees changed"
  exit 0
}

# Clock slew at the register clock pins, on the detailed route's wires and
# ahead of the clock sessions. In run P30 the typ session mended it after
# them, with buffers in series on six leaf nets, and the latest clk_core sink
# came 0.33 ns later (clock_slew_buffer_118550): skew 0.931 ns where the
# clock sessions had left 0.727. A leaf net driven by a buffer is split
# between two drivers, as at global route, rather than given a buffer in
# series.
proc clock_pins_over {limit} {
  set count 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] > $limit} {
      incr count
    }
  }
  return $count
}
if {$session eq "clock_slew"} {
  timing_line ECO-BEFORE $session
  set slow_clock_pins [clock_pins_over 0.140]
  puts "ECO-CLOCK-SLEW $session: $slow_clock_pins clock pins over 140 ps"
  if {$slow_clock_pins == 0} {
    puts "ECO-NONE $session: nothing to repair"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    exit 0
  }
  set antennas_before [antenna_count eco_${session}_input]
  set snapshot [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  puts "ECO-CLOCK-BUFFERS $session: [repair_clock_slew 0.140 1] clock slew repairs"
  set changed [legalize_changed $snapshot "the clock slew repair" $::env(ROUTED_CHANGE_PADDING)]
  reroute_changed $snapshot $changed eco_$session
  antennas_left $session $antennas_before
  fill
  write_db $::env(ECO_OUTPUT)
  timing_line ECO-AFTER "$session (before extraction)"
  exit 0
}

# Antennas that diodes cannot mend
# A diode raises a metal's limit by about 174 and leaves the ratio as it
# is. A gate that a long piece of metal reaches far over its limit gets a
# buffer beside it instead: the piece then ends at the buffer's input,
# whose larger gate lowers the ratio, and the buffer drives the gate over a
# short wire. What is left goes to the rounds of diodes, and what later
# repairs change goes to the antenna session at the end.
proc lef_gate_areas {paths} {
  set areas [dict create]
  foreach path $paths {
    set channel [open $path]
    set macro ""
    set pin ""
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
        if {![dict exists $areas $macro/$pin] || [dict get $areas $macro/$pin] < $area} {
          dict set areas $macro/$pin $area
        }
      }
    }
    close $channel
  }
  return $areas
}

# check_antennas' report: net -> pin -> {ratio, limit, layer} of its worst
# violation
proc antenna_violations {report} {
  set violations [dict create]
  set channel [open $report]
  set net ""
  set pin ""
  set layer ""
  set ratio 0.0
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required]} {
      if {$net eq "" || $pin eq "" || $required <= 0.0} {
        stage_fail "antenna report $report: unreadable violation '$line'"
      }
      if {![dict exists $violations $net $pin]} {
        dict set violations $net $pin [list $ratio $required $layer]
      } else {
        lassign [dict get $violations $net $pin] worst_ratio worst_required
        if {$ratio / $required > $worst_ratio / $worst_required} {
          dict set violations $net $pin [list $ratio $required $layer]
        }
      }
    }
  }
  close $channel
  return $violations
}

proc find_db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

proc sta_pin {iterm} {
  set cell [get_cells -quiet [[$iterm getInst] getName]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  stage_fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_db_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Buffers for the violations of a report; returns how many were placed
proc antenna_buffers {report session} {
  set block [ord::get_db_block]
  set areas [lef_gate_areas [list $::env(CELL_LEF) $::env(SRAM_LEF)]]
  set sizes {}
  foreach master $::env(ANTENNA_BUFFER_CELLS) {
    if {![dict exists $areas $master/A]} {
      stage_fail "antenna buffers: $master has no gate area on A"
    }
    lappend sizes [list $master [dict get $areas $master/A]]
  }
  set sizes [lsort -real -index 1 $sizes]
  set scale [expr {1.0 - $::env(ANTENNA_BUFFER_MARGIN) / 100.0}]
  set reach [expr {$::env(ANTENNA_BUFFER_REACH) * [$block getDbUnitsPerMicron]}]
  set count 0
  dict for {net_name pins} [antenna_violations $report] {
    set net [find_db_net $net_name]
    if {$net eq "NULL"} {
      stage_fail "antenna buffers: no net $net_name"
    }
    if {[$net getSigType] ne "SIGNAL"} {
      puts "ECO-ANTENNA-SKIP $session: $net_name is a [$net getSigType] net"
      continue
    }

    # the violating pins, one group unless they lie apart
    set loads {}
    dict for {pin_name worst} $pins {
      set slash [string last / $pin_name]
      set inst [find_db_inst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        stage_fail "antenna buffers: no cell for $pin_name"
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        stage_fail "antenna buffers: no pin $pin_name"
      }
      set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $areas $key]} {
        stage_fail "antenna buffers: no gate area for $pin_name"
      }
      set box [$iterm getBBox]
      lassign $worst ratio required layer
      lappend loads [list $iterm [dict get $areas $key] $ratio $required $layer \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap load $loads {lindex $load 5}]
    set ys [lmap load $loads {lindex $load 6}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread > $reach} {
      set groups [lmap load $loads {list $load}]
    } else {
      set groups [list $loads]
    }

    # The reroute can leave the buffer's input without the diffusion that
    # the piece has now, so the new ratio aims under the limit of a piece
    # with one diode joined, if that is lower
    foreach group $groups {
      set gate 0.0
      set needed 0.0
      set x 0
      set y 0
      set pin_names {}
      foreach load $group {
        lassign $load iterm area ratio required layer load_x load_y
        set gate [expr {$gate + $area}]
        set aim [expr {min($required, $::env(ANTENNA_BUFFER_LIMIT)) * $scale}]
        set needed [expr {max($needed, $ratio / $aim)}]
        incr x $load_x
        incr y $load_y
        lappend pin_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      set needed [expr {$gate * $needed}]
      set choice [lindex $sizes end]
      foreach size $sizes {
        if {[lindex $size 1] >= $needed} {
          set choice $size
          break
        }
      }
      lassign $choice master input_gate
      set sta_pins [lmap load $group {sta_pin [lindex $load 0]}]
      set slack [tcl::mathfunc::min {*}[lmap pin $sta_pins {get_property $pin slack_max}]]
      if {$slack < $::env(ANTENNA_BUFFER_SLACK)} {
        puts [format "ECO-ANTENNA-SKIP %s: %s, setup slack %.3f ns" $session $pin_names $slack]
        continue
      }
      set x [expr {double($x) / [llength $group] / [$block getDbUnitsPerMicron]}]
      set y [expr {double($y) / [llength $group] / [$block getDbUnitsPerMicron]}]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [get_lib_cells */$master] \
        -load_pins $sta_pins -location [list $x $y] -buffer_name antenna_buffer -net_name antenna_net]]
      set name [$buffer getName]
      puts [format "ECO-ANTENNA-BUFFER %s: %s %s for %s (%.3f um2 of gate, %.0f against %.0f on %s, %.3f um2 needed; setup slack %.3f ns)" \
        $session $name $master $pin_names $gate $ratio $required $layer $needed $slack]
      incr count
    }
  }
  return $count
}

if {$session eq "antenna"} {
  timing_line ECO-BEFORE $session
  set antennas_before [antenna_count eco_${session}_input]
  if {$antennas_before == 0} {
    puts "ECO-NONE $session: nothing to repair"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    exit 0
  }
  set snapshot [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  set buffers [antenna_buffers $::env(BUILD)/route/antenna_eco_${session}_input.rpt $session]
  set changed [legalize_changed $snapshot "the antenna buffers" $::env(ROUTED_CHANGE_PADDING)]
  reroute_changed $snapshot $changed eco_$session
  set antennas_after [antenna_rounds eco_$session $::env(POST_ROUTE_ANTENNA_ROUNDS)]
  puts "ECO-ANTENNA-LEFT $session: $antennas_after (input: $antennas_before, $buffers buffers)"
  fill
  write_db $::env(ECO_OUTPUT)
  timing_line ECO-AFTER "$session (before extraction)"
  exit 0
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [electrical_count]
timing_line ECO-BEFORE $session
report_tns -digits 3
if {$corner eq "slow"} {
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set far_loads [llength [scan_clock_far_loads]]
  puts "ECO-SCAN-CLOCK $session: $far_loads loads of clk_scan far from the port"
  set needed [expr {$setup < 0.0 || $electrical > 0 || $far_loads > 0}]
} else {
  report_checks -path_delay min -group_path_count 10 -format end -digits 3
  set needed [expr {$hold < 0.0}]
  if {$session eq "typ"} {
    set slow_clock_pins [clock_pins_over 0.140]
    puts "ECO-CLOCK-SLEW $session: $slow_clock_pins clock pins over 140 ps"
    set needed [expr {$needed || $slow_clock_pins > 0}]
  }
}
set unrouted [unrouted_count]
puts "ECO-UNROUTED $session: $unrouted signal nets without wires in the input"
if {!$needed && !($route && $unrouted > 0)} {
  puts "ECO-NONE $session: nothing to repair"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit 0
}

# Antennas that the input already breaks: only a count above this calls
# for rounds of repair after the reroute
set antennas_before [antenna_count eco_${session}_input]

set snapshot [cell_snapshot]
remove_fillers
global_route -start_incremental

# Load pins that repair_design leaves over the slew limit on nets with
# wires: it judges the driver's output, and the wire adds the rest. In run
# P19 u_cube.g_bank[2].u_bank.u_sram.u_macro/din0[5] read 1.535 ns, where
# its driver (a buf_2 on 151 fF) gave 1.148 ns. The driver of each such net
# is sized up within its family, to the first size of at least twice its
# strength that is not held back, one size a round. Clock nets and drivers
# other than buffers and inverters are left alone.
proc slow_load_pins {} {
  tee -variable text {report_check_types -max_slew -violators -digits 3}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc next_size {master held_back} {
  if {![regexp {^(.*__(buf|inv|clkbuf|clkinv))_([0-9]+)$} $master -> family kind size]} {
    return ""
  }
  if {$kind in {clkbuf clkinv}} {
    set family [string map {__clkbuf __buf __clkinv __inv} $family]
  }
  set best ""
  foreach cell [get_lib_cells ${family}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name -> other] || $other < 2 * $size} {
      continue
    }
    set held 0
    foreach pattern $held_back {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    if {!$held && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}
proc size_up_drivers {session} {
  set held_back [concat $::env(DONT_USE) $::env(DELAY_CELLS) $::env(WEAK_BUFFERS)]
  set upsized 0
  for {set round 0} {$round < 4} {incr round} {
    set drivers [dict create]
    foreach name [slow_load_pins] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] eq "CLOCK" || [$db_net getWire] eq "NULL"} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] $inst
      }
    }
    set count 0
    dict for {name inst} $drivers {
      set master [get_property $inst ref_name]
      set larger [next_size $master $held_back]
      if {$larger ne ""} {
        replace_cell $inst [lindex [get_lib_cells */$larger] 0]
        puts "ECO-UPSIZE $session: $name $master -> $larger"
        incr count
      }
    }
    incr upsized $count
    if {$count == 0} {
      break
    }
  }
  return $upsized
}

if {!$needed} {
  puts "ECO-NONE $session: nothing to repair; the unrouted nets are routed"
} elseif {$corner eq "slow"} {
  puts "ECO-SCAN-CLOCK $session: [repeat_scan_clock $session] repeater chains"
  # The repair's new nets have no wires until they are routed and
  # extracted, so it repairs to 20% under the limits
  if {$electrical > 0} {
    repair_electrical 20
  }
  puts "ECO-UPSIZE $session: [size_up_drivers $session] drivers sized up"
  puts [format "ECO-ELECTRICAL %s: %d slew and %d capacitance violations left (new nets without parasitics)" \
    $session [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  if {[sta::worst_slack_cmd max] < 0.0} {
    repair_setup
  }
} else {
  if {$session eq "typ"} {
    # what the clock sessions' chains left over the limit; leaf nets
    # split as in the clock_slew session
    puts "ECO-CLOCK-BUFFERS $session: [repair_clock_slew 0.140 1] clock slew repairs"
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Nets still over a limit on their own extracted wires
# repair_design rebuffers a routed net on its estimate, which misses a
# detour: in run P27 line[784]_reg/Q kept 414 fF on a 390 um span after
# this session's repair. Such a net loses its wires and is routed again.
proc detoured_nets {} {
  set nets [dict create]
  foreach check {-max_capacitance -max_slew} {
    tee -variable text "report_check_types $check -violators -digits 3"
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "CLOCK" && [$db_net getWire] ne "NULL"} {
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  return $nets
}
if {$corner eq "slow"} {
  set detoured [detoured_nets]
  destroy_wires $detoured
  puts "ECO-DETOUR $session: [dict size $detoured] routed nets still over a limit, routed again"
}

set changed [legalize_changed $snapshot "the $session repair" $::env(ROUTED_CHANGE_PADDING)]

if {!$route} {
  set count [unroute_changed $snapshot $changed]
  puts "ECO-CHANGE $session: [llength $changed] new or resized cells, $count nets left without wires"
  global_connect
  global_route -end_incremental -congestion_report_file $::env(BUILD)/route/congestion_eco_$session.rpt
  write_db $::env(ECO_OUTPUT)
  timing_line ECO-AFTER "$session (not rerouted; new nets without parasitics)"
  exit 0
}
reroute_changed $snapshot $changed eco_$session

antennas_left $session $antennas_before

fill
write_db $::env(ECO_OUTPUT)
timing_line ECO-AFTER "$session (before extraction)"
