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

The design is **not signed off**. The flow now runs from synthesis to GDS:
scan stitching, the clock trees, global and detailed routing, the antenna
rounds after routing, the repair on the routed database, and the final
views. The first full sign-off run on a routed database (run P11, on run
P9's route) ended **SIGNOFF FAIL**: antenna (2 nets), electrical (slew and
capacitance), slack (functional setup -0.229 ns, shift hold at `scan_in[1]`),
clock slew (513 ps at tt against 150 ps), one met5 spacing marker (DRC and
the router check) and the missing figure record fail;
LVS, IR drop, power, crossings, equivalence and the benches pass. See
*Targets and results* and *Status*. `make signoff` from a clean checkout
(run P10) had reached the stage named in *Status* when these figures were
written.

![Routed layout](doc/img/brx_route.png)

*Routed database of run P11 (written by `flow/picture.tcl`, supply nets and
filler cells hidden): banks 0 to 3 in the west column, 4 to 7 in the east
one, the Doppler engines and the peak search in the 1,118 um corridor, the
PLL keep-out at the south-west corner. The placed picture of run P8 is
`doc/img/brx_place.png`.*

## Targets and results

Sign-off figures are those of `signoff run signoff/brx.toml` (extracted
parasitics, corners ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C,
one corner a session). Tree-stage figures are read by `flow/timing.tcl` and
`make clock-report` with propagated clocks and placement parasitics. Run
P11 is run P9's route (clean checkout of commit 5cb5782) through the
antenna stage of commit adc5890 and sign-off at commit 5d68ea3, without the
routed repair; run P8 is the main run of the frozen RTL (records in
`runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | bench, 1430643 |
| Cells | about 39,000 (ceiling 78,000) | 55,638 in the frozen netlist at `LANES` = 10 | P8, 8a78cee |
| func setup, ss | met | **-0.229 ns**, 5 endpoints, -0.623 ns in all (`u_clocks.phase[0]_reg` to `u_capture.elements[3]_reg`); clk_mem +1.575, clk_smp +8.650, clk_ring +45.679 ns | P11 sign-off |
| func setup, tt / ff | met | +2.657 / +3.442 ns | P11 sign-off |
| func hold, ss / tt / ff | met | +0.189 / +0.076 / +0.045 ns | P11 sign-off |
| shift setup, ss / tt / ff | met | +9.552 / +10.025 / +10.269 ns | P11 sign-off |
| shift hold, ss / tt / ff | met | **-0.047 / -0.115 / -0.070 ns** (`scan_in[1]` to `u_correlator.lane[7].lane.waiting_i[6]_reg/SCD`) | P11 sign-off |
| Slew and capacitance limits | met | **922** pins over the slew limit at ss (worst 6.277 ns against 1.486 ns), 403 at tt, 301 at ff; **47** over the capacitance limit at ss, 3 at tt, 1 at ff | P11 sign-off |
| Clock slew | at most 150 ps (sign-off, tt) | **512.7 ps**, 9,414 of 12,403 clock pins over | P11 sign-off |
| Insertion delay, slow corner | clk_core 3.5 ns, through a divider 4.0 ns | **6.817 ns**, **6.792 ns** (clk_mem), **6.741 ns** (clk_smp) | P8, 4ce7476 |
| Insertion delay, fast corner | as above | 2.720, 2.620, 2.562 ns | P8, 4ce7476 |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_core **0.918** / 0.393, clk_mem **0.970** / 0.379, clk_smp 0.008 / 0.004, clk_ring 0.296 / 0.209 ns | P8, 4ce7476 (report of 790ce23) |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | clk_core to clk_mem -0.830 to 0.541 ns, clk_mem to clk_core **-0.526 to 0.658 ns**, clk_smp crossings within 0.22 ns | P8, 4ce7476 |
| Ratio-path skew, fast corner | at most 0.6 ns | every crossing within 0.37 ns | P8, 4ce7476 |
| Outline | about 1.3:1, 45% starting utilization | core 2,984.5 x 2,295.7 um (1.30:1), die 3,024.7 x 2,337.4 um (7.07 mm2), 45% | P8, 8a78cee |
| Global routing, met1 to met5 | no overflow | 0 | P9, P10 |
| Detailed routing | no violation | router: 0 (P9, P10; about 90 minutes on six threads); sign-off's checker: **1** met5 spacing marker | P11 sign-off |
| Antennas | none | **2** nets after three rounds of repair (291, 11, 1) | P11 sign-off |
| Static IR drop | at most 3% per rail | VPWR 0.26% (4.72 mV), VGND 0.24% (4.40 mV), fed at the met5 strap ends on the east and west edges | P11 sign-off |
| Power | each SRAM at 5 mW | 98.14 mW on the workload (macros 56.73, clock 12.17, leakage 0.14 mW) | P11 sign-off |
| LVS | clean | passes | P11 sign-off |
| DRC | clean | **1** marker, m5.2 (met5 spacing) at (925.80, 1,199.55) um, where the router check finds its one | P11 sign-off |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,549 and 1,550 flops; shift simulation passes on the stitched netlist | P6, 48d4841 |
| Four-state reset simulation | no control output unknown after reset | passes on the stitched netlist | P6, 48d4841 |

The worst path of each path group at every mode and corner is in
`runs/P11-worst-paths.txt` (written by `scripts/worst_paths.py`).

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
  `rst_core_n` rises; the crossings check passes since (P11). The outline is
  derived from the frozen netlist.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to GDS. Routing runs in three stages with their own stamps (global route
  with repair and antennas, detailed route, antenna rounds and fill); the
  antenna rounds and the routed repair reroute through
  `flow/route_common.tcl`, which mends a stop on a pin without access point
  (DRT-1231) by removing the named nets' wires and routing again. The routed
  repair extracts in a session of its own (`flow/extract.tcl`), since
  extraction drops the router's patches.
- Routing congestion: no overflow with the 1,118 um corridor.
- Sign-off checks that pass on the routed database (P11): design, size,
  structure, equivalence, bench, crossings, coverage, placement, grid,
  macros, gate simulation, parasitics, corners, power, constrained,
  exceptions, sdc, IR drop, LVS, rtl.

Open:
- **`make signoff` from a clean checkout has not yet run to its end.**
  Run P10 (`make signoff THREADS=6` in a clean clone) had STATUS_P10.
- Electrical: 922 pins over the slew limit and 47 over the capacitance
  limit at ss. The worst, `_48334_/Y` (6.277 ns), is a `nor2b_1` with one
  input tied low, so its output is constant and drives 32 loads; the flow's
  timing propagates the tie's constant and so never checks that net. The
  SRAM read-data pins exceed their Liberty load at tt and ff. The routed
  repair runs no `repair_design` yet.
- Clock slew: 512.7 ps at tt against sign-off's 150 ps, on 9,414 of 12,403
  clock pins. The trees' leaf clusters of 50 sinks and 125 um are too large
  for that limit.
- func setup at ss -0.229 ns on `u_clocks.phase[0]_reg` to
  `u_capture.elements[3]_reg`: the divider phase fans out to 69 loads
  through placement buffers, and two hold-repair delay cells on the path
  (`hold14143`, `hold14144`, 1.31 and 2.40 ns) drive up to 98 fF. The
  routed repair's own slow session read -0.015 ns on that database and
  +0.121 ns after its repair, so its view and sign-off's differ here.
- Shift hold at `scan_in[1]`: -0.115 ns at tt. The repair covers the
  functional mode only, at the fast corner.
- Antennas: 2 nets left, both already holding diodes, which the repair does
  not add to.
- One met5 spacing marker on `net9926` at (925.8, 1,199.6) um, found by
  both DRC (m5.2) and sign-off's router check, not by the router itself.
- `runs/signoff.csv` has no recorded row yet; `make signoff` records one.
- Insertion delay is about twice the targets at the slow corner (6.8 ns for
  3.5 and 4.0 ns), slow-corner skew within clk_core and clk_mem is
  0.92 and 0.97 ns, and clk_mem to clk_core ratio paths reach 0.658 ns. Two
  attempts so far: the stock tree with balancing (P6, 7.51 ns) and the
  restructured trees with repeaters into the moved tree drivers (P8,
  6.82 ns). What limits it at the slow corner: about 1.8 ns of buffered wire
  from the clock pin beside the PLL corner to the middle of the corridor,
  and about 3.4 ns through the Doppler gate and its six-level tree of
  6,100 flops.
- The mutant check catches 25 of 30 against 26 needed; the five survivors
  change nothing visible at the ports (see `signoff/pending`).
- The cell count is 43% over the plan's 39,000 with `LANES` at its minimum
  of 10, because the Doppler engines and the peak search are larger than
  planned (`doc/plan.rst`, section *Cell budget*).
- `make ci` took 47 minutes on a clean checkout (commit 8dc8c06), over its
  20-minute aim, because the timing-driven global placement takes over half
  an hour.
- Hand-off views (`make handoff`) have not been written.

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
`cts`, `route-global`, `route-detail`, `route` (antenna rounds and fill),
`eco` (repair on the routed database, one corner a session), `gds` and
`handoff`; each stage reruns only when the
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
| `scripts/` | floorplan and chain check, clock report, scan shift and four-state simulations, worst paths from sign-off's reports |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table |
| `runs/` | run table and run records |
