# Procedures of the designed clock tree (flow/cts.tcl)

namespace eval clock_top {
  variable dbu 1000
  variable macro_boxes {}
}

proc clock_top::um {value} {
  variable dbu
  return [expr {$value / double($dbu)}]
}

proc clock_top::dbu {value} {
  variable dbu
  return [expr {int(round($value * $dbu))}]
}

# Input capacitance of a library pin in pF, from the first library that has it
proc clock_top::pin_cap {cell pin} {
  set pins [get_lib_pins */$cell/$pin]
  if {[llength $pins] == 0} {
    stage_fail "no library pin $cell/$pin"
  }
  return [get_property [lindex $pins 0] capacitance]
}

proc clock_top::centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set n [llength $items]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Half perimeter of the items' bounding box, in the items' unit
proc clock_top::extent {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Split items {id x y ...} into groups of at most cap items whose bounding
# box half perimeter is at most reach, by halving along the longer side.
# The split point follows the group count, so the groups come out even.
proc clock_top::bisect {items cap reach} {
  set n [llength $items]
  if {$n == 0} {
    return {}
  }
  if {$n == 1 || ($n <= $cap && [extent $items] <= $reach)} {
    return [list $items]
  }
  set count [expr {max(2, ($n + $cap - 1) / $cap)}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set index 1
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set index 1
  } else {
    set index 2
  }
  set sorted [lsort -real -index $index $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double($n) * $first / $count))}]
  set cut [expr {min(max($cut, 1), $n - 1)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $cap $reach] \
    [bisect [lrange $sorted $cut end] $cap $reach]]
}

proc clock_top::new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    stage_fail "cannot create net $name"
  }
  $net setSigType CLOCK
  return $net
}

# A cell of master at (x, y) in um, its input on in_net and its output on a
# new net, which it returns
proc clock_top::driver {master_name name in_net x y {in_pin A} {out_pin X}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stage_fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    stage_fail "cannot create instance $name"
  }
  set out [new_net ${name}_clk]
  [$inst findITerm $in_pin] connect $in_net
  [$inst findITerm $out_pin] connect $out
  place $inst $x $y
  return $out
}

# The point itself, or the nearest point just outside the macro it falls in
proc clock_top::off_macros {point} {
  variable macro_boxes
  lassign $point x y
  foreach box $macro_boxes {
    set bx0 [um [$box xMin]]
    set bx1 [um [$box xMax]]
    set by0 [um [$box yMin]]
    set by1 [um [$box yMax]]
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set moves [list [list [expr {$x - $bx0}] [expr {$bx0 - 5}] $y] [list [expr {$bx1 - $x}] [expr {$bx1 + 5}] $y] \
        [list [expr {$y - $by0}] $x [expr {$by0 - 5}]] [list [expr {$by1 - $y}] $x [expr {$by1 + 5}]]]
      return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
    }
  }
  return $point
}

# A tap stands outside the bank columns. A column is the box of the banks
# that share one x range, the channels between them included. In run P25 the
# taps at the centres of regions that straddle a column stood in the
# channels, and their arms to branch drivers beside the column left the
# channel through its mouth, where the global router found no room and
# detoured around the column (2,332 um of route for 776 um between the
# pins, 0.364 pF on a clkbuf_16). A point inside a column moves to the side
# that holds more of the items it serves, 10 um beyond the column's edge,
# unless most of the items stand inside the column.
proc clock_top::columns {} {
  variable macro_boxes
  set spans {}
  foreach box $macro_boxes {
    set key [list [um [$box xMin]] [um [$box xMax]]]
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] y0 y1
      dict set spans $key [list [expr {min($y0, [um [$box yMin]])}] [expr {max($y1, [um [$box yMax]])}]]
    } else {
      dict set spans $key [list [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set result {}
  dict for {key span} $spans {
    lappend result [concat $key $span]
  }
  return $result
}
proc clock_top::off_columns {point items} {
  lassign $point x y
  foreach column [columns] {
    lassign $column cx0 cx1 cy0 cy1
    if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
      set west 0
      set east 0
      foreach item $items {
        if {[lindex $item 1] <= $cx0} {
          incr west
        } elseif {[lindex $item 1] >= $cx1} {
          incr east
        }
      }
      if {2 * ($west + $east) < [llength $items]} {
        # most of them stand inside the column, in the channels
        break
      }
      if {$west == $east} {
        # the side facing the core's centre
        set core [[ord::get_db_block] getCoreArea]
        set middle [um [expr {([$core xMin] + [$core xMax]) / 2}]]
        set west [expr {$cx0 > $middle}]
        set east [expr {!$west}]
      }
      return [list [expr {$west > $east ? $cx0 - 10.0 : $cx1 + 10.0}] $y]
    }
  }
  return [off_macros $point]
}

proc clock_top::place {inst x y} {
  lassign [off_macros [list $x $y]] x y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set px [expr {min(max([dbu $x] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set py [expr {min(max([dbu $y] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

# Points along the L path from a to b at the given distances from a, x
# first unless y_first
proc clock_top::along {a b distances {y_first 0}} {
  lassign $a x0 y0
  lassign $b x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set points {}
  foreach d $distances {
    if {!$y_first} {
      if {$d <= abs($dx)} {
        lappend points [list [expr {$x0 + ($dx < 0 ? -$d : $d)}] $y0]
      } else {
        lappend points [list $x1 [expr {$y0 + ($dy < 0 ? -1 : 1) * ($d - abs($dx))}]]
      }
    } else {
      if {$d <= abs($dy)} {
        lappend points [list $x0 [expr {$y0 + ($dy < 0 ? -$d : $d)}]]
      } else {
        lappend points [list [expr {$x0 + ($dx < 0 ? -1 : 1) * ($d - abs($dy))}] $y1]
      }
    }
  }
  return $points
}

# Whether the L path from a to b (x first unless y_first) crosses a macro
proc clock_top::crosses_macro {a b y_first} {
  variable macro_boxes
  lassign $a x0 y0
  lassign $b x1 y1
  if {$y_first} {
    set legs [list [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]]
  } else {
    set legs [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]]
  }
  foreach box $macro_boxes {
    set bx0 [um [$box xMin]]
    set bx1 [um [$box xMax]]
    set by0 [um [$box yMin]]
    set by1 [um [$box yMax]]
    foreach leg $legs {
      lassign $leg lx0 ly0 lx1 ly1
      if {max($lx0, $lx1) > $bx0 && min($lx0, $lx1) < $bx1 && max($ly0, $ly1) > $by0 && min($ly0, $ly1) < $by1} {
        return 1
      }
    }
  }
  return 0
}

proc clock_top::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Capacitance per um of the clock rule wire: horizontal legs on met5,
# vertical ones on met4 (typical corner, where the slew limit applies)
proc clock_top::wire_cap {horizontal} {
  return [expr {$horizontal ? $::env(CTS_WIRE_CAP_H) : $::env(CTS_WIRE_CAP_V)}]
}

# Repeater points along the L path from a to b, x first. The start cell
# carries start_load pF, each repeater buffer_load pF, and the path ends on
# end_cap pF of inputs; each segment gets a share of the wire's capacitance
# in proportion to what its driver can carry. At least minimum repeaters.
proc clock_top::repeater_points {a b start_load end_cap {minimum 0}} {
  lassign $a x0 y0
  lassign $b x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set total_cap [expr {$dx * [wire_cap 1] + $dy * [wire_cap 0]}]
  # x first, unless that leg crosses a bank and the other does not
  set y_first [expr {[crosses_macro $a $b 0] && ![crosses_macro $a $b 1]}]
  set input [pin_cap $::env(CTS_TRUNK_CELL) A]
  set buffer_load $::env(CTS_BUFFER_LOAD)
  for {set count $minimum} {$count < 64} {incr count} {
    if {$count == 0} {
      set allowed [list [expr {$start_load - $end_cap}]]
    } else {
      set allowed [list [expr {$start_load - $input}]]
      for {set i 1} {$i < $count} {incr i} {
        lappend allowed [expr {$buffer_load - $input}]
      }
      lappend allowed [expr {$buffer_load - $end_cap}]
    }
    if {[lsearch -exact [lmap c $allowed {expr {$c > 0}}] 0] >= 0} {
      if {$count > 0} {
        stage_fail [format "a clock wire segment has no room for wire: loads over the limit (%s)" $allowed]
      }
      continue
    }
    set capacity [tcl::mathop::+ {*}$allowed]
    if {$capacity >= $total_cap} {
      break
    }
  }
  # cumulative capacitance back to distance along the path
  if {$y_first} {
    set first_length $dy
    set first_cap [wire_cap 0]
    set second_cap [wire_cap 1]
  } else {
    set first_length $dx
    set first_cap [wire_cap 1]
    set second_cap [wire_cap 0]
  }
  set distances {}
  set at 0.0
  foreach c [lrange $allowed 0 end-1] {
    set at [expr {$at + $c * $total_cap / $capacity}]
    if {$at <= $first_length * $first_cap} {
      lappend distances [expr {$at / $first_cap}]
    } else {
      lappend distances [expr {$first_length + ($at - $first_length * $first_cap) / $second_cap}]
    }
  }
  return [along $a $b $distances $y_first]
}

# Wire of a net from a driver amid its loads: the bounding box's half
# perimeter, or the usual Steiner length of n pins spread over a square
# (0.7 sqrt(n A)) where that is longer
proc clock_top::wire_estimate {items} {
  set n [llength $items]
  return [expr {[extent $items] * max(1.0, 0.35 * sqrt($n))}]
}

# Split items {id x y input cap} into groups of at most cap items whose
# input capacitance and estimated wire stay within load pF, by halving along
# the longer side
proc clock_top::bisect_load {items cap load wire_cap} {
  set n [llength $items]
  if {$n == 0} {
    return {}
  }
  set inputs [tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 4}]]
  if {$n == 1 || ($n <= $cap && $inputs + [wire_estimate $items] * $wire_cap <= $load)} {
    return [list $items]
  }
  # groups needed by count, and by load with the wire of a group taken as
  # a square share of this group's area
  set count [expr {max(2, ($n + $cap - 1) / $cap)}]
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  for {} {$count < $n} {incr count} {
    set side [expr {sqrt($width * $height / $count) + ($width + $height) / (2.0 * $count)}]
    set share [expr {double($n) / $count}]
    if {$inputs / $count + $side * max(1.0, 0.35 * sqrt($share)) * $wire_cap <= $load} {
      break
    }
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set cut [expr {int(round(double($n) * ($count / 2) / $count))}]
  set cut [expr {min(max($cut, 1), $n - 1)}]
  return [concat [bisect_load [lrange $sorted 0 [expr {$cut - 1}]] $cap $load $wire_cap] \
    [bisect_load [lrange $sorted $cut end] $cap $load $wire_cap]]
}
