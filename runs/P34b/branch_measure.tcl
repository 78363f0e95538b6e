# Probe: per-branch measurement of the routed clock balance on one database
source flow/common.tcl
source flow/corners.tcl
source flow/route_common.tcl
source flow/scan_clock.tcl
source flow/clock_balance.tcl
open_session slow func $::env(PROBE_DB)
read_spef $::env(PROBE_SPEF)
delete_generated_clock [get_clocks clk_mem]
set_propagated_clock [all_clocks]
set latencies [clock_balance::latencies]
set measured [clock_balance::measure_branches [clock_balance::branches] $latencies]
set out [open $::env(PROBE_OUT) w]
dict for {name entry} $measured {
  lassign $entry min max mean count delay cells
  puts $out [format "%s %.3f %.3f %d %.3f %s" $name $min $max $count $delay [join $cells +]]
}
close $out
