# Clock balance on global-route or extracted parasitics
#
# Shared by the global route's clock session (flow/route_global.tcl) and the
# routed clock balance (flow/eco.tcl). The session loads the slow corner
# alone, in the functional mode, and the caller deletes the clk_mem
# definition first, so that the gated registers and the banks are timed on
# clk_core from its port, as one tree.
#
# The tree stage chooses its balancing cells on the placement estimate. At
# global route run P28's balancing cells sat on the latest branches as well
# as on the earliest (a 0.396 ns clkbuf_8 on the latest clk_core sink, two
# cells of 0.549 ns on the latest clk_mem sink), and skew read 0.742 and
# 0.767 ns. Here every balancing chain is taken out, each branch's latest
# sink is measured bare, and each branch then gets the chain that brings its
# latest sink to the latest bare branch's, from a ladder of clock buffers and
# clock delay cells. Further rounds correct each chain by the error measured
# on its branch.
#
# A branch is a branch driver of the designed tree (a clk_branch_buffer_* or
# a clock gate or clone on a tap arm) with the registers and bank clock pins
# below it. A tree is clk_smp's or clk_ring's, balanced at its mux output
# against the clk_core registers that take data from it.

namespace eval clock_balance {
  variable serial 0
  variable split_serial 0
}

proc clock_balance::is_balancing {inst} {
  return [regexp {^(clk_balance_|clk_smp_balance_|clk_ring_balance_|clock_balance_)} [$inst getName]]
}

proc clock_balance::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_balance::loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# odb escapes the brackets that the timer's names leave bare
proc clock_balance::sta_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The balancing chain ahead of a pin: {arm_net cells}, cells from the arm
# side to the pin
proc clock_balance::chain_up {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_balancing $inst] || [llength [loads_of $net]] != 1} {
      break
    }
    set cells [linsert $cells 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $cells]
}

# Branch drivers: {label iterm} for every clk_branch_buffer_* input and
# every clock gate input whose arm net (above its balancing chain) is driven
# by a tap cell
proc clock_balance::branches {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clk_branch_buffer_* $name]} {
      lappend found [list $name [$inst findITerm A]]
    } elseif {[string match $::env(CTS_GATE_PATTERN) $master]} {
      set input [$inst findITerm CLK]
      if {[$input getNet] eq "NULL"} {
        continue
      }
      set arm [lindex [chain_up $input] 0]
      set driver [driver_of $arm]
      if {$driver ne "" && [regexp {^(clk_tap_|clock_arm_split_)} [[$driver getInst] getName]]} {
        lappend found [list [string map {\\ {}} $name] $input]
      }
    }
  }
  return $found
}

# Clock pins of the registers, latches and banks below a net, through
# buffers, as the timer names them
proc clock_balance::sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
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
        lappend found [sta_name $iterm]
      }
    }
  }
  return $found
}

# Rising clock arrival at a pin, in ns (the session has one corner)
proc clock_balance::arrival {name} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $times] {
    return [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e9}]
  }
  stage_fail "clock_balance: no clock arrival at $name"
}

# Sink latencies of every clock in ns: {clock {pin ns}}
proc clock_balance::latencies {} {
  set result [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set result $clock [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e9}]
    }
  }
  return $result
}

# {label {min max mean count chain_delay chain_cells}} for each branch
proc clock_balance::measure_branches {branches latencies} {
  set core [dict get $latencies clk_core]
  set result [dict create]
  foreach branch $branches {
    lassign $branch label iterm
    set times {}
    set output [[$iterm getInst] findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "X" : "GCLK"}]]
    foreach pin [sinks_below [$output getNet]] {
      if {[dict exists $core $pin]} {
        lappend times [dict get $core $pin]
      }
    }
    if {[llength $times] == 0} {
      stage_fail "clock_balance: no clk_core latency below the branch $label"
    }
    lassign [chain_up $iterm] arm cells
    set delay 0.0
    if {[llength $cells] > 0} {
      set head [sta_name [[lindex $cells 0] findITerm A]]
      set delay [expr {[arrival [sta_name $iterm]] - [arrival $head]}]
    }
    dict set result $label [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] $delay \
      [lmap cell $cells {[$cell getMaster] getName}]]
  }
  return $result
}

# Takes out the balancing chain ahead of a pin; returns the cells removed
proc clock_balance::strip_up {iterm} {
  lassign [chain_up $iterm] arm cells
  if {[llength $cells] == 0} {
    return 0
  }
  set nets {}
  foreach cell $cells {
    lappend nets [[$cell findITerm X] getNet]
  }
  $iterm disconnect
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $iterm connect $arm
  return [llength $cells]
}

# New cells are numbered on from the highest number in the database when
# the session starts, so that none takes the name of a cell taken out in the
# same session: the legalizer holds every cell whose name and master the
# snapshot knows, and in run P30's first routed session 18 such cells were
# left off the site grid (DPL-0033)
proc clock_balance::start_names {} {
  variable serial
  set serial 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_balance_(\d+)$} [$inst getName] -> index] && $index >= $serial} {
      set serial [expr {$index + 1}]
    }
  }
}

proc clock_balance::new_cell {master x y} {
  variable serial
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  while {[$block findInst clock_balance_$serial] ne "NULL" || [$block findNet clock_balanced_$serial] ne "NULL"} {
    incr serial
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_balance_$serial]
  set net [odb::dbNet_create $block clock_balanced_$serial]
  $net setSigType CLOCK
  incr serial
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Puts a chain of cells (masters, arm side first) ahead of a pin, beside
# its cell
proc clock_balance::insert_up {iterm masters} {
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[$box xMin] / double($dbu) - 5.0}]
  set y [expr {[$box yMin] / double($dbu)}]
  set previous $net
  set last ""
  foreach master $masters {
    set cell [new_cell $master $x $y]
    [$cell findITerm A] connect $previous
    set previous [[$cell findITerm X] getNet]
    set x [expr {$x - 5.0}]
  }
  $iterm disconnect
  $iterm connect $previous
}

# The chain at a tree's mux output: {mux_net tree_net cells}
proc clock_balance::tree_chain {mux} {
  set net [[$mux findITerm X] getNet]
  set cells {}
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_balancing $inst]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm X] getNet]
  }
  return [list [[$mux findITerm X] getNet] $net $cells]
}

proc clock_balance::strip_tree {mux} {
  lassign [tree_chain $mux] mux_net tree_net cells
  if {[llength $cells] == 0} {
    return 0
  }
  set loads [loads_of $tree_net]
  set ports [$tree_net getBTerms]
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach bterm $ports {
    $bterm disconnect
  }
  set nets {}
  foreach cell $cells {
    lappend nets [[$cell findITerm X] getNet]
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach iterm $loads {
    $iterm connect $mux_net
  }
  foreach bterm $ports {
    $bterm connect $mux_net
  }
  return [llength $cells]
}

proc clock_balance::insert_tree {mux masters} {
  set mux_net [[$mux findITerm X] getNet]
  set loads [loads_of $mux_net]
  set ports [$mux_net getBTerms]
  set box [$mux getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[$box xMax] / double($dbu) + 2.0}]
  set y [expr {[$box yMin] / double($dbu)}]
  set previous $mux_net
  foreach master $masters {
    set cell [new_cell $master $x $y]
    [$cell findITerm A] connect $previous
    set previous [[$cell findITerm X] getNet]
    set x [expr {$x + 5.0}]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $previous
  }
}

# The ladder: CLOCK_BALANCE_CELLS is a list of cell and nominal delay (ns at
# ss, driving one clock input). A delay is met by the one cell, or the two,
# whose sum is nearest, with the cells' delays scaled by what this session
# measured for them.
proc clock_balance::choose {want scale} {
  set best {}
  set best_error [expr {abs($want)}]
  set cells {}
  foreach {cell nominal} $::env(CLOCK_BALANCE_CELLS) {
    set factor [expr {[dict exists $scale $cell] ? [dict get $scale $cell] : 1.0}]
    lappend cells [list $cell [expr {$nominal * $factor}]]
  }
  foreach first $cells {
    set error [expr {abs($want - [lindex $first 1])}]
    if {$error < $best_error - 1e-6} {
      set best [list [lindex $first 0]]
      set best_error $error
    }
    foreach second $cells {
      set sum [expr {[lindex $first 1] + [lindex $second 1]}]
      set error [expr {abs($want - $sum)}]
      # a second cell must gain 40 ps on one cell alone
      if {$error < $best_error - 0.04} {
        set best [list [lindex $first 0] [lindex $second 0]]
        set best_error $error
      }
    }
  }
  return $best
}

proc clock_balance::nominal {masters scale} {
  set sum 0.0
  foreach master $masters {
    foreach {cell delay} $::env(CLOCK_BALANCE_CELLS) {
      if {$cell eq $master} {
        set factor [expr {[dict exists $scale $cell] ? [dict get $scale $cell] : 1.0}]
        set sum [expr {$sum + $delay * $factor}]
      }
    }
  }
  return $sum
}

proc clock_balance::summary {label measured} {
  set mins [lmap {name entry} $measured {lindex $entry 0}]
  set maxes [lmap {name entry} $measured {lindex $entry 1}]
  set cells 0
  foreach {name entry} $measured {
    incr cells [llength [lindex $entry 5]]
  }
  puts [format "CLOCK-BALANCE %s: %d branches, sinks %.3f to %.3f ns (spread %.3f), latest branch maxima %.3f to %.3f, %d balancing cells" \
    $label [dict size $measured] [tcl::mathfunc::min {*}$mins] [tcl::mathfunc::max {*}$maxes] \
    [expr {[tcl::mathfunc::max {*}$maxes] - [tcl::mathfunc::min {*}$mins]}] \
    [tcl::mathfunc::min {*}$maxes] [tcl::mathfunc::max {*}$maxes] $cells]
  set rows {}
  dict for {name entry} $measured {
    lappend rows [list $name {*}$entry]
  }
  foreach {end order} {latest -decreasing earliest -increasing} {
    set index [expr {$end eq "latest" ? 2 : 1}]
    foreach row [lrange [lsort -real $order -index $index $rows] 0 2] {
      lassign $row name min max mean count delay cells
      puts [format "CLOCK-BALANCE %s %s: %s, %d sinks %.3f to %.3f ns, chain %.3f ns (%s)" $label $end $name \
        $count $min $max $delay [expr {[llength $cells] ? [join $cells +] : "none"}]]
    }
  }
}

# The clk_core registers that take data from a clock's registers
# The clk_core registers that exchange data with a clock's registers, in
# either direction. Probe P30's global route counted only those that take
# data from clk_smp, and the launch of the core reset's synchronizer into
# the clk_smp registers read -0.568 ns of ratio-path skew.
proc clock_balance::partners {clock} {
  set partners [dict create]
  foreach path [find_timing_paths -from [get_clocks $clock] -to [get_clocks clk_core] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} {
      dict set partners [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -from [get_clocks clk_core] -to [get_clocks $clock] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set partners [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $partners
}

# {mean max} of a clock's sinks, or of the clk_core sinks in cells
proc clock_balance::tree_figures {latencies clock {cells {}}} {
  set times {}
  dict for {pin time} [dict get $latencies $clock] {
    if {[dict size $cells] == 0 || [dict exists $cells [lindex [split $pin /] 0]]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::min {*}$times]]
}

# Every balancing chain out, of the branches and of the trees; returns the
# number of cells taken out
proc clock_balance::strip_all {} {
  set removed 0
  foreach branch [branches] {
    incr removed [strip_up [lindex $branch 1]]
  }
  foreach {clock mux_name} $::env(CLOCK_BALANCE_TREES) {
    incr removed [strip_tree [tree_mux $mux_name]]
  }
  return $removed
}

proc clock_balance::tree_mux {name} {
  set mux [[ord::get_db_block] findInst $name]
  if {$mux eq "NULL"} {
    stage_fail "clock_balance: no clock mux $name"
  }
  return $mux
}

# What each cell of the ladder gave on this database: the measured delay of
# every one-cell chain over the cell's nominal delay, averaged per cell. With
# the bare arrivals of the branches, the delay is what the chain added to
# the branch's latest sink, which also holds the slower output slew of a
# delay cell; without them, the chain's delay from pin to pin.
proc clock_balance::learn {measured {bare {}}} {
  set sums [dict create]
  set counts [dict create]
  dict for {label entry} $measured {
    set cells [lindex $entry 5]
    if {[llength $cells] != 1} {
      continue
    }
    set nominal [nominal $cells {}]
    if {$nominal <= 0.0} {
      continue
    }
    set delay [lindex $entry 4]
    if {[dict exists $bare $label]} {
      set delay [expr {[lindex $entry 1] - [dict get $bare $label]}]
    }
    dict set sums $cells [expr {([dict exists $sums $cells] ? [dict get $sums $cells] : 0.0) + $delay / $nominal}]
    dict incr counts $cells
  }
  # a cell seen on fewer than five chains takes the mean of all of them:
  # in probe P30's first trials, figures from one or two chains (0.80 for
  # the clkdlybuf4s50, 1.11 for the clkdlybuf4s18_2) sent the next round's
  # changes 0.1 ns past the target
  set scale [dict create]
  set total [tcl::mathop::+ 0.0 {*}[dict values $sums]]
  set chains [tcl::mathop::+ 0 {*}[dict values $counts]]
  dict for {cell sum} $sums {
    set count [dict get $counts $cell]
    dict set scale $cell [expr {$count >= 5 ? $sum / $count : $total / $chains}]
    puts [format "CLOCK-BALANCE-CELL %s: %d chains, measured %.2f of nominal, taken as %.2f" $cell $count \
      [expr {$sum / $count}] [dict get $scale $cell]]
  }
  foreach {cell delay} $::env(CLOCK_BALANCE_CELLS) {
    if {![dict exists $scale $cell] && $chains > 0} {
      dict set scale $cell [expr {$total / $chains}]
    }
  }
  return $scale
}

# One round over the branches: each branch's latest sink without its chain
# is its bare arrival (the chain's delay measured pin to pin), the latest
# bare branch sets the target, and every branch whose latest sink misses
# the target by more than CLOCK_BALANCE_TOLERANCE gets the chain that the
# ladder gives for its shortfall. Returns {changes target}.
proc clock_balance::branch_round {label measured scale latencies {bare {}}} {
  if {[dict size $bare] == 0} {
    dict for {name entry} $measured {
      dict set bare $name [expr {[lindex $entry 1] - [lindex $entry 4]}]
    }
  }
  set latest_target [expr {[tcl::mathfunc::max {*}[dict values $bare]] - $::env(CLOCK_BALANCE_GUARD)}]
  set early [early_targets $latencies $latest_target]
  set changes 0
  set removed 0
  set added 0
  foreach branch [branches] {
    lassign $branch name iterm
    if {![dict exists $measured $name]} {
      stage_fail "clock_balance: branch $name was not measured"
    }
    set entry [dict get $measured $name]
    set target $latest_target
    # on the routed database (label eco) only branches further off change,
    # except clk_smp's partners
    set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
    set late_tolerance $::env(CLOCK_BALANCE_LATE_TOLERANCE)
    if {[dict exists $early $name]} {
      set target [expr {min($target, [dict get $early $name])}]
      set tolerance $::env(CLOCK_BALANCE_PARTNER_TOLERANCE)
    } elseif {$label eq "eco"} {
      set tolerance $::env(CLOCK_BALANCE_ROUTED_TOLERANCE)
      set late_tolerance $::env(CLOCK_BALANCE_ROUTED_LATE_TOLERANCE)
    }
    # a late branch adds to the insertion delay and to the skew, so it has
    # the smaller tolerance
    set late [expr {[lindex $entry 1] > $target}]
    set now_error [expr {abs($target - [lindex $entry 1])}]
    if {$now_error <= ($late ? $late_tolerance : $tolerance)} {
      continue
    }
    set want [expr {$target - [dict get $bare $name]}]
    # a branch whose chain gave more or less than the ladder's figure is
    # assumed to do so with any other chain
    set ratio 1.0
    set current [nominal [lindex $entry 5] $scale]
    if {$current > 0.0} {
      set ratio [expr {min(2.0, max(0.5, ([lindex $entry 1] - [dict get $bare $name]) / $current))}]
    }
    set choice {}
    if {$want >= $::env(CLOCK_BALANCE_MIN)} {
      set choice [choose [expr {$want / $ratio}] $scale]
    }
    if {$choice eq [lindex $entry 5]} {
      continue
    }
    set new_error [expr {abs($want - [nominal $choice $scale] * $ratio)}]
    if {$new_error > $now_error - ($late ? $::env(CLOCK_BALANCE_LATE_TOLERANCE) : $::env(CLOCK_BALANCE_GAIN))} {
      continue
    }
    incr removed [strip_up $iterm]
    if {[llength $choice]} {
      insert_up $iterm $choice
      incr added [llength $choice]
    }
    incr changes
  }
  puts [format "CLOCK-BALANCE %s: target %.3f ns for the latest sink of each branch (%d branches of a limited tree's partners at most %s), %d branches changed, %d cells out, %d in" \
    $label $latest_target [dict size $early] [expr {[dict size $early] ? [format %.3f [tcl::mathfunc::min {*}[dict values $early]]] : "-"}] \
    $changes $removed $added]
  return [list $changes $latest_target]
}

# One round over the trees of CLOCK_BALANCE_TREES ({clock mux} pairs): the
# mean of a tree's sinks goes to the mean of the clk_core registers that
# take data from it, and its latest sink stays within its limit
# (CLOCK_BALANCE_LIMITS: {clock ns}) if it has one.
proc clock_balance::tree_round {label latencies scale} {
  set changes 0
  foreach {clock mux_name} $::env(CLOCK_BALANCE_TREES) {
    set mux [tree_mux $mux_name]
    lassign [tree_chain $mux] mux_net tree_net cells
    set delay 0.0
    if {[llength $cells] > 0} {
      set delay [expr {[arrival [sta_name [[lindex $cells end] findITerm X]]] - [arrival [sta_name [$mux findITerm X]]]}]
    }
    set figures [tree_figures $latencies $clock]
    if {$figures eq ""} {
      stage_fail "clock_balance: no latency of $clock"
    }
    lassign $figures mean latest
    set partners [partners $clock]
    set partner_figures [tree_figures $latencies clk_core $partners]
    if {$partner_figures eq ""} {
      set partner_figures [tree_figures $latencies clk_core]
    }
    set target [lindex $partner_figures 0]
    set want [expr {$target - ($mean - $delay)}]
    set limit ""
    foreach {limited ns} $::env(CLOCK_BALANCE_LIMITS) {
      if {$limited eq $clock} {
        set limit $ns
        set want [expr {min($want, $ns - ($latest - $delay))}]
      }
    }
    set current [lmap cell $cells {[$cell getMaster] getName}]
    set choice {}
    if {$want >= $::env(CLOCK_BALANCE_MIN)} {
      set choice [choose $want $scale]
      # within the limit
      while {$limit ne "" && [llength $choice] && [nominal $choice $scale] > $want + $::env(CLOCK_BALANCE_TOLERANCE)} {
        set choice [choose [expr {$want - 0.05}] $scale]
        set want [expr {$want - 0.05}]
      }
    }
    puts [format "CLOCK-BALANCE-TREE %s %s: mean %.3f, latest %.3f, chain %.3f ns (%s); partners' mean %.3f%s; wants %.3f ns: %s" \
      $label $clock $mean $latest $delay [expr {[llength $current] ? $current : "none"}] $target \
      [expr {$limit ne "" ? " limit $limit" : ""}] $want [expr {[llength $choice] ? $choice : "none"}]]
    set needed [expr {abs($want - $delay) > $::env(CLOCK_BALANCE_TOLERANCE) || ($limit ne "" && $latest > $limit)}]
    if {!$needed || $choice eq $current} {
      continue
    }
    strip_tree $mux
    if {[llength $choice]} {
      insert_tree $mux $choice
    }
    incr changes
  }
  return $changes
}

# The global route's clock session: every chain out, then rounds of
# balance, each routed and estimated again before the next is measured
proc clock_balance::global_route_session {rounds} {
  start_names
  set snapshot [cell_snapshot]
  global_route -start_incremental
  set removed [strip_all]
  # the arms are judged on their own loads, with the chains out
  routed_overflow clock_strip_arms [list global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(BUILD)/route/congestion_clock_strip_arms.rpt] 1
  estimate_parasitics -global_routing
  global_route -start_incremental
  size_arms
  legalize_changed $snapshot "the clock balance's removal and arm splits"
  routed_overflow clock_strip [list global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(BUILD)/route/congestion_clock_strip.rpt] 1
  estimate_parasitics -global_routing
  puts "CLOCK-BALANCE strip: $removed balancing cells taken out"
  set scale [dict create]
  set bare [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set latencies [latencies]
    set measured [measure_branches [branches] $latencies]
    summary round_$round $measured
    if {$round == 0} {
      # every chain is out: the branches' own latest sinks
      dict for {name entry} $measured {
        dict set bare $name [lindex $entry 1]
      }
    } else {
      set scale [dict merge $scale [learn $measured $bare]]
    }
    set snapshot [cell_snapshot]
    global_route -start_incremental
    lassign [branch_round round_$round $measured $scale $latencies $bare] changes target
    incr changes [tree_round round_$round $latencies $scale]
    legalize_changed $snapshot "clock balance round $round"
    routed_overflow clock_$round [list global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $::env(BUILD)/route/congestion_clock_$round.rpt] 1
    estimate_parasitics -global_routing
    if {$changes == 0} {
      break
    }
  }
  set latencies [latencies]
  summary final [measure_branches [branches] $latencies]
  tree_report final $latencies
}

proc clock_balance::tree_report {label latencies} {
  foreach {clock mux_name} $::env(CLOCK_BALANCE_TREES) {
    lassign [tree_figures $latencies $clock] mean latest earliest
    lassign [tree_figures $latencies clk_core [partners $clock]] partner_mean partner_latest partner_earliest
    puts [format "CLOCK-BALANCE-TREE %s %s: sinks %.3f to %.3f (mean %.3f); partners %.3f to %.3f (mean %.3f)" \
      $label $clock $earliest $latest $mean $partner_earliest $partner_latest $partner_mean]
  }
}

# Nets at the top of the tree over their driver's slew-limited load
# (CTS_BUFFER_SIZES) on the global route's parasitics: a driver with a
# larger size that carries its net is resized. The tree stage sizes them on
# its estimate, and run P28's global route gave the tap arm clk_tap_15_arm_2
# 0.320 pF for the clkbuf_16's 0.133 pF, 0.61 ns at ss on the latest
# clk_core branch. A clkbuf_16 over its load is listed and left: most such
# nets reach one far branch driver, and a copy of the driver beside it
# doubles that wire (in this stage's first trial a split copy of
# clk_tap_15_arm_1 drove 0.397 pF and made its branch the latest, 0.28 ns
# later than before), while a repeater adds a stage to it.
proc clock_balance::size_arms {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set limits [dict create]
  foreach {cell limit} $::env(CTS_BUFFER_SIZES) {
    dict set limits $cell $limit
  }
  set resized 0
  set over 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clk_tap_|clk_root_arm_)} $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set load [expr {[[get_nets -of_objects [get_pins [sta_name $output]]] capacitance [sta::cmd_scene] max] * 1e12}]
    if {$load <= [dict get $limits $master]} {
      continue
    }
    set larger ""
    foreach {cell limit} $::env(CTS_BUFFER_SIZES) {
      if {$load <= $limit} {
        set larger $cell
      }
    }
    if {$larger ne ""} {
      $inst swapMaster [$db findMaster $larger]
      puts [format "CLOCK-ARM %s: %.4f pF, %s resized to %s" $name $load $master $larger]
      incr resized
    } else {
      puts [format "CLOCK-ARM %s: %.4f pF on %d loads, over the largest size's %.4f pF, left as it is" \
        $name $load [llength [loads_of $net]] [lindex $::env(CTS_BUFFER_SIZES) 1]]
      incr over
    }
  }
  # The muxes of the balanced trees drive their trees' first net once the
  # chains are out: probe P30's clk_smp mux2_2 took 0.563 ns at ss there,
  # on 0.039 pF
  foreach {clock mux_name} $::env(CLOCK_BALANCE_TREES) {
    set mux [tree_mux $mux_name]
    set master [[$mux getMaster] getName]
    if {$master ne $::env(CTS_MUX_CELL)} {
      $mux swapMaster [$db findMaster $::env(CTS_MUX_CELL)]
      puts "CLOCK-ARM $mux_name: $master resized to $::env(CTS_MUX_CELL)"
      incr resized
    }
  }
  puts "CLOCK-ARM: $resized drivers resized, $over nets over the largest size's load left"
  return $resized
}

# Branches that hold a limited tree's partners: the clk_core registers that
# exchange data with clk_smp stand CLOCK_BALANCE_PARTNER_AIM (the ratio-path
# aim) after clk_smp's latest sink, but no more than
# CLOCK_BALANCE_PARTNER_LEAD before the latest branch's target, and the clk_smp tree is then brought to their
# mean within its insertion limit. With every
# branch at one target (this stage's first trial, at global route) clk_smp
# read 3.847 ns against its partners' 4.560 to 4.783 ns.
proc clock_balance::early_targets {latencies latest_target} {
  set early [dict create]
  foreach {clock limit} $::env(CLOCK_BALANCE_LIMITS) {
    set partners [partners $clock]
    lassign [tree_figures $latencies $clock] mean latest
    # the ratio-path aim after the tree's latest sink, within the lead
    set target [expr {max($latest_target - $::env(CLOCK_BALANCE_PARTNER_LEAD), min($latest_target, $latest + $::env(CLOCK_BALANCE_PARTNER_AIM)))}]
    foreach branch [branches] {
      lassign $branch name iterm
      set output [[$iterm getInst] findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "X" : "GCLK"}]]
      foreach pin [sinks_below [$output getNet]] {
        if {[dict exists $partners [lindex [split $pin /] 0]]} {
          dict set early $name [expr {[dict exists $early $name] ? min($target, [dict get $early $name]) : $target}]
          break
        }
      }
    }
  }
  return $early
}
