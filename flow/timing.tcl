# Static timing of brx at the slow and fast corners, for one mode
#
#   TIMING_INPUT=build/brx/placed.odb TIMING_OUT=build/brx/timing [TIMING_MODE=func] \
#       [TIMING_CLOCK_TREE=1] [TIMING_SCAN=1] [TIMING_SPEF=routed.spef] openroad -exit -no_init flow/timing.tcl
#
# With TIMING_SPEF, the extracted parasitics of a routed database replace the
# placement estimate at both corners.
#
# With TIMING_SCAN=1 (a database with stitched chains) the mode's
# constraints on the scan cells, constraints/brx_MODE_scan.sdc, are read too
# where that file exists.
#
# Each corner runs in an openroad session of its own, because with several
# corners loaded a generated clock's latency mixes them.

set root [file normalize [file join [file dirname [info script]] ..]]
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib $pdk/sky130_sram_macros/lib/${sram_name}_TT_1p8V_25C.lib

foreach name {TIMING_INPUT TIMING_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing.tcl: set $name"
    }
}
set input [file normalize $::env(TIMING_INPUT)]
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set sdc [file join $root constraints brx_$mode.sdc]
set sdc_scan [file join $root constraints brx_${mode}_scan.sdc]
if {!([info exists ::env(TIMING_SCAN)] && $::env(TIMING_SCAN)) || ![file exists $sdc_scan]} {
    set sdc_scan ""
}
set out_root [file normalize [file join $::env(TIMING_OUT) $mode]]

# Corners
set corners {
    slow {cell_lib sky130_fd_sc_hd__ss_100C_1v60.lib rc_scale 1.11}
    fast {cell_lib sky130_fd_sc_hd__ff_n40C_1v95.lib rc_scale 0.89}
}

# Parent session: one child a corner, then a summary of both
if {![info exists ::env(TIMING_CORNER)]} {
    foreach file [list $input $sdc] {
        if {![file exists $file]} { error "timing.tcl: $file is missing" }
    }
    set failed {}
    foreach corner [dict keys $corners] {
        set corner_dir [file join $out_root $corner]
        file delete -force $corner_dir
        file mkdir $corner_dir
        set log [file join $corner_dir openroad.log]
        set ::env(TIMING_CORNER) $corner
        set status [catch {exec openroad -exit -no_init -threads 4 [info script] >& $log} message]
        unset ::env(TIMING_CORNER)

        # A name in the SDC that matches nothing is an error, as is a missing report
        set handle [open $log]
        set text [read $handle]
        close $handle
        set unmatched [regexp -all -inline -line {^.*(?:not found|matched nothing|no objects matched).*$} $text]
        if {$status} { lappend failed "$corner: openroad failed, see $log" }
        foreach line $unmatched { lappend failed "$corner: $line" }
        foreach report {summary.txt check_setup.txt setup_paths.txt hold_paths.txt} {
            if {![file exists [file join $corner_dir $report]]} {
                lappend failed "$corner: no $report"
            }
        }

        # Any unconstrained endpoint or other check_setup warning fails too
        set check_file [file join $corner_dir check_setup.txt]
        if {[file exists $check_file]} {
            set handle [open $check_file]
            foreach line [regexp -all -inline -line {^Warning.*$} [read $handle]] {
                lappend failed "$corner: check_setup: $line"
            }
            close $handle
        }
    }

    set handle [open [file join $out_root summary.txt] w]
    foreach corner [dict keys $corners] {
        set summary [file join $out_root $corner summary.txt]
        if {[file exists $summary]} {
            set corner_handle [open $summary]
            puts -nonewline $handle [read $corner_handle]
            close $corner_handle
        }
    }
    foreach line $failed { puts $handle "ERROR $line" }
    close $handle
    set handle [open [file join $out_root summary.txt]]
    puts -nonewline [read $handle]
    close $handle
    exit [expr {[llength $failed] ? 1 : 0}]
}

# Corner session
set corner $::env(TIMING_CORNER)
set corner_dir [file join $out_root $corner]
dict with corners $corner {}

read_liberty $pdk/sky130_fd_sc_hd/lib/$cell_lib
read_liberty $sram_lib
if {[file extension $input] eq ".odb"} {
    read_db $input
    set placed 1
} else {
    read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
    read_lef $pdk/sky130_sram_macros/lef/$sram_name.lef
    read_verilog $input
    link_design brx
    set placed 0
}

# Constraints
if {[info exists ::env(TIMING_CLOCK_TREE)] && $::env(TIMING_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$sdc_scan ne ""} {
    read_sdc $sdc_scan
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Wire estimate
# Nominal sky130hd layer figures, scaled by the corner's RC spread.
foreach {layer resistance capacitance} {
    li1  7.176e-2   1.499e-4
    met1 1.20565e-3 1.72375e-4
    met2 1.22132e-3 1.36233e-4
    met3 1.66281e-4 2.14962e-4
    met4 1.68093e-4 1.48128e-4
    met5 1.83558e-5 1.54087e-4
} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $rc_scale}] \
        -capacitance [expr {$capacitance * $rc_scale}]
}
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    # Extracted parasitics of a routed database, one file for both corners
    if {![file exists $::env(TIMING_SPEF)]} { error "timing.tcl: $::env(TIMING_SPEF) is missing" }
    read_spef $::env(TIMING_SPEF)
} elseif {$placed} {
    estimate_parasitics -placement
} else {
    # An unplaced netlist has its reset and enable trees still unbuffered, so
    # buffer them by gain first. Figures then carry no wire delay at all.
    repair_design -buffer_gain 4
}

# Constraint checks
set handle [open [file join $corner_dir check_setup.txt] w]
puts $handle "check_setup -verbose, mode $mode, corner $corner"
close $handle
sta::redirect_file_append_begin [file join $corner_dir check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end

# Paths
sta::redirect_file_begin [file join $corner_dir setup_paths.txt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
sta::redirect_file_begin [file join $corner_dir hold_paths.txt]
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
sta::redirect_file_end
sta::redirect_file_begin [file join $corner_dir electrical.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Slack per clock
proc clock_slack {clock side} {
    set paths [find_timing_paths -to [get_clocks $clock] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
    set worst ""
    set total 0.0
    set count 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    return [list $worst $total $count [llength $paths]]
}

set lines {}
lappend lines "mode $mode corner $corner input $input placed $placed"
set clock_names {}
foreach clock [all_clocks] { lappend clock_names [get_name $clock] }
foreach clock [lsort $clock_names] {
    lassign [clock_slack $clock max] setup_worst setup_total setup_failing endpoints
    lassign [clock_slack $clock min] hold_worst hold_total hold_failing
    if {$setup_worst eq ""} {
        lappend lines [format "%-10s no endpoints" $clock]
        continue
    }
    lappend lines [format "%-10s endpoints %6d  setup WNS %8.3f TNS %10.3f failing %5d  hold WNS %8.3f TNS %8.3f failing %5d" \
        $clock $endpoints $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
}

# Endpoints that no check reaches, as check_setup counted them
set handle [open [file join $corner_dir check_setup.txt]]
set checks [read $handle]
close $handle
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $checks -> count
lappend lines "unconstrained endpoints $count"
lappend lines "check_setup warnings [regexp -all -line {^Warning} $checks]"
lappend lines "worst setup [sta::format_time [sta::worst_slack_cmd max] 3] hold [sta::format_time [sta::worst_slack_cmd min] 3]"

set handle [open [file join $corner_dir summary.txt] w]
puts $handle [join $lines \n]
close $handle
