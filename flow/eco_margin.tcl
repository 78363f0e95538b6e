# Slew margin at ss, the last step of the routed repair (flow/eco.sh)
#
#   ECO_INPUT=... ECO_SPEF=... ECO_OUTPUT=... openroad -exit flow/eco_margin.tcl
#
# Sign-off's timer reads a few picoseconds more slew than the routed
# repair's own timer on the same extraction: on run P38's first final
# database the repair read 1.4969 ns at place6087/A and sign-off 1.502 ns,
# against the constraints' 1.5 ns. This step reads the slow corner's
# extraction of its input (sign-off's rule set) with the maximum transition
# held at ECO_MARGIN_MAX_TRANSITION, under the constraints' limit, and sizes
# up, within its family, the driver of each net that has a load pin over
# it: to the first size of at least twice its strength that is not held
# back, one size a round, at most four rounds. repair_design is not used:
# it judges a routed net by its driver's output, and the wire adds the rest.
# Clock nets and drivers other than buffers and inverters are left alone.
# The changed cells are legalized and their nets routed again; antennas
# that the reroute adds get rounds of diodes. eco.sh runs it twice, so
# that the first pass's reroute is judged on its own extraction.
source flow/common.tcl
source flow/corners.tcl
source flow/route_common.tcl

require_env ECO_INPUT ECO_OUTPUT ECO_SPEF ECO_MARGIN_MAX_TRANSITION
open_session slow func $::env(ECO_INPUT)
if {![file readable $::env(ECO_SPEF)]} {
  stage_fail "eco_margin.tcl: no parasitics $::env(ECO_SPEF)"
}
read_spef $::env(ECO_SPEF)
set limit $::env(ECO_MARGIN_MAX_TRANSITION)
set_max_transition $limit [current_design]

proc margin_load_pins {} {
  tee -variable text {report_check_types -max_slew -violators -digits 4}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc margin_next_size {master held_back} {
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

timing_line ECO-BEFORE margin
set over [margin_load_pins]
puts [format "ECO-MARGIN: %d pins over %.3f ns at ss" [llength $over] $limit]
if {[llength $over] == 0} {
  puts "ECO-NONE margin: nothing to repair"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit 0
}

set antennas_before [antenna_count eco_margin_input]
set snapshot [cell_snapshot]
remove_fillers
global_route -start_incremental

set held_back [concat $::env(DONT_USE) $::env(DELAY_CELLS) $::env(WEAK_BUFFERS)]
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set drivers [dict create]
  foreach name [margin_load_pins] {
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
    set larger [margin_next_size $master $held_back]
    if {$larger ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      puts "ECO-UPSIZE margin: $name $master -> $larger"
      incr count
    }
  }
  incr upsized $count
  if {$count == 0} {
    break
  }
}
set left [margin_load_pins]
puts [format "ECO-MARGIN: %d drivers sized up, %d pins left over %.3f ns (wires of the input)" $upsized [llength $left] $limit]
if {[llength $left] > 0} {
  puts "ECO-MARGIN left: $left"
}

set changed [legalize_changed $snapshot "the margin repair" $::env(ROUTED_CHANGE_PADDING)]
reroute_changed $snapshot $changed eco_margin
set after [antenna_count eco_margin_rerouted]
if {$after > $antennas_before} {
  set after [antenna_rounds eco_margin $::env(POST_ROUTE_ANTENNA_ROUNDS)]
}
puts "ECO-ANTENNA-LEFT margin: $after (input: $antennas_before)"
fill
write_db $::env(ECO_OUTPUT)
timing_line ECO-AFTER "margin (before extraction)"
