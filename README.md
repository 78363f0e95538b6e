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

**The design is not signed off, and release 1.0 has not been made.**

The latest sign-off of a final database is run P15: `make signoff` from a
clean clone of `main`, every stage on the files that `main` holds for it
(flow stages at commits e086d62 to e79e999), and `signoff run
signoff/brx.toml` at commit c8fcbca in both modes at ss, tt and ff
(`runs/P15-clean-clone-run.rst`). Its verdict is **SIGNOFF FAIL**.
Functional setup and hold are met at every corner (setup +0.025 ns at
ss), and DRC, LVS, antennas, routing, IR drop, power, crossings,
equivalence, gate simulation, coverage and the RTL match pass. Open or
failed are shift-mode hold at tt and ff (34 and 47 ps short on 4 and 25
endpoints), slew and capacitance (24 and 7 pins at ss, 3 and 1 at tt),
clock slew on one pin (155.1 ps at tt) and mutants (25 of 30); the
project's own clock report fails on insertion delay and domain
skew at the slow corner. P15s, a sign-off of the same run before its last
two repair sessions, and P12e, the final database before it, are recorded
in `runs/`.

![Final layout of run P15](doc/img/brx_final_p15.png)

*Final database of run P15 (written by `flow/picture.tcl` on `final.odb`
and scaled to 800 pixels, supply nets and filler cells hidden): banks 0 to 3 in the west column, 4
to 7 in the east one, the logic in the corridor between them, the PLL
keep-out at the south-west corner. Earlier pictures: P12e's final database in `doc/img/brx_final_p12e.png`, P12's route in
`doc/img/brx_route_p12.png`, P10's in `doc/img/brx_route.png`.*

## Targets and results

Sign-off figures are those of `signoff run signoff/brx.toml` on run P15's
final database (checks at commit c8fcbca; parasitics extracted by
sign-off; corners ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, one
corner a session). Insertion delay, skew and ratio-path skew are those of
`make clock-report`, with parasitics extracted by sign-off's rules at ss
and ff, on the database named in each row.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | P15 bench, c8fcbca |
| Cells | about 39,000 (ceiling 78,000) | 50,219 in the flat netlist at `LANES` = 10 (55,580 summed over the units mapped alone) | P15, c8fcbca |
| func setup WNS, ss / tt / ff | met | +0.025 / +2.809 / +3.436 ns | P15, c8fcbca |
| func hold WNS, ss / tt / ff | met | +0.057 / +0.004 / +0.015 ns | P15, c8fcbca |
| shift setup WNS, ss / tt / ff | met | +10.417 / +10.554 / +10.621 ns | P15, c8fcbca |
| shift hold WNS, ss / tt / ff | met | +0.057 / **-0.034 / -0.047 ns** (0 / 4 / 25 endpoints; P12e: -3.170 ns at ss) | P15, c8fcbca |
| Slew and capacitance limits | met | **24** slew and **7** capacitance pins over at ss, **3** and **1** at tt, none at ff (bank `din0` up to 3.589 ns, the core clock mux's scan input 2.927 ns, the `clk_scan` port 432.4 fF against 353.4 fF) | P15, c8fcbca |
| Clock slew | at most 150 ps (sign-off, tt) | **155.1 ps** on one pin (P12e: 140.0 ps) | P15, c8fcbca |
| Clock port skew, shift mode | within 1.2 ns of the mean | passes at every corner (P12e: 3.86 ns) | P15, c8fcbca |
| Insertion delay, slow corner | clk_core 3.5 ns, through a divider 4.0 ns | **6.730 ns** (clk_core), **6.864 ns** (clk_mem, at a bank), **6.330 ns** (clk_smp) | P12e clock report |
| Insertion delay, fast corner | as above | 2.531, 2.531, 2.336 ns | P12e clock report |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_core **0.720** / 0.276, clk_mem **0.814** / 0.363, clk_smp 0.014 / 0.005, clk_ring **0.800** / 0.292 ns | P12e clock report |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | clk_core to clk_mem -0.582 to 0.211 ns, clk_mem to clk_core -0.441 to 0.451 ns, clk_core to clk_smp -0.079 to -0.065 ns, clk_smp to clk_core 0.025 to 0.356 ns | P12e clock report |
| Ratio-path skew, fast corner | at most 0.6 ns | every crossing within 0.297 ns | P12e clock report |
| Die area | at most 7,070,000 um2 (goal) | 2,989.3 x 2,310.24 um (6.91 mm2), cell area 895,264 um2 | P15, c8fcbca |
| Routing, DRC, LVS, antennas | clean | no router violation, no DRC marker, LVS and antenna pass | P15, c8fcbca |
| Static IR drop | at most 3% per rail | worst rail 0.29% (5.15 mV) | P15, c8fcbca |
| Power | each SRAM at 5 mW | 105.31 mW on the workload (banks 56.71, clock 19.80, leakage 0.14 mW) | P15, c8fcbca |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,543 flops, 5 lockup latches; shift simulation and its self-test pass on the final netlist | P15, c8fcbca |
| Four-state reset simulation | no control output unknown after reset | passes on the final netlist | P15, c8fcbca |
| Mutants | 85% of 30 caught | **25 of 30** (83.3%); 95% of the 20 in control logic | P15, c8fcbca |

The worst path of each path group at every mode and corner is in
`runs/P12e-worst-paths.txt` (written by `scripts/worst_paths.py`). The run
table and a record of each run that decided something are in `runs/`.
`runs/signoff.csv` still holds P10's figures, so sign-off's record check
fails until a `make signoff` writes them again.

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with run P12e's figures), with the reference
  model (`model/`) and its generated cases (`tests/cases/`). The interface
  states the outcome wherever two requests meet on one register, bank or
  port, and the bench checks each case that has one outcome. Each case whose
  outcome is free is simulated at one or two alignments only, where the
  bench accepts either outcome (*Comacchio-BRX interface*, *Where requests
  meet*).
- The RTL in `rtl/` (frozen at commit 8a78cee) and the self-checking
  testbench in `tb/`: all runs pass, with 100% line and branch coverage
  (two exclusions, each with its reason, in `signoff/brx.toml`).
- Synthesis of the flat design, with the per-unit count from a
  hierarchical pass and the cell budget corrected to it.
- Functional setup and hold at every corner, DRC, LVS, antennas, routing,
  IR drop, crossings, equivalence and gate simulation on P15's final
  database, and the scan clock's port skew in the shift mode.
- The flow from synthesis to GDS, with a stamp for each stage that follows
  the content of its inputs and settings and the thread count pinned at 8.
- Hand-off views from `make handoff`: built from P12e's final database
  (GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without
  supplies, SPEF at each corner, SDC of both modes, manifest), each check
  failing on the stock views as it must.

Open:
- **Release 1.0.** P15 is the head flow's `make signoff` from a clean
  clone, with SIGNOFF FAIL; the release commit is not frozen, and no
  release run has been made.
- **Shift-mode hold**: -0.034 and -0.047 ns at tt and ff in P15 (4 and
  25 endpoints; P12e: -3.170 ns at ss, before the mend of commit
  e79e999). The shift session of the routed repair repaired to +0.101 ns
  and its own reroute then took up to 0.15 ns; no later session judges the
  shift mode.
- **Electrical**: 24 slew and 7 capacitance pins over at ss and 3 and 1
  at tt in P15 (59 and 2 at ss in P12e, 935 and 48 in P10): bank
  write-data pins at the end of long nets with antenna diodes, the core
  clock mux's scan input, wire buffers that the routed repair sized before
  their nets had wires, and the `clk_scan` port (432.4 fF against
  353.4 fF), whose repeaters belong in the tree stage, matched in the shift
  mode, and are not yet there.
- **Clock slew**: 155.1 ps at tt on one pin in P15 (140.0 ps in P12e),
  against 150 ps.
- **Insertion delay and domain skew** at the slow corner: three designed
  attempts have missed the targets. P8 (restructured trees, 6.82 ns), P13
  (clk_mem gated off the clk_core tree, branch `clocks-gated`, 7.84 ns at
  the tree) and P14 (clones of the large clock gates, branch `cts-clones`,
  7.06 ns against 7.09 ns on main's structure). Best figure: P15's
  6.709 ns and 0.683 ns of skew on clk_core (P12e: 6.730 and 0.720 ns),
  where one clk_mem to clk_core ratio-path pair also reaches -0.603 ns at
  ss against 0.6 ns (`runs/P15-clock-report.txt`). What limits it: about 2 ns
  from the core clock mux through the trunk to the tree root at the sinks'
  centre, five tree levels of about 0.4 ns each, and balancing every branch
  to the latest one.
- **Mutants**: 25 of 30 caught against 26 needed. None of the five
  survivors changes a port (`signoff/pending` gives each one's reason).
- **Cell count**: 50,219 against the first estimate of 39,000, with `LANES`
  at its minimum of 10 (`doc/plan.rst`, *Cell budget*).
- **Run time**: detailed routing took 83 minutes in P15 and 175 in P12;
  its tail sits in one window of the Doppler 1 dechirp with the block's
  densest pins (`runs/P16p-routability-placement-probe.rst`).
  Routability-driven placement removes that peak (branch
  `place-routability`), but left global route's repair at -0.794 ns
  against P15's -0.312 ns (`runs/P18p-routability-placement-to-global-route.rst`),
  and its detailed route has not run. A reroute that stops on a pin
  without access point (DRT-1231) loses every wire and routes the whole
  block again (P15's antenna stage: 108 minutes); the routed repair's
  reroutes took 15 to 84 minutes each in P12e and P15, and each reroute
  of P15's repair that broke the antenna rule cost a further detailed
  route a round (P15's shift session: 3 h 23 min in all).
- **CI time**: `.ci/run` passed in 21 minutes 22 s at commit 4e7812d (a
  clean clone, while the routed repair of run P15 used eight of the fifteen
  cores; placement 896 s) and in 27 minutes 18 s at commit e8dff6a (while
  P15's sign-off ran eight jobs), against the 20-minute aim. At commit
  98ade2d it took 49 minutes, with a placement without timing whose
  electrical repair alone took 37 minutes
  (`runs/P17p-ci-placement-probe.rst`).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/brx.toml --only lock,design,bench,mutants`, the
flow through placement and scan stitching (which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the scan shift and four-state simulations on the
stitched netlist with their self-tests, `signoff run signoff/brx.toml
--early` on the stitched database, and the floorplan check with its
self-test. CI places with the flow's own settings: placing without timing
was slower, since its electrical repair then met every violation with the
scan enable net joined (37 minutes, against 15 for the whole timing-driven
stage, `runs/P17p-ci-placement-probe.rst`).

Single stages are `make synth`, `floorplan`, `place`, `scan`, `cts`,
`route-global`, `route-detail`, `route` (antenna rounds and fill), `eco`
(repair on the routed database in six sessions, each on sign-off's
extraction for its corners: ss electrical and setup, ff hold, tt hold and
clock slew, shift-mode hold at all three corners, then ss electrical and
setup twice more; the first three leave their changed nets unrouted, and
the shift session routes them; a session whose input, scripts and
settings are unchanged since it last completed is reused) and `gds`. Each stage reruns only when the content of its inputs or settings
changes, and the thread count is pinned at 8, so a run repeats exactly.
`make clock-report` extracts the database at ss and ff and writes the
insertion delay, skew and ratio-path skew report at both corners.
`make signoff` rebuilds the level to GDS, runs `signoff run
signoff/brx.toml` and then the project's own checks on the final database.
`make handoff RUN=name` writes the hand-off views of the final database
into `build/brx/handoff/` with a manifest, and prints the converter clock
offset that the integration notes give for each corner.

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
