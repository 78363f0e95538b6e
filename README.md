# Comacchio-BRX

Comacchio-BRX (top module `brx`) is the array-beamformed burst ranging
receiver of the LEO positioning chip. It captures bursts of 1,024 samples
from an eight-element antenna array, correlates every element against a
ranging-code replica at `LANES` half-chip delays, forms eight beams with an
8-point FFT, and stores the beam-delay-segment cube in eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks. Two Doppler engines dechirp and
transform every delay series, and a two-pass peak search sends the eight
strongest beam-delay-Doppler peaks out on a 48-bit valid/ready port. A
byte-wide register ring on its own clock sets the beam rates, thresholds,
code seed and window start. The block is one flat level in sky130hd at
75 MHz (ss, 1.60 V, 100 C), with `LANES` = 10.

The design is **not signed off**. The flow runs from synthesis through
scan stitching, the clock trees, global and detailed routing; detailed
routing ends without violations. The antenna round after detailed routing,
the repair on the routed database, GDS and a full sign-off run have not yet
completed, so `make signoff` has not run end to end.

![Placed layout](doc/img/brx_place.png)

*Placed database, run P8 (written by `flow/place.tcl`): banks 0 to 3 in the
west column at x = 320 um, 4 to 7 in the east one, the 1,118 um corridor
between them holding the Doppler engines and the peak search, the PLL
keep-out at the south-west corner. No routed picture exists yet.*

## Targets and results

Figures from the clock tree on are read by `flow/timing.tcl` and
`make clock-report` with propagated clocks and placement parasitics, one
corner a session; no extracted figure exists yet. Run P8 is the main run of
the frozen RTL (tree stage at commit 4ce7476, route at ecd2427); run P9 is
the same flow from a clean checkout of commit 5cb5782 (records in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | bench, 1430643 |
| Cells | about 39,000 (ceiling 78,000) | 55,638 in the frozen netlist at `LANES` = 10 | P8, 8a78cee |
| Setup, placed, ss 1.60 V 100 C | met | clk_core +0.306, clk_mem +4.988, clk_smp +6.900, clk_ring +9.257 ns | P8, P9 (equal) |
| Hold, placed, ff -40 C 1.95 V | met | +0.117 ns | P8, P9 |
| func setup after the clock tree, ss | met | **-0.287 ns** (TNS -1.507 ns, 10 endpoints) | P8, 4ce7476 |
| func hold after the clock tree, ff / ss | met | +0.113 / +0.416 ns (P9, repaired at the fast corner alone: +0.100 ns) | P8, P9 |
| shift setup / hold after the clock tree | met | +10.351 / +0.294 ns (ss), +10.693 / +0.082 ns (ff) | P8, 4ce7476 |
| Insertion delay, slow corner | clk_core 3.5 ns, through a divider 4.0 ns | **6.817 ns**, **6.792 ns** (clk_mem), **6.741 ns** (clk_smp) | P8, 4ce7476 |
| Insertion delay, fast corner | as above | 2.720, 2.620, 2.562 ns | P8, 4ce7476 |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_core **0.918** / 0.393, clk_mem **0.970** / 0.379, clk_smp 0.008 / 0.004, clk_ring 0.296 / 0.209 ns | P8, 4ce7476 (report of 790ce23) |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | clk_core to clk_mem -0.830 to 0.541 ns (363 pairs over the aim), clk_mem to clk_core **-0.526 to 0.658 ns**, clk_smp crossings within 0.22 ns | P8, 4ce7476 |
| Ratio-path skew, fast corner | at most 0.6 ns | every crossing within 0.37 ns | P8, 4ce7476 |
| Outline | about 1.3:1, 45% starting utilization | core 2,984.5 x 2,295.7 um (1.30:1), die 3,024.7 x 2,337.4 um (7.07 mm2), 45% | P8, 8a78cee |
| PLL keep-out | 250 um square, nothing below met5 | checked on the placed and stitched databases; not yet on a routed one | P8 |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,549 and 1,550 flops; shift simulation passes | P6, 48d4841 |
| Four-state reset simulation | no control output unknown after reset | passes on the stitched netlist | P6, 48d4841 |
| Global routing, met1 to met5 | no overflow | 0 after 24 overflow iterations (P8), 0 (P9) | P8, ecd2427; P9 |
| Detailed routing | no violation | 0 after 20 iterations (86 minutes on eight threads; P9: 0 as well) | P8, P9 |
| Antennas | none | **294** nets after detailed routing (P9: 291); the repair round stopped | P8, P9 |
| Static IR drop | at most 3% per rail | not measured (no final database) | |
| Power | each SRAM at 5 mW | not measured | |

Sign-off checks ran last on run P6's tree database (see `runs/`); none has
run on a routed database. The crossings check failed there on the burst
strobe's input flop, which the RTL fix at 8a78cee addresses; it has not
been run again since.

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), with the reference model
  (`model/`) and its generated cases (`tests/cases/`).
- The full RTL in `rtl/` and the self-checking testbench in `tb/`: all
  twelve runs pass, with 100% line and branch coverage (two exclusions, each
  with its reason, in `signoff/brx.toml`).
- **RTL freeze at commit 8a78cee** (`doc/plan.rst`, section *RTL freeze*).
  Its last change clears the burst strobe's input flop from the synchronized
  reset, so a strobe is accepted from the third rising clk_core edge after
  `rst_core_n` rises. The outline is derived from the frozen netlist.
- Constraints for the `func` and `shift` modes, and the flow through
  synthesis, floorplan, power grid, placement, scan stitching, clock trees,
  global and detailed routing.
- Routing congestion: with the corridor widened from 600 to 1,118 um, the
  Doppler engines no longer spill west of the west column, and global
  routing reaches no overflow (run P8a; P6 had 15,239).
- Shift-mode hold at adc_clk (P6: -2.151 ns) is met by delay cells ahead of
  the port.
- Scan: eight chains with lockup latches, checked by the shift simulation
  (`scripts/scan_shift_sim.py`) and traced by the floorplan check.
- Four-state reset simulation (`scripts/four_state_sim.py`).

Open:
- Antennas after detailed routing (294 nets): the repair round that follows
  stopped on a pin without access point (DRT-1231) in runs P8 and P9, and
  did so again without legalizing the diodes (P8, by hand), so the route
  stage does not yet complete. Removing the wires of the nets named and
  routing again is the next step, not yet written. Hence no
  repair on the routed database (`flow/eco.tcl`, written, not yet run), no
  GDS, hand-off views, routed picture, DRC, LVS, IR drop, power or full
  sign-off run, and `make signoff` has not run end to end.
- Insertion delay is about twice the targets at the slow corner (6.8 ns for
  3.5 and 4.0 ns), slow-corner skew within clk_core and clk_mem is
  0.92 and 0.97 ns, and clk_mem to clk_core ratio paths reach 0.658 ns. Two
  attempts so far: the stock tree with balancing (P6, 7.51 ns) and the
  restructured trees with repeaters into the moved tree drivers (P8,
  6.82 ns). What limits it at the slow corner: about 1.8 ns of buffered wire
  from the clock pin beside the PLL corner to the middle of the corridor,
  and about 3.4 ns through the Doppler gate and its six-level tree of
  6,100 flops.
- Setup after the clock tree misses by 0.287 ns (10 endpoints); at
  global-route parasitics one scan hop misses by 0.40 ns in the functional
  mode: a lockup latch drives a 1.5 mm wire to bank 0's address register,
  which leaves it half a clk_core cycle. Scan stitching puts the latch at
  the launching end; at the capturing end the long wire would get a whole
  cycle.
- The mutant check catches 25 of 30 against 26 needed; the five survivors
  change nothing visible at the ports (see `signoff/pending`). Not run again
  since the RTL fix.
- The cell count is 43% over the plan's 39,000 with `LANES` at its minimum
  of 10, because the Doppler engines and the peak search are larger than
  planned (`doc/plan.rst`, section *Cell budget*).
- `make ci` took 47 minutes on a clean checkout (commit 8dc8c06), over its
  20-minute aim, because the timing-driven global placement takes over half
  an hour.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/brx.toml --only lock,design,bench,mutants`, the
flow through placement and scan stitching (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the scan shift and four-state simulations on the
stitched netlist with their self-tests, `signoff run signoff/brx.toml
--early` on the stitched database, and the floorplan check with its
self-test. Single stages are `make synth`, `floorplan`, `place`, `scan`,
`cts`, `route`, `eco` (repair on the routed database, one corner a
session), `gds` and `handoff`; each stage reruns only when the
content of its inputs or settings changes. `make clock-report` writes the
insertion delay, skew and ratio-path skew report at both corners.
`make signoff` rebuilds the level to GDS, runs `signoff run
signoff/brx.toml` and then the project's own checks on the final database.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_macros` in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift and four-state netlist benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected reports |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, grid, placement, scan, clock tree, routing, GDS and hand-off scripts |
| `scripts/` | floorplan and chain check, clock report, scan shift and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table |
| `runs/` | run table and run records |
