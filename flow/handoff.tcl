# Hand-off views of the final database, one view set a session (flow/handoff.sh)
#
#   HANDOFF_VIEW=liberty HANDOFF_CORNER=slow|typ|fast HANDOFF_SPEF=...   timing model of one corner
#   HANDOFF_VIEW=abstract                                             LEF, netlists, functional SDC
#   HANDOFF_VIEW=shift                                                shift SDC
#
# HANDOFF_DB is the database and HANDOFF_OUT the folder of the views.
# HANDOFF_PARASITICS=placement times a database without routing from the
# placement's estimate instead of a SPEF, for trials before routing only;
# the library then says so.
source flow/common.tcl
source flow/corners.tcl

foreach name {HANDOFF_VIEW HANDOFF_DB HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "handoff.tcl: $name is not set"
  }
}
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set work $out/work
file mkdir $work

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# A pin named in a report, with every bracket taken literally
proc literal_pin {text} {
  set name [string map {\\[ [ \\] ]} [string trim $text]]
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

proc is_top_port {pin} {
  return [$pin is_top_level_port]
}

proc clock_source_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { dict set names [get_full_name $pin] 1 }
  }
  return $names
}

# Ports of the clocks that a clock comes from
# A generated clock has no port of its own. Its source pins are traced back
# through enabled arcs to the registers that divide it (whose clock is
# followed in turn) or to the clock port ahead of a clock gate.
proc clock_ports {clock {seen {}}} {
  set name [get_name $clock]
  if {$name in $seen} { return {} }
  lappend seen $name
  if {![$clock is_generated]} {
    return [lmap pin [get_property $clock sources] {get_full_name $pin}]
  }
  set port_clocks {}
  foreach other [all_clocks] {
    if {![$other is_generated]} { lappend port_clocks {*}[lmap pin [get_property $other sources] {get_full_name $pin}] }
  }
  set found {}
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -flat -startpoints_only -trace_arcs enabled] {
      if {[is_top_port $start]} {
        if {[get_full_name $start] in $port_clocks} { lappend found [get_full_name $start] }
        continue
      }
      set vertex [lindex [$start vertices] 0]
      foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
          lappend found {*}[clock_ports [get_clocks [lindex $key 0]] $seen]
        }
      }
    }
  }
  return [lsort -unique $found]
}

if {$view eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  set label [dict get {slow ss typ tt fast ff} $corner]
  read_corner_views $corner
  read_db $::env(HANDOFF_DB)
  set ::clock_tree_built 1

  # Constraints without the input drivers
  # write_timing_model counts the driving cell of the clock port into every
  # arc, so the model is written from a copy of the functional constraints
  # without set_driving_cell. The chip's own driver then sets the slew.
  set kept {}
  foreach text [split [read_text $::env(SDC)] \n] {
    if {[regexp {^\s*set_driving_cell\M.*\\$} $text]} {
      stage_fail "handoff.tcl: a set_driving_cell in $::env(SDC) runs over several lines"
    }
    if {![regexp {^\s*set_driving_cell\M} $text]} { lappend kept $text }
  }
  write_text $work/brx_func_model.sdc [join $kept \n]
  read_constraints $work/brx_func_model.sdc
  read_constraints $::env(SDC_SCAN)
  set_propagated_clock [all_clocks]

  # Parasitics
  if {[info exists ::env(HANDOFF_PARASITICS)] && $::env(HANDOFF_PARASITICS) eq "placement"} {
    load_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement, not extracted: not for hand-off"
  } else {
    if {![info exists ::env(HANDOFF_SPEF)] || ![file readable $::env(HANDOFF_SPEF)]} {
      stage_fail "handoff.tcl: no SPEF for the $corner corner (HANDOFF_SPEF)"
    }
    read_spef $::env(HANDOFF_SPEF)
    # A driver whose net reaches no load (a tree builder's dummy) has no
    # parasitics and is left out.
    tee -variable annotation {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach text [split $annotation \n] {
      set pin [literal_pin $text]
      if {[llength $pin] != 1} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend missing [string trim $text] }
    }
    if {[llength $missing]} {
      stage_fail "handoff.tcl: [llength $missing] drivers are not annotated by [file tail $::env(HANDOFF_SPEF)], first [lindex $missing 0]"
    }
    set parasitics "[file tail $::env(HANDOFF_SPEF)]"
  }

  # Timing model
  # write_timing_model leaves out the port delays, loads and derates of the
  # constraints, so the arcs hold the block's own delays.
  set library brx_$label
  set model $work/brx_${label}_model.lib
  write_timing_model -library_name $library -cell_name brx $model
  set lib_text [read_text $model]

  # The arcs that write_timing_model cannot write
  # It relates every arc to the pins of its clock, and clk_smp and clk_mem
  # have only inner pins, so a port that only they time (adc_data, a scan
  # output whose last flop is on them, the forwarded adc_clk) gets no arc or
  # one from itself. Those arcs are written here against the clock port that
  # the divided clock comes from, at the port clock's edge that makes the
  # divided clock's edge. The figures follow write_timing_model: no derate,
  # and a check's margin is the data delay from the port less the capture
  # clock's latency, plus the library's setup or hold time.
  unset_timing_derate
  set clock_sources [clock_source_names]

  proc pin_group {text port} {
    set start [string first "    pin(\"$port\") \{" $text]
    if {$start < 0} { error "no pin $port in the model" }
    set end [string first "\n    \}\n" $text $start]
    return [list $start $end]
  }

  proc has_arc {text port} {
    lassign [pin_group $text $port] start end
    return [expr {[string first "related_pin" [string range $text $start $end]] >= 0}]
  }

  # Edge of the clock port (rising or falling) at a divided clock's edge time
  proc port_edge {clock time} {
    set ports [clock_ports $clock]
    if {[llength $ports] != 1} { stage_fail "handoff.tcl: [get_name $clock] comes from [llength $ports] clock ports" }
    set master ""
    foreach other [all_clocks] {
      if {![$other is_generated] && [lindex $ports 0] in [lmap pin [get_property $other sources] {get_full_name $pin}]} { set master $other }
    }
    set offset [expr {fmod($time, [$master period])}]
    foreach edge {rise fall} {
      set base [$master time $edge]
      if {abs($offset - $base) < 1e-12 || abs($offset - $base - [$master period]) < 1e-12} {
        return [list [lindex $ports 0] [expr {$edge eq "rise" ? "rising" : "falling"}]]
      }
    }
    stage_fail "handoff.tcl: an edge of [get_name $clock] at [sta::time_sta_ui $time] ns meets no edge of [lindex $ports 0]"
  }

  proc add_group {text port groups} {
    lassign [pin_group $text $port] start end
    return [string replace $text $end $end "\n[string trimright $groups \n]\n"]
  }

  # Input checks
  set added {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_sources $name] || [get_property $port direction] ne "input" || [has_arc $lib_text $name]} continue
    set margins {}
    foreach side {max min} {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
          if {![$path_end is_check] || ![[$path_end target_clk] is_generated]} continue
          set path [$path_end path]
          set data [expr {[$path arrival] - [[$path start_path] arrival]}]
          set latency [$path_end target_clk_delay]
          set value [expr {$side eq "max" ? $data - $latency : $latency - $data}]
          set value [expr {$value + [$path_end margin]}]
          set key [list {*}[port_edge [$path_end target_clk] [[$path_end target_clk_edge] time]] $side $edge]
          if {![dict exists $margins $key] || [dict get $margins $key] < $value} { dict set margins $key $value }
        }
      }
    }
    if {![dict size $margins]} continue
    set groups ""
    foreach key [lsort -unique [lmap key [dict keys $margins] {lrange $key 0 2}]] {
      lassign $key clock_port clock_edge side
      append groups "      timing() \{\n        related_pin : \"$clock_port\";\n"
      append groups "        timing_type : [expr {$side eq "max" ? "setup" : "hold"}]_$clock_edge;\n"
      foreach edge {rise fall} {
        if {![dict exists $margins [list {*}$key $edge]]} continue
        append groups [format "        %s_constraint(scalar) \{\n          values(\"%.5f\");\n        \}\n" $edge \
          [sta::time_sta_ui [dict get $margins [list {*}$key $edge]]]]
      }
      append groups "      \}\n"
    }
    set lib_text [add_group $lib_text $name $groups]
    lappend added $name
  }
  puts "HANDOFF-ADDED-CHECKS [llength $added] inputs: [join [lrange $added 0 2] {, }][expr {[llength $added] > 3 ? " ... [lindex $added end]" : ""}]"

  # Forwarded clocks
  # The divided clock only reaches its output port once the generated clock
  # on the port is deleted.
  set outputs {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    foreach pin [get_property $clock sources] {
      if {[is_top_port $pin] && [get_property [get_ports [get_full_name $pin]] direction] eq "output"} {
        dict set outputs [get_full_name $pin] [get_name $clock]
      }
    }
  }
  dict for {name clock_name} $outputs {
    delete_generated_clock [get_clocks $clock_name]
    dict unset clock_sources $name
  }

  # The converter budget's offset (integration notes, forwarded converter
  # clock): the time by which the adc_clk rise at its pin follows the mean
  # clk_smp arrival at the block's registers, from which the adc_data budget
  # counts. Delays as write_timing_model gives them, without derate.
  set smp_mean [mean_clock_arrival clk_smp]
  set adc_vertex [lindex [[sta::get_port_pin [get_ports adc_clk]] vertices] 0]
  set adc_rise [::clock_arrival::at_vertex $adc_vertex rise 1]
  if {![dict exists $adc_rise clk_smp]} {
    stage_fail "handoff.tcl: clk_smp does not reach the adc_clk pin rising"
  }
  set adc_pin [sta::time_sta_ui [lindex [dict values [dict get $adc_rise clk_smp]] 0]]
  puts [format "HANDOFF-ADC-OFFSET %s: adc_clk rises at its pin %.3f ns after the clk_core edge, the clk_smp registers' mean arrival is %.3f ns, offset %.3f ns" \
    $label $adc_pin $smp_mean [expr {$adc_pin - $smp_mean}]]

  # Clocked outputs, over the loads of the model's own tables
  set load_text [regexp -inline {index_1\("[^"]*"\)} [string range $lib_text [string first "pin(" $lib_text] end]]
  if {![regexp {cell_rise\((\w+)\)} $lib_text -> template] || ![regexp {index_1\("([^"]*)"\)} $load_text -> loads]} {
    stage_fail "handoff.tcl: no output load table in the model"
  }
  set added {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "output"} continue
    lassign [pin_group $lib_text $name] start end
    set group [string range $lib_text $start $end]
    if {[string first "related_pin" $group] >= 0 && ![dict exists $outputs $name]} continue
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set tables {}
    foreach load [split [string map {" " ""} $loads] ,] {
      set_load $load $port
      sta::worst_slack_cmd max
      foreach edge {rise fall} {
        set delays {}
        dict for {key time} [::clock_arrival::edges $vertex $edge max] {
          lassign $key clock scene source_edge
          set base [[sta::find_clock $clock] time $source_edge]
          dict set delays [port_edge [sta::find_clock $clock] $base] $time
        }
        if {![dict size $delays]} {
          foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1000 \
              -endpoint_path_count 1000 -slack_max 1e30] {
            set path [$path_end path]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} continue
            set clock [sta::find_clock $clock]
            if {$clock eq "NULL" || ![$clock is_generated]} continue
            set base [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set key [port_edge $clock $base]
            set delay [expr {[$path arrival] - $base}]
            if {![dict exists $delays $key] || [dict get $delays $key] < $delay} { dict set delays $key $delay }
          }
        }
        dict for {key delay} $delays {
          dict lappend tables [list {*}$key $edge] [format %.5f [sta::time_sta_ui $delay]]
          dict lappend tables [list {*}$key ${edge}_slew] [format %.5f [get_property $port slew_max_$edge]]
        }
      }
    }
    if {![dict size $tables]} continue
    set groups ""
    foreach key [lsort -unique [lmap key [dict keys $tables] {lrange $key 0 1}]] {
      lassign $key clock_port clock_edge
      append groups "      timing() \{\n        related_pin : \"$clock_port\";\n        timing_type : ${clock_edge}_edge;\n"
      foreach {edge table} {rise cell_rise rise_slew rise_transition fall cell_fall fall_slew fall_transition} {
        if {![dict exists $tables [list {*}$key $edge]]} continue
        append groups "        $table\($template) \{\n          index_1(\"$loads\");\n"
        append groups "          values(\"[join [dict get $tables [list {*}$key $edge]] {, }]\");\n        \}\n"
      }
      append groups "      \}\n"
    }
    # A forwarded clock loses the arcs from itself
    if {[dict exists $outputs $name]} {
      set head [string range $group 0 [expr {[string first "      timing()" $group] - 1}]]
      set lib_text [string replace $lib_text $start $end "[string trimright $head \n]\n"]
    }
    set lib_text [add_group $lib_text $name $groups]
    lappend added "$name ([lindex [dict get $tables [lindex [dict keys $tables] 0]] 3] ns at [lindex [split $loads ,] 3] pF)"
  }
  puts "HANDOFF-ADDED-OUTPUTS [llength $added] outputs: [join $added {, }]"

  # Every port that is timed in this mode has an arc
  # write_timing_model's own model must fail this, on adc_data.
  proc ports_without_arc {text clock_sources} {
    set missing {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {[dict exists $clock_sources $name]} continue
      set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      if {![llength [find_timing_paths $direction $port -path_delay min_max -group_path_count 1 -slack_max 1e30]]} continue
      if {![has_arc $text $name]} { lappend missing $name }
    }
    return $missing
  }
  set stock [ports_without_arc [read_text $model] $clock_sources]
  if {![llength [lsearch -all $stock adc_data*]]} {
    stage_fail "handoff.tcl: the arc check passed write_timing_model's model without adc_data arcs"
  }
  puts "HANDOFF-CHECK the stock model fails as it must: [llength $stock] timed ports without an arc, first [lindex $stock 0]"
  set missing [ports_without_arc $lib_text $clock_sources]
  if {[llength $missing]} {
    stage_fail "handoff.tcl: [llength $missing] timed ports have no arc in the model, first [lrange $missing 0 2]"
  }
  regsub {comment\s*:\s*"[^"]*";} $lib_text \
    "comment : \"brx, functional mode, [file tail $::env(LIB_[string toupper $corner])], parasitics $parasitics\";" lib_text
  write_text $out/brx_$label.lib $lib_text
  puts "HANDOFF-VIEW brx_$label.lib"
  exit 0
}

read_corner_views slow
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints as written for the final netlist
# The bank's library carries the corner in its name, which the chip's own
# views will not have.
proc write_mode_sdc {path mode sources} {
  write_sdc -no_timestamp $path.part
  set text [read_text $path.part]
  file delete $path.part
  regsub -all {get_lib_cells \{[^/\}]*/} $text "get_lib_cells \{*/" text
  set header "# brx $mode mode, written by the timer on the final database from [join $sources {, }]\n"
  write_text $path "$header$text"
  puts "HANDOFF-VIEW [file tail $path]"
}

if {$view eq "shift"} {
  read_constraints $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  write_mode_sdc $out/brx_shift.sdc shift [list [file tail $::env(SDC_SHIFT)]]
  exit 0
}

if {$view ne "abstract"} {
  stage_fail "handoff.tcl: unknown view $view"
}
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
set_propagated_clock [all_clocks]
write_mode_sdc $out/brx_func.sdc func [list [file tail $::env(SDC)] [file tail $::env(SDC_SCAN)]]

# Netlists
write_verilog $out/brx.v
write_verilog -include_pwr_gnd $out/brx_power.v
puts "HANDOFF-VIEW brx.v brx_power.v"

# Abstract
# write_abstract_lef covers every used layer with one obstruction over the
# whole outline, the PLL keep-out included. The obstructions below met5 are
# written again around the keep-out, which the chip uses for the PLL.
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met1"} continue
  if {[$box xMin] == [[$block getDieArea] xMin] && [$box yMin] == [[$block getDieArea] yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} { stage_fail "handoff.tcl: no keep-out obstruction at the die's south-west corner" }
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set die [$block getDieArea]
set top_layer [[ord::get_db_tech] findLayer met5]

write_abstract_lef -bloat_occupied_layers $work/brx_bloat.lef
set lef [read_text $work/brx_bloat.lef]
set obs_start [string first "\n  OBS\n" $lef]
set obs_end [string first "\n  END\n" $lef $obs_start]
if {$obs_start < 0 || $obs_end < 0} { stage_fail "handoff.tcl: no obstruction in the abstract" }
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $lef $obs_start $obs_end]]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
set obs "\n  OBS\n"
foreach {match layer} $layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  append obs "    LAYER $layer ;\n"
  if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] >= [$top_layer getRoutingLevel]} {
    append obs "      RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n"
  } else {
    append obs "      RECT [um $keep_x2] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n"
    append obs "      RECT [um [$die xMin]] [um $keep_y2] [um $keep_x2] [um [$die yMax]] ;\n"
  }
}
set lef "[string range $lef 0 $obs_start][string trimleft $obs \n][string range $lef [expr {$obs_end + 1}] end]"

# Abstract checks: nothing below met5 in the keep-out, every port with a pin
# on the die edge, and both supplies with met5 strap ends on the east and
# west edges. write_abstract_lef's own abstract must fail the first.
proc abstract_failures {lef} {
  global dbu keep_x2 keep_y2 die top_layer block
  set failed {}
  set macro [string range $lef [string first "MACRO brx" $lef] end]
  set layer ""
  set pin ""
  set edge_pins {}
  set supply_ends {VPWR 0 VGND 0}
  foreach text [split $macro \n] {
    if {[regexp {^  PIN (\S+)} $text -> pin]} continue
    if {[regexp {^  OBS} $text]} { set pin "" }
    if {[regexp {LAYER (\S+) ;} $text -> layer]} continue
    if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> x1 y1 x2 y2]} continue
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set below [expr {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] < [$top_layer getRoutingLevel]}]
    if {$below && $x1 * $dbu < $keep_x2 && $y1 * $dbu < $keep_y2} {
      lappend failed "[expr {$pin eq "" ? "obstruction" : "pin $pin"}] on $layer at $x1 $y1 in the keep-out"
    }
    if {$pin eq ""} continue
    set east_west [expr {$x1 * $dbu <= [$die xMin] || $x2 * $dbu >= [$die xMax]}]
    if {$east_west || $y1 * $dbu <= [$die yMin] || $y2 * $dbu >= [$die yMax]} { dict set edge_pins $pin 1 }
    if {[dict exists $supply_ends $pin] && $layer eq "met5" && $east_west} { dict incr supply_ends $pin }
  }
  foreach bterm [$block getBTerms] {
    if {![dict exists $edge_pins [$bterm getName]]} { lappend failed "port [$bterm getName] has no pin on the die edge" }
  }
  dict for {net count} $supply_ends {
    if {!$count} { lappend failed "$net has no met5 strap end on the east or west edge" }
  }
  return [list $failed [dict size $edge_pins] $supply_ends]
}

set stock [lindex [abstract_failures [read_text $work/brx_bloat.lef]] 0]
if {![llength [lsearch -all $stock "obstruction * in the keep-out"]]} {
  stage_fail "handoff.tcl: the abstract check passed write_abstract_lef's obstructions over the keep-out"
}
puts "HANDOFF-CHECK the stock abstract fails as it must: [lindex $stock 0]"
lassign [abstract_failures $lef] failed pins supply_ends
if {[llength $failed]} {
  stage_fail "handoff.tcl: the abstract fails [llength $failed] checks, first [lrange $failed 0 2]"
}
write_text $out/brx.lef $lef
puts "HANDOFF-VIEW brx.lef: $pins pins on the edge, met5 strap ends on the east and west edges VPWR [dict get $supply_ends VPWR], VGND [dict get $supply_ends VGND], keep-out [um [expr {$keep_x2 - $keep_x1}]] um clear below met5"
