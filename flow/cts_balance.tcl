# Related trees to one latency, at the slow corner alone
# With both corners loaded, a divided clock's latency mixes them, which put
# the mean arrival of clk_mem 1 ns off the one-corner figure that sign-off
# reads, so this session loads the slow corner only.
source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $::env(BUILD)/5_0_tree.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
set_propagated_clock [all_clocks]
load_parasitics
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clk_mem is clk_core through its gates, and its registers are balanced
# against clk_core's as one tree. As a generated clock its latencies count
# only from each gate's output, so this session drops its definition and
# times the gated registers on clk_core.
delete_generated_clock [get_clocks clk_mem]
set_propagated_clock [all_clocks]

proc report_arrivals {label} {
  foreach clock {clk_core clk_smp clk_ring} {
    puts [format "CTS-ARRIVAL %s %s slow mean %.3f ns" $label $clock [mean_clock_arrival $clock]]
  }
}
report_arrivals built

# Branches of clk_core to one latency
# Every branch passes the same kinds of stages, each sized to its load, so
# what is left between branches is the difference of wires and the sizes'
# steps. A branch driver whose registers arrive earlier than the latest
# branch's by more than the tolerance gets a buffer ahead of its input,
# driving that pin alone.
proc branch_pins {net} {
  # clock pins of the registers and latches below net, through the leaf buffers
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf|clkinv|buf|dlygate|dlymetal)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        # odb escapes the brackets that the timer's names leave bare
        lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}
# Mean slow arrival of each branch's registers, from one pass over the
# clk_core latencies
proc branch_means {branches} {
  set owner [dict create]
  dict for {name pins} $branches {
    foreach pin $pins {
      dict set owner $pin $name
    }
  }
  set sums [dict create]
  set counts [dict create]
  dict for {clock latencies} [::clock_arrival::latencies] {
    if {$clock ne "clk_core"} {
      continue
    }
    dict for {pin corners} $latencies {
      set name [get_full_name $pin]
      if {[dict exists $owner $name]} {
        set branch [dict get $owner $name]
        set sum [expr {[dict exists $sums $branch] ? [dict get $sums $branch] : 0.0}]
        dict set sums $branch [expr {$sum + [lindex [dict values $corners] 0]}]
        dict incr counts $branch
      }
    }
  }
  set means [dict create]
  dict for {name pins} $branches {
    if {![dict exists $counts $name]} {
      stage_fail "no clk_core latency found for the branch of $name"
    }
    dict set means $name [expr {[dict get $sums $name] / [dict get $counts $name] * 1e9}]
  }
  return $means
}

# branch drivers: the buffers and gates on the taps' arms
set branches [dict create]
set inputs [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clk_branch_buffer_* $name]} {
    dict set branches $name [branch_pins [[$inst findITerm X] getNet]]
    dict set inputs $name [list $inst A]
  } elseif {[string match $::env(CTS_GATE_PATTERN) $master]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clk_tap_* [$clock getName]]} {
      dict set branches [string map {\\ {}} $name] [branch_pins [[$inst findITerm GCLK] getNet]]
      dict set inputs [string map {\\ {}} $name] [list $inst CLK]
    }
  }
}
set means [branch_means $branches]
set branch_target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "CTS-BRANCH built: %d branches, slow means %.3f to %.3f ns" [dict size $means] \
  [tcl::mathfunc::min {*}[dict values $means]] $branch_target]

# Each round puts one small buffer (about 0.2 ns at ss) ahead of every
# branch still short of the latest by more than the tolerance.
set added 0
for {set round 0} {$round < 2} {incr round} {
  set short_branches 0
  dict for {name mean} $means {
    set short [expr {$branch_target - $mean}]
    if {$short < $::env(CTS_BRANCH_TOLERANCE)} {
      continue
    }
    set cell $::env(CTS_BRANCH_DELAY_CELL)
    lassign [dict get $inputs $name] inst pin
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($dbu) - 5.0}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $name/$pin]] \
      -load_pins [get_pins $name/$pin] -location $location \
      -buffer_name clk_balance_${round}_ -net_name clk_balanced_${round}_
    incr added
    incr short_branches
  }
  if {$short_branches == 0} {
    break
  }
  estimate_parasitics -placement
  set means [branch_means $branches]
  puts [format "CTS-BRANCH round %d: %d delay cells, slow means %.3f to %.3f ns" $round $short_branches \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}
puts [format "CTS-BRANCH balanced: %d delay cells, slow means %.3f to %.3f ns" $added \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# Trees to one latency
# The trees of the muxes' clocks are brought to a clk_core latency by delay cells at their
# mux outputs, which the tree builder has moved beside the root of each
# tree. That includes the ring tree: it is asynchronous in the functional
# mode, but in the shift mode clk_scan reaches it through its mux, and a
# short ring tree would put every functional path from the ring into the
# core on a hold check against the whole difference. A round that overshoots
# the target by more than half a nanosecond stops the stage.
#
# The target of each tree is the mean arrival of the clk_core registers that
# take data from its registers, where there are any, and else the mean of
# all clk_core registers: in run P25's global route, with the clk_smp tree
# brought to the clk_core mean, the clk_core registers that take the
# samples arrived up to 0.785 ns before the clk_smp registers.
proc crossing_target {clock} {
  set core [dict get [::clock_arrival::latencies] clk_core]
  set partners [dict create]
  foreach path [find_timing_paths -from [get_clocks $clock] -to [get_clocks clk_core] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} {
      dict set partners [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set sum 0.0
  set count 0
  dict for {pin corners} $core {
    if {[dict exists $partners [get_full_name [get_cells -of_objects $pin]]]} {
      set sum [expr {$sum + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
  if {$count == 0} {
    puts "CTS-TARGET $clock: no clk_core register takes data from it, the clk_core mean is the target"
    return [mean_clock_arrival clk_core]
  }
  # the latencies are in seconds
  set mean [expr {$sum / $count * 1e9}]
  puts [format "CTS-TARGET %s: mean of the %d clk_core registers that take data from it, %.3f ns" $clock $count $mean]
  return $mean
}
set roots $::env(CTS_BALANCED_TREES)
foreach {clock pin} $roots {
  set target [crossing_target $clock]
  for {set round 0} {$round < 12} {incr round} {
    set short [expr {$target - [mean_clock_arrival $clock]}]
    if {$short < $::env(CTS_BALANCE_TOLERANCE)} {
      break
    }
    set cell $::env(CTS_BALANCE_SMALL)
    if {$short > $::env(CTS_BALANCE_LARGE_ABOVE)} {
      set cell $::env(CTS_BALANCE_LARGE)
    }
    set driver [get_cells -of_objects [get_pins $pin]]
    set box [[$block findInst [get_full_name $driver]] getBBox]
    if {[get_property [get_pins $pin] direction] eq "input"} {
      set location [list [expr {[$box xMin] / double($dbu) - 5.0}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
        -location $location -buffer_name ${clock}_balance_$round -net_name ${clock}_balanced_$round
    } else {
      set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $pin]] -location $location \
        -buffer_name ${clock}_balance_$round -net_name ${clock}_balanced_$round
    }
    estimate_parasitics -placement
    set now [mean_clock_arrival $clock]
    puts [format "CTS-BALANCE %s short by %.3f ns at the slow corner: %s added, now %.3f ns" \
      $clock $short $cell $now]
    if {$now > $target + 0.5} {
      stage_fail [format "%s overshot the target %.3f ns: %.3f ns after %s" $clock $target $now $cell]
    }
  }
}
detailed_placement
estimate_parasitics -placement
report_arrivals balanced

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_arrivals balanced
write_db $::env(BUILD)/5_0_balanced.odb
