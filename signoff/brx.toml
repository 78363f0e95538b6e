# Sign-off configuration of the brx block (flat, one level)
include = "signoff/brx.limits.toml"
design = "design.json"

[files]
synth = "build/brx/synth.v"
odb = "build/brx/final.odb"
gds = "build/brx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc", "constraints/brx_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

# The bank SRAM: kit views, with the kit's behavioural model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# The kit's SRAM model drives its read data a delay after the falling edge
# and marks it unknown a delay after the rising edge; without those delays
# the read register would sample the unknown value.
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the behavioural SRAM model needs its delays, which the mutant build would drop"

# Shift mode: every port is on the scan budget of the specification (8 ns in
# and out against clk_scan)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Functional mode: the scan ports are idle, and the SDC keeps them on the
# scan budget against clk_core, so that the chains' first and last hops stay
# timed in this mode too
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 8.0]

# Coverage points that no input reaches
[[coverage.exclude]]
module = "brx_sequencer"
text = ["default: begin"]
reason = "the state register holds one of seven codes in three bits, is cleared to IDLE and is only assigned named states, so the default arm for code 7 is never entered"

[[coverage.exclude]]
module = "brx_magnitude"
text = ["magnitude <= (|estimate[19:18])"]
reason = "a beam value is at most 2,896 in modulus and neither the dechirp nor the FFT twiddles enlarge it, so a bin is at most 32 x 2,897 and the estimate (max + min / 4) stays below 96,000, short of the 2^18 at which the 16-bit magnitude saturates"
