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

The design is **not signed off**. It is placed, but has no clock tree,
routing or GDS yet.

![Placed layout](doc/img/brx_placed.png)

*Placed database, run P5 (commit de0effc): banks 0 to 3 in the west
column, 4 to 7 in the east one, the corridor between them, the PLL keep-out
at the south-west corner.*

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | bench, 1430643 |
| Cells | about 39,000 (ceiling 78,000) | 55,655 at `LANES` = 10 (60,098 at 16) | P5, de0effc |
| clk_core setup, placed, ss 1.60 V 100 C | WNS no worse than -0.67 ns at placement | +0.277 ns, TNS 0 (P4 before the fix: -0.973 ns) | P5, de0effc |
| clk_mem / clk_smp / clk_ring setup, placed | met | +5.23 / +7.97 / +7.41 ns | P5, de0effc |
| Hold, placed, ff -40 C 1.95 V | met | +0.124 ns | P5, de0effc |
| Shift mode, placed (clk_scan) | met | setup +9.03 ns, hold +0.061 ns | P1 |
| Outline | about 1.3:1, 45% starting utilization | 3,024.7 x 2,340.2 um die, 1.30:1, 44.9% (47.7% placed) | P5, de0effc |
| PLL keep-out | 250 um square, nothing below met5 | no cell, pin or grid inside (placed) | P4, 18c5f55 |
| Setup / hold uncertainty | 3% of each period / 50 ps | in both SDCs; early sign-off `sdc` passes | a521821 |
| Skew, insertion delay | 0.6 ns; 3.5 ns and 4.0 ns | not measured (no clock tree) | |
| Layers | met1 to met5 | placement only | |
| Static IR drop | at most 3% per rail | not measured | |

Timing at placement uses placement-estimated parasitics and ideal clocks,
from `flow/timing.tcl`. Run records are in `runs/`.

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`), with the reference model
  (`model/`) and its generated cases (`tests/cases/`).
- The full RTL in `rtl/` and the self-checking testbench in `tb/`: all
  twelve runs pass in `signoff run signoff/brx.toml --only lock,design,bench`.
- Constraints for the `func` and `shift` modes, and the flow through
  synthesis, floorplan, power grid, scan replacement and placement.
- Placed timing within the specification's 5% of each period: clk_core
  +0.277 ns at the slow corner (run P5, commit de0effc), after the Doppler
  stage indices were registered.

Open:
- Clock tree, routing, GDS, the hand-off views and a full sign-off run.
- Scan chains are stitched after placement (eight chains with lockup
  latches, `flow/scan_stitch.py`), but the floorplan check does not trace
  them yet and no shift simulation runs on them yet.
- The mutant check catches 25 of 30 against 26 needed; the five survivors
  change nothing visible at the ports (see `signoff/pending`).
- The cell count is 43% over the plan's 39,000 with `LANES` at its minimum
  of 10, because the Doppler engines and the peak search are larger than
  planned (`doc/plan.rst`, section *Cell budget*).
- 420 slew violations (up to 5.7 ns) remain after placement on nets that
  both modes hold constant, such as those from `scan_mode`.
- `make ci` takes about 45 minutes, over its 20-minute aim, because the
  timing-driven global placement spends most of half an hour on the reset
  nets of over 12,000 loads.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/brx.toml --only lock,design,bench,mutants`, the
flow through placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run signoff/brx.toml --early` on the placed database, and
the floorplan check with its self-test. Single stages are `make synth`,
`make floorplan`, `make place` and `make timing`; each stage reruns only
when the content of its inputs or settings changes.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, and the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_macros` in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected reports |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, grid, placement and timing scripts |
| `scripts/` | floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table |
| `runs/` | run table and run records |
