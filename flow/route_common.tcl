# Procedures shared by the routing stages after detailed routing
# (flow/route_finish.tcl and flow/eco.tcl)

# Detailed route of a routed database. A reroute can stop on a pin without
# access point (DRT-1231) on a net that was not touched: the wires of every
# net on the instances that the message names are removed, those nets get
# new guides, and the route runs again, up to ROUTE_ACCESS_RETRIES times.
# The violations left are counted from the router's report.
proc route_again {label} {
  set block [ord::get_db_block]
  set report $::env(BUILD)/route/drc_$label.rpt
  for {set attempt 0} {$attempt <= $::env(ROUTE_ACCESS_RETRIES)} {incr attempt} {
    file delete -force $report
    # The router's messages are kept, since the error itself carries only
    # its number and the pin is named in the message before it
    set ::route_log ""
    if {![catch {tee -variable ::route_log [list detailed_route \
        -output_drc $report \
        -drc_report_iter_step 4 \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1]} message]} {
      if {![file exists $report]} {
        stage_fail "detailed route ($label) wrote no violation report"
      }
      set channel [open $report]
      set count [regexp -all -line {^\s*violation type:} [read $channel]]
      close $channel
      puts "ROUTE-DRC $label: $count violations"
      return $count
    }
    set errors [lsearch -all -inline -regexp [split $::route_log \n] {^\[ERROR }]
    puts "ROUTE-RETRY $label attempt $attempt: $message: [join $errors {; }]"
    set pins {}
    foreach line $errors {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      stage_fail "detailed route ($label): $message"
    }
    global_route -start_incremental
    set destroyed 0
    foreach pin $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        stage_fail "detailed route ($label): no instance $name of pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    }
    if {$destroyed == 0} {
      stage_fail "detailed route ($label): no routed net on [join $pins {, }]"
    }
    puts "ROUTE-RETRY $label: wires of $destroyed nets removed"
    global_route -end_incremental
  }
  stage_fail "detailed route ($label) still stopped after $::env(ROUTE_ACCESS_RETRIES) retries"
}

proc antenna_count {label} {
  set violations [check_antennas -report_file $::env(BUILD)/route/antenna_$label.rpt]
  if {![string is integer -strict $violations]} {
    stage_fail "check_antennas gave no count ($violations)"
  }
  puts "ROUTE-ANTENNA $label: $violations nets"
  return $violations
}

# Rounds of antenna repair on a routed database: diodes on the nets that
# break the rules (the repair's global reroute of those nets gives the
# detailed router its guides), then a detailed route. The repair's own
# legalizer ignores the tie cells' padding (DPL-0011 in the first trial on
# run P8's route), so the new diodes are legalized again with every routed
# cell held, and the nets of moved diodes get new guides. Returns the count
# left after the last round.
proc antenna_rounds {label rounds margin} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    if {[antenna_count ${label}_$round] == 0} {
      return 0
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin $margin
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    if {[catch {check_placement -verbose} message]} {
      stage_fail "check_placement after antenna round $label $round: $message"
    }
    global_connect
    route_again antenna_${label}_$round
  }
  return [antenna_count ${label}_final]
}
