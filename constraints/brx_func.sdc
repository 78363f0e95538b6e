# brx functional mode

# Core clock
create_clock -name clk_core -period 13.333 [get_ports clk_core]

# Memory clock on the outputs of the bank and beamspace clock gates
# The gates pass the clk_core pulse in every other cycle, so clk_mem follows
# clk_core edges 1, 2 and 5: high for 6.667 ns and low for 20 ns. The gate
# cell has no arc from its enable to its output, so the timer traces each
# branch's latency through the clock pin alone, and no combinational clock
# is needed ahead of it as behind a plain gate.
create_generated_clock -name clk_mem -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins {u_clocks.g_bank_gate*.u_gate.u_cell*/GCLK u_clocks.u_beamspace_gate.u_cell*/GCLK}]

# Sample clock at the clock mux after the divider flops
# It sits on the mux rather than on the clk_smp flop, because the tree
# builder crashes on a clock created at a flop's own output, and so that the
# flop's clock-to-output counts into its latency.
create_generated_clock -name clk_smp -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_clocks.u_smp_mux.u_cell/X]

# Forwarded converter clock
create_generated_clock -name adc_clk -source [get_pins u_clocks.u_smp_mux.u_cell/X] \
    -master_clock clk_smp -divide_by 1 [get_ports adc_clk]

# Ring clock, asynchronous to the others
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

source /opt/signoff/sdc.tcl

# Uncertainty
set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -setup 0.800 [get_clocks clk_mem]
set_clock_uncertainty -setup 1.600 [get_clocks {clk_smp adc_clk}]
set_clock_uncertainty -setup 3.000 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Mode
# The functional mode holds scan_mode low, which selects the mission clocks
# in every clock mux and lets the resets through.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low so that the flops' scan inputs, whose chains run
# across all clock domains, are timed only in the shift mode.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside the shift mode.
set_case_analysis 0 [get_ports clk_scan]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The banks have only a typical view, so their delays carry 10% on top of the 5%.
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Electrical
# The banks' Liberty limits their address and mask inputs to 40 ps, which no
# driver gives at the slow corner. Those pins are held to this design limit
# instead, the same 1.5 ns as the kit's cells.
set_max_transition 1.5 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# West: converter data
# The budget counts from the mean clk_smp arrival at the capture registers,
# not from the adc_clk pin. The converter launches on adc_clk, which leaves
# the same mux as the clk_smp tree, and the window of 4 ns to 24 ns in a
# 53.3 ns period leaves far more than the tree's spread on either side.
set smp_outside [at_mean_arrival clk_smp]
set_input_delay {*}$smp_outside -max 24.0 [get_ports adc_data*]
set_input_delay {*}$smp_outside -min 4.0 [get_ports adc_data*]

# North: burst strobe and peak report
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 5.3 [get_ports {burst_start rpt_ready}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {burst_start rpt_ready}]
set_output_delay {*}$core_outside -max 6.0 [get_ports {rpt_data* rpt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_data* rpt_valid}]

# West: forwarded converter clock
# adc_clk is also timed as data against its own master, which only bounds
# its insertion delay below one clk_smp period. Its offset from the capture
# registers is not checked here.
set_output_delay {*}$smp_outside -max 0.0 [get_ports adc_clk]
set_output_delay {*}$smp_outside -min 0.0 [get_ports adc_clk]

# East: register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 40.0 [get_ports {ring_data_in* ring_frame_in}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_data_in* ring_frame_in}]
set_output_delay {*}$ring_outside -max 40.0 [get_ports {ring_data_out* ring_frame_out}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_data_out* ring_frame_out}]

# East: scan ports, idle in this mode
# scan_in and scan_out keep the shift budget against clk_core, so that they
# stay constrained once the chains are stitched.
set_input_delay {*}$core_outside -max 8.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Asynchronous resets
# Both resets are asserted asynchronously and released through synchronizers,
# so only the assertion crosses untimed. The ring reset reaches the core side
# of the configuration only at the data input of its clk_core synchronizer,
# where the assertion is synchronized too. The crossing is bounded to one
# clk_core period to keep the arrival spread across the reset synchronizers
# below one cycle, and it has no hold check because the synchronizers retime
# it. The input delays only give the ports a launch clock for the bound.
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside 0.0 [get_ports rst_ring_n]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Ring to core: configuration toggle
# The toggle enters a two-flop synchronizer. The bound of one clk_core period
# keeps its delay comparable to the held word that it qualifies.
set_max_delay 13.333 -ignore_clock_latency \
    -from [get_cells u_ring.held_toggle*] -to [get_cells u_config.u_toggle_sync.stage1*]
set_false_path -hold \
    -from [get_cells u_ring.held_toggle*] -to [get_cells u_config.u_toggle_sync.stage1*]

# Ring to core: held address and data
# The word is stable for at least four clk_ring cycles and is taken two to
# three clk_core cycles after the toggle's first stage sees the change, so one
# clk_core period of delay leaves every bit settled before it is used.
set_max_delay 13.333 -ignore_clock_latency \
    -from [get_cells {u_ring.held_addr* u_ring.held_data*}] -to [get_clocks clk_core]
set_false_path -hold \
    -from [get_cells {u_ring.held_addr* u_ring.held_data*}] -to [get_clocks clk_core]

# Core to ring: status
# The burst count is Gray coded and the flags are levels, each into a two-flop
# synchronizer. The bound of one clk_core period keeps the skew between Gray
# bits below one count interval.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_cells {u_ring.g_count_sync*.u_sync.stage1* u_ring.u_early_sync.stage1* u_ring.u_overrun_sync.stage1*}]
set_false_path -hold -from [get_clocks clk_core] \
    -to [get_cells {u_ring.g_count_sync*.u_sync.stage1* u_ring.u_early_sync.stage1* u_ring.u_overrun_sync.stage1*}]
