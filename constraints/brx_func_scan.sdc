# brx functional mode: constraints on the cells that scan stitching adds.
# Read after brx_func.sdc, on every database from the scan stage on.
# Scan hops to and from the ring
# The flops' scan inputs keep their setup and hold checks in this mode,
# although scan_en holds every flop on its data input. Where a chain passes
# between the ring branch and a clk_core branch, the lockup latch launches on
# one clock and the next flop captures on the other. That hop carries nothing
# in this mode and is retimed by one clock in the shift mode, so it is bounded
# like the ring crossings, by one clk_core period, with no hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_cells scan_ring_lockup_*]
set_false_path -hold -from [get_cells scan_ring_lockup_*]
