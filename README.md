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

The design is **not signed off**. The flow runs through scan stitching
and the clock trees; global routing does not converge yet, so there is no
detailed route, GDS or full sign-off run.

![Layout after the clock tree](doc/img/brx_cts.png)

*Database after the clock tree, run P6: banks 0 to 3 in the west column,
4 to 7 in the east one, the corridor between them, the PLL keep-out at the
south-west corner.*

## Targets and results

Placed figures come from run P5 (commit de0effc) and run P6 (placement at
48d4841, clock trees at d45017b). Timing from the clock tree on is read by
`flow/timing.tcl` with propagated clocks and placement parasitics, one
corner a session; no extracted figure exists yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | bench, 1430643 |
| Cells | about 39,000 (ceiling 78,000) | 55,638 in the synthesized netlist at `LANES` = 10 (60,098 at 16) | P6, 48d4841 |
| clk_core setup, placed, ss 1.60 V 100 C | WNS no worse than -0.67 ns at placement | +0.138 ns (P5: +0.277 ns; P4 before the Doppler fix: -0.973 ns) | P6, 48d4841 |
| clk_mem / clk_smp / clk_ring setup, placed | met | +4.85 / +7.50 / +7.82 ns | P6, 48d4841 |
| Hold, placed, ff -40 C 1.95 V | met | +0.114 ns | P6, 48d4841 |
| func setup after the clock tree, ss | met | **-0.023 ns** (1 endpoint) | P6, d45017b |
| func hold after the clock tree, ff | met | +0.038 ns | P6, d45017b |
| shift setup / hold after the clock tree | met | +10.76 ns / **-2.151 ns** (adc_clk, ss), -0.776 ns (ff) | P6, d45017b |
| Insertion delay, slow corner | clk_core 3.5 ns, through a divider 4.0 ns | **7.51 ns**, **6.58 ns** (clk_mem), **6.60 ns** (clk_smp) | P6, d45017b |
| Insertion delay, fast corner | as above | 2.95 ns, 2.56 ns, 2.51 ns | P6, d45017b |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_mem **0.82** / 0.32 ns, clk_smp 0.01 / 0.01 ns, clk_ring **0.76** / 0.34 ns; clk_core **6.8** / **2.7** ns with the root-clocked lockup latch counted | P6, d45017b |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | clk_core to clk_mem **-1.41 to -0.24 ns**, clk_mem to clk_core **+0.41 to +1.16 ns**, clk_smp crossings within 0.57 ns | P6, d45017b |
| Ratio-path skew, fast corner | at most 0.6 ns | every crossing within 0.57 ns | P6, d45017b |
| Outline | about 1.3:1, 45% starting utilization | 3,024.7 x 2,340.2 um die, 1.30:1, 45.0% (49.2% after the tree) | P6, d45017b |
| PLL keep-out | 250 um square, nothing below met5 | no cell, pin or grid inside (after the tree) | P6, d45017b |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,549 and 1,550 flops, 5 lockup latches; shift simulation passes | P6, 48d4841 |
| Four-state reset simulation | no control output unknown after reset | passes on the stitched netlist (failed before the divider fix) | P6, 48d4841 |
| Layers, routing | met1 to met5, no overflow | **15,239** overflow after two iterations; not converged | P6, dd5741e |
| Static IR drop | at most 3% per rail | not measured (needs routing) | |
| Power | each SRAM at 5 mW | not measured (needs routing) | |

Sign-off checks run on the database after the clock tree (run P6): size,
structure, equivalence, the RTL comparison, gate-level simulation of both
netlists (24 items), placement, macros and grid pass. Crossings fails on
one item (the burst strobe's input flop is cleared by the raw reset pin).
Timing, electrical, antenna, routing, power, IR drop, DRC and LVS need a
routed database and did not run. `make signoff` has not yet run end to end.

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), with the reference model
  (`model/`) and its generated cases (`tests/cases/`).
- The full RTL in `rtl/` and the self-checking testbench in `tb/`: all
  twelve runs pass, with 100% line and branch coverage (two exclusions, each
  with its reason, in `signoff/brx.toml`).
- Constraints for the `func` and `shift` modes, and the flow through
  synthesis, floorplan, power grid, placement, scan stitching and clock
  trees.
- Placed timing within the specification's 5% of each period.
- Scan: eight chains with lockup latches, checked by the shift simulation
  (`scripts/scan_shift_sim.py`) and traced by the floorplan check.
- Four-state reset simulation (`scripts/four_state_sim.py`).

Open:
- Global routing does not converge (run P6). The overflow sits over the
  banks and comes from cells in the channels between banks, which carry
  the banks' pins too. Two tries at keeping cells out of the channels failed
  in placement (runs P7 and P7b, recorded in `runs/P6-first-full-pass.rst`),
  and the floorplan is P6's again. No detailed route, antenna repair, fill,
  GDS, hand-off views or full sign-off run exists.
- Insertion delay is about twice the targets at the slow corner, and the
  clk_core to clk_mem crossings miss the 0.6 ns skew target there. Every
  gated and divided tree spreads over most of the die; the Doppler gate
  alone drives 6,098 flops over 2.7 by 1.9 mm.
- After the tree, one func setup endpoint misses by 0.023 ns, and adc_clk
  misses shift-mode hold by 2.15 ns: in the shift mode it carries clk_scan
  from its mux, ahead of the clk_smp tree, against a budget counted from
  the tree's mean arrival.
- Crossings: the burst strobe's input flop is cleared by the raw reset pin
  rather than a synchronized reset, which the crossing check rejects.
- The mutant check catches 25 of 30 against 26 needed; the five survivors
  change nothing visible at the ports (see `signoff/pending`).
- The cell count is 43% over the plan's 39,000 with `LANES` at its minimum
  of 10, because the Doppler engines and the peak search are larger than
  planned (`doc/plan.rst`, section *Cell budget*).
- RTL freeze is not declared, and the outline has not been derived from a
  frozen netlist.
- `make ci` took 47 minutes on a clean checkout (commit 8dc8c06), over its
  20-minute aim, because the timing-driven global placement takes half an
  hour.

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
`cts`, `route`, `gds` and `handoff`; each stage reruns only when the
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
