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

The design is **not signed off**. `make signoff` has run end to end from a
clean checkout (run P10, sign-off at commit 4728cfc): synthesis to GDS, then
`signoff run signoff/brx.toml` in both modes at ss, tt and ff, whose verdict
is **SIGNOFF OPEN**: 24 checks pass, and four are open with a row each in
`signoff/pending`: slack (functional setup -0.114 ns at ss, shift hold
-0.114 ns at tt), clock slew (513 ps at tt against 150 ps), electrical (slew
and capacitance limits) and mutants (25 of 30). DRC, LVS, antennas, routing,
IR drop, power, crossings and equivalence pass. The project's own checks on
the final database follow: the scan shift and four-state simulations and the
routed floorplan check pass with their self-tests, and the clock report
fails on insertion delay, skew and ratio-path skew at the slow corner, so
`make signoff` ends with status 1.

![Routed layout](doc/img/brx_route.png)

*Final database of run P10 (written by `flow/picture.tcl`, supply nets and
filler cells hidden): banks 0 to 3 in the west column, 4 to 7 in the east
one, the Doppler engines and the peak search in the 1,118 um corridor, the
PLL keep-out at the south-west corner. The placed picture of run P8 is
`doc/img/brx_place.png`.*

## Targets and results

Sign-off figures are those of `signoff run signoff/brx.toml` in run P10
(extracted parasitics; corners ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V
-40 C, one corner a session). Insertion delay and skew are those of
`make clock-report` on the final database (parasitics estimated from
placement), beside sign-off's mean clock arrivals. Records are in `runs/`:
P10 (clean checkout), P11 (the first sign-off run on a routed database).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | P10 bench, 4728cfc |
| Cells | about 39,000 (ceiling 78,000) | 55,638 in the frozen netlist at `LANES` = 10; 73,003 placed cells with buffers, scan and tree | P10, 4728cfc |
| func setup, ss | met | **-0.114 ns**, 2 endpoints, TNS -0.126 ns (`u_clocks.phase[0]_reg` to `u_capture.elements[3]_reg`); clk_mem +1.579, clk_smp +8.637, clk_ring +45.678 ns | P10, 4728cfc |
| func setup, tt / ff | met | +2.669 / +3.453 ns | P10, 4728cfc |
| func hold, ss / tt / ff | met | +0.238 / +0.104 / +0.065 ns | P10, 4728cfc |
| shift setup, ss / tt / ff | met | +9.554 / +10.026 / +10.270 ns | P10, 4728cfc |
| shift hold, ss / tt / ff | met | **-0.045 / -0.114 / -0.069 ns** (TNS -0.045 / -0.156 / -0.093 ns; `scan_in[1]` to `u_correlator.lane[7].lane.waiting_i[6]_reg/SCD`) | P10, 4728cfc |
| Slew and capacitance limits | met | **935** pins over the slew limit at ss (worst 6.277 ns against 1.486 ns), 403 at tt, 301 at ff; **48** over the capacitance limit at ss, 3 at tt, 1 at ff | P10, 4728cfc |
| Clock slew | at most 150 ps (sign-off, tt) | **512.7 ps**, 9,416 of 12,403 clock pins over | P10, 4728cfc |
| Insertion delay, slow corner | clk_core 3.5 ns, through a divider 4.0 ns | **6.882 ns**, **6.878 ns** (clk_mem), **6.826 ns** (clk_smp); sign-off's mean arrival 6.262, 6.250, 6.508 ns, clk_ring 6.589 ns | P10 report and sign-off |
| Insertion delay, fast corner | as above | 2.744, 2.653, 2.595 ns | P10 report |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_core **0.911** / 0.390, clk_mem **0.975** / 0.381, clk_smp 0.011 / 0.005, clk_ring 0.118 / 0.067 ns | P10 report |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | clk_core to clk_mem -0.829 to 0.547 ns, clk_mem to clk_core **-0.522 to 0.667 ns**, clk_smp crossings within 0.233 ns | P10 report |
| Ratio-path skew, fast corner | at most 0.6 ns | every crossing within 0.365 ns | P10 report |
| Outline | about 1.3:1, 45% starting utilization | core 2,984.5 x 2,295.7 um (1.30:1), die 3,024.7 x 2,337.4 um (7.07 mm2), 45%; 48.3% in the final database | P10, 4728cfc |
| Global routing, met1 to met5 | no overflow | 0 | P10, adc5890 |
| Detailed routing | no violation | 0 (router and sign-off's check); 3.77 m of wire, 602,304 vias | P10, 4728cfc |
| Antennas | none | 0 after three rounds of repair (291, 13, 4 nets) | P10, 4728cfc |
| DRC, LVS | clean | both pass | P10, 4728cfc |
| Static IR drop | at most 3% per rail | VPWR 0.26% (4.72 mV), VGND 0.24% (4.40 mV), fed at the met5 strap ends on the east and west edges | P10, 4728cfc |
| Power | each SRAM at 5 mW | 98.14 mW on the workload (macros 56.73, clock 12.17, leakage 0.14 mW) | P10, 4728cfc |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,549 and 1,550 flops; shift simulation passes on the final netlist, every chain at its length | P10, 4728cfc |
| Four-state reset simulation | no control output unknown after reset | passes on the final netlist: no control output unknown after reset, no flop or latch unknown at the end | P10, 4728cfc |

The worst path of each path group at every mode and corner is in
`runs/P10-worst-paths.txt` (written by `scripts/worst_paths.py`); sign-off's
figures are recorded in `runs/signoff.csv`.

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
  `rst_core_n` rises; the crossings check passes since (P10, P11). The
  outline is derived from the frozen netlist.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to GDS. Routing runs in three stages with their own stamps (global route
  with repair and antennas, detailed route, antenna rounds and fill); the
  antenna rounds and the routed repair reroute through
  `flow/route_common.tcl`, which mends a stop on a pin without access point
  (DRT-1231) by removing the named nets' wires and routing again. The routed
  repair extracts in a session of its own (`flow/extract.tcl`), since
  extraction drops the router's patches.
- `make signoff` end to end from a clean checkout (P10): SIGNOFF OPEN, with
  DRC, LVS, antennas, routing, IR drop, power, crossings, equivalence,
  gate simulation and the benches passing; on the final netlist and
  database, the scan shift simulation (eight chains at their lengths), the
  four-state reset simulation and the routed floorplan check (keep-out clear
  below met5, met1 to met5 only, nothing unrouted) pass, each with its
  self-test failing on a broken copy as it must.

Open:
- Functional setup at ss -0.114 ns (2 endpoints) on `u_clocks.phase[0]_reg`
  to `u_capture.elements[3]_reg`: the divider phase fans out to 69 loads
  through placement buffers, and two hold-repair delay cells on the path
  (`hold14143`, `hold14144`, 1.31 and 2.41 ns) drive up to 99 fF. The
  routed repair's own slow session read +0.122 ns there, so its view and
  sign-off's differ by about 0.24 ns.
- Shift hold at `scan_in[1]`: -0.114 ns at tt. The repair covers the
  functional mode only, and the flow has no tt view.
- Electrical: 935 pins over the slew limit and 48 over the capacitance
  limit at ss. The worst, `_48334_/Y` (6.277 ns), is a `nor2b_1` with one
  input tied low, so its output is constant and drives 32 loads; the flow's
  timing propagates the tie's constant and so never checks that net. The
  SRAM read-data pins exceed their Liberty load at tt and ff. The routed
  repair runs no `repair_design` yet.
- Clock slew: 512.7 ps at tt against sign-off's 150 ps, on 9,416 of 12,403
  clock pins. The trees' leaf clusters of 50 sinks and 125 um are too large
  for that limit.
- Insertion delay is about twice the targets at the slow corner (6.9 ns for
  3.5 and 4.0 ns), slow-corner skew within clk_core and clk_mem is
  0.91 and 0.98 ns, and clk_mem to clk_core ratio paths reach 0.667 ns. Two
  attempts so far: the stock tree with balancing (P6, 7.51 ns) and the
  restructured trees with repeaters into the moved tree drivers (P8,
  6.82 ns). What limits it at the slow corner: about 1.8 ns of buffered wire
  from the clock pin beside the PLL corner to the middle of the corridor,
  and about 3.4 ns through the Doppler gate and its six-level tree of
  6,100 flops. The clock report reads placement-estimated parasitics, not
  the extracted ones. In P10 the report's self-test did not run within
  `make signoff` (the target stopped at the report's failure; it now calls
  each check on its own); run afterwards on P10's final database, it failed
  on the delayed register, as it must.
- The mutant check catches 25 of 30 against 26 needed; the five survivors
  change nothing visible at the ports (see `signoff/pending`).
- The cell count is 43% over the plan's 39,000 with `LANES` at its minimum
  of 10, because the Doppler engines and the peak search are larger than
  planned (`doc/plan.rst`, section *Cell budget*).
- `make ci` took 44 minutes on a clean checkout (commit 8d2b718), over its
  20-minute aim, because the timing-driven global placement takes over half
  an hour.
- The full flow takes about five hours on six threads: detailed routing 92
  minutes, the three antenna rounds after it 77 minutes, sign-off 49.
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
