# Clock trees
#
# The top of the clk_core tree is built here, stage by stage, from the
# stage loads of doc/plan.rst (clock tree budget): the core clock mux beside
# the pin, a trunk of repeaters to the root group, one root cell for each
# tap, taps of a few cells side by side, each cell on an arm of a few branch
# drivers, and the branch drivers (a buffer for ungated registers, a clone
# of the clock gate for gated ones) at the centre of their leaf drivers.
# Every driver below the trunk is then sized to its load. The tree builder
# only builds the small trees of clk_smp and clk_ring.
source flow/common.tcl
source flow/cts_top.tcl

read_design_db $::env(BUILD)/4_scan.odb
read_constraints $::env(SDC)
read_constraints $::env(SDC_SCAN)
load_parasitics
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set clock_top::dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clock_top::macro_boxes [$inst getBBox]
  }
}
set buffer $::env(CTS_TRUNK_CELL)
set buffer_input [clock_top::pin_cap $buffer A]

# Core clock mux
set mux [$block findInst u_clocks.u_core_mux.u_cell]
if {$mux eq "NULL"} {
  stage_fail "no core clock mux"
}
$mux swapMaster [$db findMaster $::env(CTS_MUX_CELL)]
set root_net [[$mux findITerm X] getNet]
set mux_box [$mux getBBox]
set mux_at [list [clock_top::um [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]] \
  [clock_top::um [expr {([$mux_box yMin] + [$mux_box yMax]) / 2}]]]

# Sinks of the core mux
# The divider flops and the lockup latches next to them on their chains
# generate clocks, so they stay on the mux's own net, ahead of the trunk.
proc is_generator {inst} {
  return [regexp {^u_clocks\.divider_\w+_reg$} [$inst getName]]
}
proc next_to_generator {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [is_generator [$other getInst]]} {
        return 1
      }
    }
  }
  return 0
}
proc sink_item {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list $iterm [clock_top::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [clock_top::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set generators {}
set gates {}
set gated_nets {}
set kinds [dict create core {}]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_generator $inst] || ([regexp {^scan_\w*lockup_} [$inst getName]] && [next_to_generator $inst])} {
    lappend generators [$inst getName]
  } elseif {[string match $::env(CTS_GATE_PATTERN) $master]} {
    lappend gates $inst
    lappend gated_nets [[$inst findITerm GCLK] getNet]
    set items {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$sink isOutputSignal]} {
        lappend items [sink_item $sink]
      }
    }
    dict set kinds [$inst getName] $items
  } elseif {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|dly|clkdly)} $master]} {
    stage_fail "a buffer ([$inst getName]) already stands on the core clock net"
  } else {
    dict lappend kinds core [sink_item $iterm]
  }
}
puts "CTS-GENERATORS [llength $generators] on the mux net: $generators"
dict for {kind items} $kinds {
  puts "CTS-KIND $kind [llength $items] sinks"
}

# Leaf drivers
# Every register cluster gets a buffer at its centre, and a macro clock pin
# a buffer of its own beside it. A cluster's estimated load stays within
# CTS_SIZE_MARGIN of the leaf cell's slew-limited load: filled to the full
# load, 6,098 clock pins of run P25 were over 140 ps at tt at global route.
proc input_cap {iterm} {
  return [clock_top::pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
}
set leaf_items [dict create]
set leaf_number 0
dict for {kind items} $kinds {
  set registers {}
  set clusters {}
  foreach item $items {
    set iterm [lindex $item 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend clusters [list $item]
    } else {
      lappend registers [list {*}$item {} [input_cap $iterm]]
    }
  }
  set clusters [concat $clusters [clock_top::bisect_load $registers $::env(CTS_LEAF_SINKS) \
    [expr {$::env(CTS_BUFFER_LOAD) * $::env(CTS_SIZE_MARGIN)}] $::env(CTS_LEAF_WIRE_CAP)]]
  foreach cluster $clusters {
    lassign [clock_top::centre $cluster] x y
    if {[llength $cluster] == 1 && [[[[lindex $cluster 0 0] getInst] getMaster] isBlock]} {
      lassign [lindex $cluster 0] pin x y
    }
    set net [clock_top::new_net clk_leaf_$leaf_number]
    set driver [odb::dbInst_create $block [$db findMaster $::env(CTS_LEAF_CELL)] clk_leaf_buffer_$leaf_number]
    [$driver findITerm X] connect $net
    clock_top::place $driver $x $y
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$driver findITerm A]
    dict lappend leaf_items $kind [list $leaf_number $x $y $input [input_cap $input]]
    incr leaf_number
  }
  puts "CTS-LEAVES $kind: [llength $clusters] leaf drivers for [llength $items] sinks"
}

# Branch drivers
# Ungated leaves are grouped under buffers, gated ones under clones of their
# clock gate, each clone taking the gate's own enable and test enable; the
# gate itself serves the first group. A gate carries much less load than a
# buffer within the slew limit, so its groups are a few leaves side by side.
set branch_items {}
set branch_number 0
dict for {kind leaves} $leaf_items {
  if {$kind eq "core"} {
    set groups [clock_top::bisect_load $leaves $::env(CTS_FANOUT) $::env(CTS_BUFFER_LOAD) $::env(CTS_LEAF_WIRE_CAP)]
  } else {
    set groups [clock_top::bisect_load $leaves $::env(CTS_GATE_LEAVES) $::env(CTS_GATE_LOAD) $::env(CTS_LEAF_WIRE_CAP)]
  }
  set clone 0
  foreach group $groups {
    lassign [clock_top::centre $group] x y
    set net [clock_top::new_net clk_branch_$branch_number]
    if {$kind eq "core"} {
      set driver [odb::dbInst_create $block [$db findMaster $buffer] clk_branch_buffer_$branch_number]
      [$driver findITerm X] connect $net
      set input [$driver findITerm A]
    } else {
      set gate [$block findInst $kind]
      if {$clone == 0} {
        set driver $gate
        [$driver findITerm GCLK] disconnect
        [$driver findITerm CLK] disconnect
      } else {
        set driver [odb::dbInst_create $block [$gate getMaster] ${kind}_clone_$clone]
        foreach pin {GATE SCE} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
      }
      [$driver findITerm GCLK] connect $net
      set input [$driver findITerm CLK]
      incr clone
    }
    clock_top::place $driver $x $y
    foreach item $group {
      [lindex $item 3] connect $net
    }
    lappend branch_items [list $branch_number $x $y $input [input_cap $input]]
    incr branch_number
  }
  puts "CTS-BRANCHES $kind: [llength $groups] branch drivers for [llength $leaves] leaves"
}

# Taps
# The branch drivers are split into regions of at most CTS_TAP_BRANCHES.
# Each region's tap stands at the centre of its bounding box and is a group
# of cells side by side, one for each arm; an arm carries the clock from the
# tap to a few branch drivers close together, and is split further while
# its inputs and wire exceed a buffer's load.
proc arm_load {tap_at arm} {
  set inputs [tcl::mathop::+ 0.0 {*}[lmap item $arm {lindex $item 4}]]
  set wire [expr {[clock_top::distance $tap_at [clock_top::centre $arm]] + [clock_top::wire_estimate $arm]}]
  return [expr {$inputs + $wire * $::env(CTS_WIRE_CAP_V)}]
}
proc split_arm {tap_at arm} {
  if {[llength $arm] == 1 || [arm_load $tap_at $arm] <= $::env(CTS_BUFFER_LOAD) * $::env(CTS_SIZE_MARGIN)} {
    return [list $arm]
  }
  set halves [clock_top::bisect $arm [expr {([llength $arm] + 1) / 2}] 1e9]
  return [concat [split_arm $tap_at [lindex $halves 0]] [split_arm $tap_at [lindex $halves 1]]]
}
proc tap_arms {group} {
  set xs [lsort -real [lmap item $group {lindex $item 1}]]
  set ys [lsort -real [lmap item $group {lindex $item 2}]]
  set tap_at [clock_top::off_columns [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]] $group]
  set arms {}
  foreach arm [clock_top::bisect $group $::env(CTS_ARM_BRANCHES) $::env(CTS_ARM_REACH)] {
    set arms [concat $arms [split_arm $tap_at $arm]]
  }
  return [list $tap_at $arms]
}
# Regions start as even halves and are then refined twice: each branch
# driver goes to the nearest tap, so that no arm runs to a far region.
set groups [clock_top::bisect $branch_items $::env(CTS_TAP_BRANCHES) 1e9]
for {set pass 0} {$pass < 2} {incr pass} {
  set centres [lmap group $groups {lindex [tap_arms $group] 0}]
  set groups [lmap centre $centres {list}]
  foreach item $branch_items {
    set best 0
    for {set i 1} {$i < [llength $centres]} {incr i} {
      if {[clock_top::distance [lrange $item 1 2] [lindex $centres $i]] <
          [clock_top::distance [lrange $item 1 2] [lindex $centres $best]]} {
        set best $i
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $item]]
  }
  set groups [lsearch -all -inline -not -exact $groups {}]
}
# An arm too long for one stage would add a stage for its branch drivers,
# so they get a tap of their own instead.
proc needs_repeater {tap_at arm} {
  set inputs [tcl::mathop::+ 0.0 {*}[lmap item $arm {lindex $item 4}]]
  set extra [expr {[clock_top::wire_estimate $arm] * $::env(CTS_WIRE_CAP_V)}]
  return [llength [clock_top::repeater_points $tap_at [clock_top::centre $arm] $::env(CTS_BUFFER_LOAD) [expr {$inputs + $extra}]]]
}
# The branch drivers of all such arms are grouped again, in x order, into
# regions of at most CTS_TAP_REACH, so that the drivers in one channel between banks share
# a tap in that channel rather than take one each.
proc separate_long_arms {groups} {
  set separated {}
  set far {}
  foreach group $groups {
    lassign [tap_arms $group] tap_at arms
    set kept {}
    foreach arm $arms {
      if {[needs_repeater $tap_at $arm]} {
        set far [concat $far $arm]
      } else {
        set kept [concat $kept $arm]
      }
    }
    if {[llength $kept]} {
      lappend separated $kept
    }
  }
  # greedy, nearest first: halving would cut a channel's drivers apart
  set clusters {}
  foreach item [lsort -real -index 1 $far] {
    set joined 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      set cluster [concat [lindex $clusters $i] [list $item]]
      if {[llength $cluster] <= $::env(CTS_TAP_BRANCHES) && [clock_top::extent $cluster] <= $::env(CTS_TAP_REACH)} {
        lset clusters $i $cluster
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $item]
    }
  }
  return [concat $separated $clusters]
}
proc split_heavy_taps {groups} {
  global buffer_input
  set regions {}
  foreach group $groups {
    lassign [tap_arms $group] tap_at arms
    if {[llength $arms] * $buffer_input > $::env(CTS_TAP_INPUT)} {
      foreach half [clock_top::bisect $group [expr {([llength $group] + 1) / 2}] 1e9] {
        lappend regions $half
      }
    } else {
      lappend regions $group
    }
  }
  return $regions
}
# splitting a tap moves its centre, so both steps repeat until they settle
set regions $groups
for {set pass 0} {$pass < 4} {incr pass} {
  set before [llength $regions]
  set regions [split_heavy_taps [separate_long_arms $regions]]
  if {[llength $regions] == $before && $pass > 0} {
    break
  }
}
set taps {}
set tap_number 0
foreach group $regions {
  lassign [tap_arms $group] tap_at arms
  set tap_in [clock_top::new_net clk_tap_$tap_number]
  set arm_number 0
  set repeated 0
  foreach arm $arms {
    set name clk_tap_${tap_number}_arm_$arm_number
    set net [clock_top::driver $buffer $name $tap_in {*}$tap_at]
    set inputs [tcl::mathop::+ 0.0 {*}[lmap item $arm {lindex $item 4}]]
    set arm_at [clock_top::centre $arm]
    set length [expr {[clock_top::distance $tap_at $arm_at] + [clock_top::wire_estimate $arm]}]
    set extra [expr {[clock_top::wire_estimate $arm] * $::env(CTS_WIRE_CAP_V)}]
    set repeat 0
    foreach point [clock_top::repeater_points $tap_at $arm_at $::env(CTS_BUFFER_LOAD) [expr {$inputs + $extra}]] {
      set net [clock_top::driver $buffer ${name}_repeater_$repeat $net {*}$point]
      incr repeat
    }
    if {$repeat > 0} {
      incr repeated
      puts [format "CTS-ARM-REPEATED %s: %.0f um, %d repeaters" $name $length $repeat]
    }
    foreach item $arm {
      [lindex $item 3] connect $net
    }
    incr arm_number
  }
  lappend taps [list $tap_number {*}$tap_at $tap_in [expr {[llength $arms] * $buffer_input}]]
  puts [format "CTS-TAP %d at (%.0f, %.0f): %d branch drivers on %d arms, %d arms repeated" \
    $tap_number {*}$tap_at [llength $group] [llength $arms] $repeated]
  incr tap_number
}
set nodes $taps
if {[llength $nodes] > $::env(CTS_ROOT_ARMS)} {
  stage_fail "[llength $nodes] taps, more than CTS_ROOT_ARMS"
}

# Root
# One root cell for each tap, all side by side, each on its own arm. The
# root cells are clkbuf_8, whose inputs load the trunk's last net half as
# much as a clkbuf_16's, so that the group can hold up to CTS_ROOT_ARMS
# cells. The group stands where the trunk's and the longest arm's repeaters
# add up to the fewest stages; among those places, where the longest path
# from the mux is shortest, and then where the shared trunk is longest.
# Every arm gets the same number of repeaters.
set generator_load 0.0
foreach name $generators {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root_net && [$iterm isInputSignal]} {
      set generator_load [expr {$generator_load + [input_cap $iterm]}]
    }
  }
}
set mux_load [expr {$::env(CTS_MUX_LOAD) - $generator_load}]
set root_input [expr {[llength $nodes] * [clock_top::pin_cap $::env(CTS_ROOT_ARM_CELL) A]}]
set core [$block getCoreArea]
set best ""
for {set x [clock_top::um [$core xMin]]} {$x < [clock_top::um [$core xMax]]} {set x [expr {$x + $::env(CTS_ROOT_STEP)}]} {
  for {set y [clock_top::um [$core yMin]]} {$y < [clock_top::um [$core yMax]]} {set y [expr {$y + $::env(CTS_ROOT_STEP)}]} {
    set free 1
    foreach box $clock_top::macro_boxes {
      if {[clock_top::dbu $x] > [$box xMin] && [clock_top::dbu $x] < [$box xMax] &&
          [clock_top::dbu $y] > [$box yMin] && [clock_top::dbu $y] < [$box yMax]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set trunk [clock_top::distance $mux_at [list $x $y]]
    set stages [llength [clock_top::repeater_points $mux_at [list $x $y] $mux_load $root_input]]
    set arm_stages 0
    set longest 0.0
    foreach node $nodes {
      set length [clock_top::distance [list $x $y] [lrange $node 1 2]]
      set end_cap [lindex $node 4]
      set arm_stages [expr {max($arm_stages, [llength [clock_top::repeater_points [list $x $y] [lrange $node 1 2] $::env(CTS_ROOT_ARM_LOAD) $end_cap]])}]
      set longest [expr {max($longest, $trunk + $length)}]
    }
    set cost [list [expr {$stages + $arm_stages}] [expr {round($longest / 50.0)}] [expr {-$trunk}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
        ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1]) ||
        ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] == [lindex $best 1] && [lindex $cost 2] < [lindex $best 2])} {
      set best [list {*}$cost $x $y $stages $arm_stages]
    }
  }
}
lassign $best stage_count longest shared root_x root_y trunk_stages arm_stages
set root_at [list $root_x $root_y]
puts [format "CTS-ROOT at (%.0f, %.0f): %d trunk repeaters, %d on each root arm, longest mux to top driver %.0f um" \
  $root_x $root_y $trunk_stages $arm_stages [expr {$longest * 50.0}]]

# Trunk
set net $root_net
set number 0
foreach point [clock_top::repeater_points $mux_at $root_at $mux_load $root_input] {
  set net [clock_top::driver $buffer clk_trunk_$number $net {*}$point]
  incr number
}
set trunk_end $net

# Root arms
foreach node $nodes {
  lassign $node number x y tap_in end_cap
  set net [clock_top::driver $::env(CTS_ROOT_ARM_CELL) clk_root_arm_$number $trunk_end {*}$root_at]
  set length [clock_top::distance $root_at [list $x $y]]
  set repeat 0
  foreach point [clock_top::repeater_points $root_at [list $x $y] $::env(CTS_ROOT_ARM_LOAD) $end_cap $arm_stages] {
    set net [clock_top::driver $buffer clk_root_arm_${number}_repeater_$repeat $net {*}$point]
    incr repeat
  }
  # the tap's cells take the arm's last net
  foreach iterm [$tap_in getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $tap_in
  puts [format "CTS-ROOT-ARM %d: %.0f um, %d repeaters" $number $length $repeat]
}

# Gated nets left without pins
foreach net $gated_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Other trees
# clk_smp and clk_ring have trees of their own from their muxes.
set tree_nets {}
foreach name $::env(CTS_OTHER_MUXES) {
  set other [$block findInst $name]
  if {$other eq "NULL"} {
    stage_fail "no clock mux $name"
  }
  lappend tree_nets [[[$other findITerm X] getNet] getName]
}
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf $::env(CTS_ROOT_CELL) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_buffer $::env(CTS_LEAF_CELL) \
  -repair_clock_nets

# Repeaters on the muxes' inputs
# The scan clock comes from the east edge to each mux's scan input, and a
# divided clock from its flop to its mux: each such wire gets a chain of
# repeaters along its shortest path, spaced for the stage load.
proc box_centre {box} {
  return [list [clock_top::um [expr {([$box xMin] + [$box xMax]) / 2}]] [clock_top::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc repeat_clock_wire {inst_name pin_name prefix} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    stage_fail "no instance $inst_name for a clock repeater chain"
  }
  set load [$inst findITerm $pin_name]
  set net [$load getNet]
  if {$net eq "NULL"} {
    stage_fail "$inst_name/$pin_name is not connected"
  }
  set source ""
  set start_load $::env(CTS_BUFFER_LOAD)
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [box_centre [[$iterm getInst] getBBox]]
      # a weak driver (a divider flop) carries only a short wire
      set start_load $::env(CTS_WEAK_LOAD)
    }
  }
  foreach bterm [$net getBTerms] {
    set source [box_centre [$bterm getBBox]]
    set start_load $::env(CTS_PORT_LOAD)
  }
  if {$source eq ""} {
    stage_fail "the net at $inst_name/$pin_name has no driver"
  }
  set target [box_centre [$inst getBBox]]
  set length [clock_top::distance $source $target]
  set end_cap [clock_top::pin_cap [[$inst getMaster] getName] $pin_name]
  set previous $net
  set number 0
  foreach point [clock_top::repeater_points $source $target $start_load $end_cap] {
    set previous [clock_top::driver $::env(CTS_TRUNK_CELL) ${prefix}_$number $previous {*}$point]
    incr number
  }
  $load disconnect
  $load connect $previous
  puts [format "CTS-REPEAT %s/%s: %.0f um, %d repeaters" $inst_name $pin_name $length $number]
}
repeat_clock_wire u_clocks.u_core_mux.u_cell A1 clk_core_scan_repeat
foreach name $::env(CTS_OTHER_MUXES) {
  set tag [lindex [split $name .] 1]
  repeat_clock_wire $name A0 clk_${tag}_repeat
  repeat_clock_wire $name A1 clk_${tag}_scan_repeat
}

# Rule for the top of the tree
# The trunk takes double width and spacing. On the arms as well, the global
# router stopped: with the rule on every arm, on a tap arm with GRT-0183
# (heap underflow in its maze routing) after dropping the rule on others to
# relieve congestion (run P25a), and with it on the root arms, in the
# antenna repair's reroute with GRT-0232 (congestion too high, run P25).
create_ndr -name clock_top -width $::env(CTS_NDR_WIDTH) -spacing $::env(CTS_NDR_SPACING)
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^clk_trunk_} [$net getName]] || $net eq $root_net} {
    assign_ndr -ndr clock_top -net [$net getName]
    incr ruled
  }
}
puts "CTS-RULE $ruled nets on the double-width rule"

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement

# Stage sizes
# Every driver below the trunk gets the smallest size that carries its net
# within the slew limit. Each size at its limit takes about the same delay
# at ss (0.38 to 0.45 ns for the buffers, 0.48 to 0.51 ns for the gates), so
# a lightly loaded branch is no longer early and the branches are balanced
# by construction.
proc net_load {net} {
  set inputs 0.0
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list {} [clock_top::um $x] [clock_top::um $y]]
    if {[$iterm isInputSignal]} {
      set inputs [expr {$inputs + [input_cap $iterm]}]
    }
  }
  set cap [expr {[regexp {^clk_leaf_} [$net getName]] ? $::env(CTS_LEAF_WIRE_CAP) : $::env(CTS_WIRE_CAP_V)}]
  return [expr {$inputs + [clock_top::wire_estimate $points] * $cap}]
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(clk_root_arm_\d+_repeater_|clk_tap_|clk_branch_buffer_|clk_leaf_buffer_)} $name]} {
    set sizes $::env(CTS_BUFFER_SIZES)
    set output X
  } elseif {[string match $::env(CTS_GATE_PATTERN) $master] && [[$inst findITerm GCLK] getNet] ne "NULL"
            && [regexp {^clk_} [[[$inst findITerm GCLK] getNet] getName]]} {
    set sizes $::env(CTS_GATE_SIZES)
    set output GCLK
  } else {
    continue
  }
  set load [net_load [[$inst findITerm $output] getNet]]
  set chosen [lindex $sizes 0]
  foreach {cell limit} $sizes {
    if {$load <= $limit * $::env(CTS_SIZE_MARGIN)} {
      set chosen $cell
    }
  }
  if {$chosen ne $master} {
    $inst swapMaster [$db findMaster $chosen]
    incr resized
  }
}
puts "CTS-SIZES $resized drivers resized to their load"
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_fail "check_placement: $message"
}
write_db $::env(BUILD)/5_0_tree.odb
