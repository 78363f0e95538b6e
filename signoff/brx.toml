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

# The bank SRAM: the kit's views and behavioural model, with the flow's
# run-time copy of its LEF, whose input pins have a gate area (0.06 um2) so
# that the antenna check judges the nets into them (flow/kit_lef.py)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/brx/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The kit's technology LEF, and the flow's run-time copy of the cell LEF, in
# which the diode cell's pin has no gate area: its drawing has none, and the
# kit's value (0.4347 um2) let the antenna check count each diode as a gate
# of the net it protects (flow/kit_lef.py)
[platform]
lef = ["$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
       "build/brx/kit/sky130_fd_sc_hd.lef"]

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

# The kit's SRAM Liberty caps the address and write-mask inputs' slew at
# 0.04 ns, which no driver in the kit meets at any corner (run P12's
# sign-off read 0.23 to 1.5 ns on them). The flow's run-time view drops that
# cap, and these pins are held to the SDC's 1.5 ns, as every other pin is.
[[timing.macro_pin]]
name = ["u_cube.g_bank*.u_bank.u_sram.u_macro/addr0*", "u_cube.g_bank*.u_bank.u_sram.u_macro/addr1*",
        "u_cube.g_bank*.u_bank.u_sram.u_macro/wmask0*"]
reason = "the kit's SRAM view caps input slew at 0.04 ns on the address and write-mask pins, a limit that no cell of the kit meets"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "brx_sequencer"
text = ["default: begin"]
reason = "the state register holds one of seven codes in three bits, is cleared to IDLE and is only assigned named states, so the default arm for code 7 is never entered"

[[coverage.exclude]]
module = "brx_magnitude"
text = ["magnitude <= (|estimate[19:18])"]
reason = "a beam value is at most 2,896 in modulus and neither the dechirp nor the FFT twiddles enlarge it, so a bin is at most 32 x 2,897 and the estimate (max + min / 4) stays below 96,000, short of the 2^18 at which the 16-bit magnitude saturates"

# Lockup latches that scan stitching puts where a chain changes clock branch
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_ring_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the launching branch's clock is low"

# Crossings between the ring and the core (interface, register ring)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.held_toggle*"]
modes = ["func"]
reason = "the ring write toggle, into a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_addr*", "u_ring.held_data*"]
modes = ["func"]
reason = "held for at least four clk_ring cycles and taken only after the toggle's synchronizer shows the change"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.burst_count_gray*", "u_sequencer.early_flag*", "u_sequencer.overrun_flag*"]
modes = ["func"]
reason = "Gray-coded burst count and level flags, each bit into a two-flop synchronizer on clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously into the registers they clear, and the ring reset into the core side of the configuration through a two-flop synchronizer on clk_core; released through reset synchronizers in each domain"

[[allow]]
what = "constant_output"
names = ["rpt_data[0]", "rpt_data[1]", "rpt_data[2]", "rpt_data[3]", "rpt_data[4]", "rpt_data[5]"]
reason = "bits 5 to 0 of the report word are specified as zero (interface, report word)"
