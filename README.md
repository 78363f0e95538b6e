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

**The block is not signed off. The GDS of run P36's flow breaks the
technology LEF's antenna rules, which sign-off's antenna check passed: the
project's GDS antenna check reads 148 nets over their limit on that flow's
detailed route (run P36r, `runs/P37-antenna-model.rst`). The kit's LEF
gives the diode cell a gate area that its drawing does not have, so every
diode was counted as a gate of the net it protects. With that mended and
antenna buffers added to the routed repair, run P37's database after the
repair's first session reads no net over the rules by check_antennas or
by the GDS antenna check, but P37 has not reached its final database. The
project's clock report also misses the insertion delay targets at the
slow corner, with clk_core's latest sink at 4.573 ns against 3.5 ns,
clk_mem's at 4.512 ns and clk_smp's at 4.090 ns against 4.0 ns on the
final database of run P36.** On P36's database `signoff run signoff/brx.toml` passed all 28 of its
checks (stages at commit 2a2cfa2, checks at commit 3dd015c, with the kit's
LEFs, `runs/P36-channel-blockage-signoff.rst`): setup and hold are met in
both modes at ss, tt and ff, no pin is over its slew, capacitance or
fanout limit, DRC and LVS are clean, and clock slew, port skew, IR drop,
power and mutants are within their limits. The project's own checks on
the same database passed except the three insertion items; the GDS
antenna check did not exist then and was not run on P36's final GDS.
Every skew and ratio-path target is met at both corners. Both misses
stand in `signoff/pending` and under Open below.

P36 was stopped once by hand in its detailed route, at the end of a
session, and resumed in the next from its stamps, with the same flow and
RTL, so it is not the one uninterrupted run from an empty build folder
that the project takes as a release, and no release has been made from it.
Release 1.1 (tag `v1.1`, run P28) is the last release. It holds the RTL
before commit af2a8b8, whose two faults the head repairs, so it is
superseded by P36's database.

![Final database of run P36](doc/img/brx_final_p36.png)

*Final database of run P36 (written by `flow/picture.tcl` on `final.odb`
and scaled to 800 pixels, supply nets and filler cells hidden): banks 0 to
3 in the west column, 4 to 7 in the east one, the logic in the corridor
between them, the ring node fenced at the east ports, the PLL keep-out at
the south-west corner. Earlier runs' pictures are in `doc/img/`.*

## Targets and results

Two columns of results: release 1.1 (run P28, stages at 562535f and
2600200, checks at 1e64d22, `runs/P28-release-1.1.rst`), which holds the
RTL before the repairs of commit af2a8b8, and run P36, the head's RTL and
flow (stages at 2a2cfa2, checks at 3dd015c,
`runs/P36-channel-blockage-signoff.rst`). Sign-off figures are those of
`signoff run signoff/brx.toml` (parasitics extracted by sign-off; corners
ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, one corner a
session). Insertion delay, skew and ratio-path skew are those of `make
clock-report` on the same final databases, with parasitics extracted by
sign-off's rules at ss and ff (`runs/P28-clock-report.txt`,
`runs/P36-clock-report.txt`). Misses are in bold.

| Target | Specification | Release 1.1 (P28) | Run P36 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (mutants) | SIGNOFF PASS, 28 checks |
| Own checks in `make signoff` | pass | **clock report: 17 pass, 5 fail** (insertion and skew at ss) | **clock report: 19 pass, 3 fail** (insertion at ss); the others pass; the GDS antenna check was not run |
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | 2,813, 2,817 |
| Cells | about 39,000 (ceiling 78,000) | **50,260** synthesized; 71,248 placed | **50,230** synthesized; 70,703 placed |
| func setup WNS, ss / tt / ff | met | 0.000 / +2.350 / +3.440 ns (register paths +0.027 ns at ss) | 0.000 / +2.351 / +3.625 ns (register paths +0.026 ns at ss) |
| func hold WNS, ss / tt / ff | met | +0.382 / +0.097 / +0.029 ns | +0.393 / +0.166 / +0.074 ns |
| shift setup WNS, ss / tt / ff | met | +9.564 / +10.025 / +10.332 ns | +10.039 / +10.276 / +10.489 ns |
| shift hold WNS, ss / tt / ff | met | +0.382 / +0.097 / +0.025 ns | +0.393 / +0.164 / +0.064 ns |
| Slew, capacitance and fanout limits | met | no pin over | no pin over |
| Clock slew | at most 150 ps (sign-off, tt) | 135.4 ps | 139.6 ps |
| Clock port skew | sign-off's bound (1.2 ns) | 0.930 ns | 0.387 ns |
| Insertion delay, slow corner (clk_core, clk_mem, clk_smp) | 3.5 ns on clk_core, 4.0 ns through a divider | **4.772**, **4.866**, **4.142** ns | **4.573**, **4.512**, **4.090** ns |
| Insertion delay, fast corner | as above | 1.757, 1.794, 1.472 ns | 1.688, 1.672, 1.426 ns |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_core **0.810** / 0.305, clk_mem **0.936** / 0.349, clk_smp 0.015 / 0.006, clk_ring 0.483 / 0.173 ns | clk_core 0.362 / 0.137, clk_mem 0.389 / 0.149, clk_smp 0.020 / 0.008, clk_ring 0.065 / 0.028 ns |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | core to mem -0.423 to 0.587, mem to core -0.529 to 0.570, core to smp -0.183 to -0.168, smp to core -0.093 to 0.252 ns | core to mem -0.313 to 0.219, mem to core -0.205 to 0.358, core to smp -0.329 to -0.308, smp to core 0.259 to 0.468 ns |
| Ratio-path skew, fast corner | at most 0.6 ns | within 0.215 ns | within 0.263 ns |
| Die area | at most 7,070,000 um2 (goal) | 2,988.84 x 2,310.24 um (6.90 mm2), cell area 888,432 um2 | 2,989.3 x 2,310.24 um (6.91 mm2), cell area 886,844 um2, 48.5% of the core |
| Routing, DRC, LVS, antennas | clean | clean by sign-off; not measured on the GDS | clean by sign-off with the kit's LEFs (0 router violations, 0 DRC markers); **on the GDS, 148 nets over the antenna limits on the same flow's detailed route (P36r)** |
| Static IR drop | at most 3% per rail | VPWR 0.27% (4.91 mV), VGND 0.28% (4.97 mV) | VPWR 0.280% (5.04 mV), VGND 0.278% (5.00 mV) |
| Power | each SRAM at 5 mW | 107.18 mW (banks 56.70, clock 20.84) | 105.68 mW (banks 56.70, clock 19.59) |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,543 or 1,544 flops; shift simulation passes | same chains; shift simulation passes |
| Four-state reset simulation | no control output unknown after reset | passes | passes |
| Mutants | 85% of 30 caught | **25 of 30** | 26 of 30 |
| `make signoff` from an empty build folder | within one session | 3 h 31 min of stages and checks | about 5 h 53 min of stages, sign-off and own checks, over two sessions (stopped once by hand) |

At ss the functional setup WNS of 0.000 ns is a scan lockup latch that
borrows time (`u_report.waiting[124]_reg` to `scan_lockup_1_0`); the
worst path of each path group at every mode and corner is in
`runs/P28-worst-paths.txt` and `runs/P36-worst-paths.txt` (written by
`scripts/worst_paths.py`). `runs/signoff.csv` holds P36's recorded
figures. The run table and a record of each run that decided something
are in `runs/`.

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with run P36's figures), with the reference
  model (`model/`) and its generated cases (`tests/cases/`). The interface
  states the outcome wherever two requests meet on one register, bank or
  port, and the bench checks each case that has one outcome. Each case whose
  outcome is free is simulated at one or two alignments only, where the
  bench accepts either outcome (*Comacchio-BRX interface*, *Where requests
  meet*).
- The RTL in `rtl/` and the self-checking testbench in `tb/`: all twelve
  runs pass, with 100% line and branch coverage. The bench's
  backpressure run strobes at three hand-over edges after writes during
  the burst, and its reset_ring run drops the ring reset at eight points
  beside a strobe while bursts are disabled.
- Mutants: 26 of 30 caught (26 needed), in P36's sign-off. The four
  survivors each remove the reset of a datapath register that is loaded
  before any use (brx_corr_lane `added_i`, brx_fft_diagonal `re_sum_q`,
  brx_cmul `re`, brx_magnitude `smaller`).
- Hand-off views of P36's final database: `make handoff RUN=P36` at
  commit 3dd015c with a clean tree (`doc/integration.rst`, *Views*).
- The flow from synthesis to GDS and sign-off, with a stamp for each stage
  that follows the content of its inputs and settings and the thread count
  pinned at 8. P36 took about 5 h 53 min of stages, sign-off and own checks
  on this machine.
- The GDS antenna check (`make antenna-gds`, in `make signoff`): the
  technology LEF's partial side-area and cut rules on the final GDS, layer
  by layer in the order of processing, with the SRAMs' own drawing; its
  self-test must fail a wire whose diode only a higher metal joins and
  pass the same wire with its diode joined on met1. On P36r's detailed
  route it took 33 minutes.
- CI: `.ci/run` passes at commit d2fb92d in a clean clone with an empty
  HOME.

Open:
- **Antennas on the GDS**: no final layout of the head's flow has been
  judged. On P36r's detailed route (P36's flow) the GDS antenna check reads
  148 nets over their limit, among them `_53048_/A1` at 10,806 on met3
  against 2,948 with two diodes (`runs/P37-antenna-model.rst`), where
  check_antennas with the kit's LEFs read 90 and sign-off passed P36's
  final database. The flow now gives check_antennas and sign-off a copy of
  the cell LEF whose diode has no gate area (its drawing has none), the
  global route inserts jumpers before diodes, and the routed repair starts
  and ends with an antenna session that puts a buffer beside each gate
  still over its limit, then rounds of diodes. In run P37 the detailed
  route read 174 nets over by check_antennas (143 by the GDS check), and
  the antenna stage's three rounds of diodes left 21, 15 of them SRAM data
  inputs on met4. The routed repair's first antenna session placed 25
  buffers and left 0 nets over by check_antennas in 1,500 s, and the GDS
  antenna check read 0 nets over on its database in 48 minutes (routed
  repair of commit 0033df9). That repair then stopped in its tidy session,
  because repair_design would not buffer a net whose load was an antenna
  buffer marked dont_touch (RSZ-3006); the buffers are no longer marked,
  and the repair is running again at commit 61527c9. The final GDS and
  sign-off of P37 have not been reached. The row `antenna_gds` in
  `signoff/pending` stands for this.
- **Sign-off, on the insertion delay at the slow corner**: the block is
  not signed off. On P36's final database `signoff run` reads SIGNOFF PASS
  (28 checks), and the project's own checks pass except the clock report's
  three slow-corner insertion items: clk_core 4.573 ns against 3.5 ns,
  clk_mem 4.512 ns and clk_smp 4.090 ns against 4.0 ns
  (`runs/P36-clock-report.txt`; the row in `signoff/pending`). The own
  checks that pass there are the scan shift and four-state simulations,
  the floorplan and routed checks (12 items), each with its self-test, and
  the clock report's skew and ratio-path items at ss and ff. The insertion
  delay has been missed after designed attempts in P8 (restructured trees,
  6.82 ns), P13 (clk_mem gated off the clk_core tree), P14 (clones of the
  large clock gates), the designed top of the tree (P25 to P28) and the
  balance on routed parasitics (P30, P33, P36). Best clk_core figure:
  P36's 4.479 ns before its routed clock rounds. What limits it: eleven or
  twelve stages from the pin to the latest register at 0.26 to 0.49 ns
  each, and the balancing cells that bring every branch to the latest bare
  branch (0.746 ns on P36's latest sink). clk_smp met 4.0 ns in P33 and
  P34; in P36 its divider drives 857 um of wire to the first repeater
  (1.137 ns, 0.800 ns of slew), and the balance had no chain to take out
  of its tree. A clock buffer at the divider's output is not tried. Every
  fast-corner figure is met.
- **CI time**: `.ci/run` took 2,471 s at commit d2fb92d in a clean clone,
  held to seven cores beside run P37 (2,260 s at commit 866c7f7 on an
  otherwise idle machine), over the 20-minute aim. Its longest step is
  the flow's placement with the channels blocked (1,706 s; 895 s in a CI
  run at commit 093ecee, without the blockage). In an earlier CI run at
  four threads, 930 s of placement's 1,120 s went to the timing-driven
  repair of the core reset net (11,396 pins); buffering that net before
  placement made the tree stage read
  clk_core 0.39 ns later (`runs/P29a-reset-tree-placement.rst`).
- **Release 1.2**: not made. P36 was stopped once and resumed, and a
  release needs one uninterrupted `make signoff` from an empty build folder
  at the head (about 5 h 53 min on this machine).
- **Cell count**: 50,230 synthesized against the first estimate of
  39,000, with `LANES` at its minimum of 10 (`doc/plan.rst`, *Cell
  budget*); 70,703 placed in P36. Both are within the ceiling of 78,000.
- **Routed clock balance**: the second routed round carries each branch's
  measured ratio over to chains of other cells, and its target can be set
  by a branch whose own leaves spread widely, since the leaves under a
  gate clone are not balanced among themselves (probe P34b). In P36 it
  moved the latest clk_core sink 0.078 ns later and kept every skew
  within target (clk_core 0.362, clk_mem 0.389 ns at ss); neither fault
  is mended in the flow.
- **Hold margin at ff**: +0.074 ns functional and +0.064 ns in the shift
  mode in P36. The routed repair repairs only a negative slack. The chains
  are stitched by clock gate before the tree stage clones the gates, so
  about 2,300 hops pass between two clones of one gate without a lockup
  latch (2,336 counted on run P27's netlist); their hold rests on the
  hold repair alone, and the scan shift simulation, with flops at 1 ns
  from clock to output, does not judge it.
- **Setup margin at ss**: the worst register path has +0.026 ns
  (`u_clocks.phase[0]_reg` to `u_peak.row_peak[30]_reg`).
- **Routing stops on pins without access point**: every run since P28
  has stopped two to four times in the antenna stage (DRT-1231) on
  register reset pins that the pin access check passed (P36: twice). The
  stage reruns from its input with the pins freed, up to ten times, about
  ten minutes each. A diode on a reset net sends the whole net back to the
  detailed router, and that is where the stops fall.
- **Stray congestion reports**: in earlier runs' routed sessions the
  router wrote a congestion report under a garbled file name into the
  working folder (three in P30's routed repair). Every global route call
  of the flow names its report file, and the source is not found. P36
  left none.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/brx.toml --only
lock,design,bench,coverage,mutants` beside the flow through placement and
scan stitching (which stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply). The
checks of the stitched design then run side by side: `signoff run
signoff/brx.toml --early` on the stitched database, the scan shift and
four-state simulations on the stitched netlist with their self-tests, and
the floorplan check with its self-test. CI places with the flow's own
settings (`runs/P17p-ci-placement-probe.rst`).

Single stages are `make synth`, `floorplan`, `place`, `scan`, `cts` (the
designed top of the clk_core tree, balancing, repair, hold, and
shift-mode hold at ss, ff and tt one corner a session), `route-global`
(sessions of one corner and one mode each: register clock pins over 140 ps
at tt split between two leaf drivers, the clock balance at ss, the split
again, setup and electrical repair at ss to a margin, hold at ff and tt in
both modes, then setup, antenna jumpers and diodes at ss), `route-detail`, `route`
(antenna rounds and fill, with pin access checked before every reroute; a
detailed route that stops on a pin without access point reruns its
session from its input with that pin freed), `eco` (repair sessions on
the routed database, each on sign-off's extraction of its input for its
corner: antenna buffers beside the gates still over an antenna limit,
then rounds of diodes, the clock slew at tt, two clock balance rounds at ss, a tidy
session at ss with repeaters on the scan clock's long wires, electrical
repair and setup, hold at tt and ff in both modes, three check sessions
at ss that judge each reroute on its own wires, ff hold in both modes,
and the antenna, check and hold sessions once more at the end, where a
session that an antenna session follows leaves the antennas that its
reroute adds to that session; a session whose input, scripts and settings are
unchanged since it last completed is reused) and `gds`. Each stage reruns
only when the content of its inputs or settings changes, and the thread
count is pinned at 8, so a run repeats exactly.

`make clock-report` extracts the database at ss and ff and writes the
insertion delay, skew and ratio-path skew report at both corners.
`make antenna-gds` measures the antenna ratios on the final GDS
(`ANTENNA_GDS_INPUT` and `ANTENNA_GDS_DB` name another GDS and the database
it was written from) and writes `build/brx/antenna_gds/summary.txt`, each
piece over its limit with its pin and net. The flow's LEFs are run-time
copies in `build/brx/kit/` (`flow/kit_lef.py`), which sign-off reads too.
`make signoff` rebuilds the level to GDS, runs `signoff run
signoff/brx.toml` and then the project's own checks on the final database.
`make handoff RUN=name` writes the hand-off views of the final database
into `build/brx/handoff/` with a manifest, and prints the converter clock
offset that the integration notes give for each corner.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, a Python with the `klayout` module in `$PYTHON_EXE`,
and the sky130A PDK with `sky130_fd_sc_hd` and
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
| `scripts/` | floorplan and chain check, clock report, GDS antenna check, scan shift and four-state simulations, worst paths from sign-off's reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
