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

**The block is not signed off: the project's clock report misses three
slow-corner targets on the final database of run P38.** On P38's final database (stages to the antenna stage at 5accc62,
routed repair at 7113e6f, `runs/P38-antenna-flow-signoff.rst`)
`signoff run signoff/brx.toml` reads SIGNOFF PASS on all 28 of its checks:
setup and hold are met in both modes at ss, tt and ff, no pin is over its
slew, capacitance or fanout limit, DRC, LVS, routing and antennas are
clean, and clock slew, port skew, IR drop, power and mutants are within
their limits. The project's GDS antenna check reads 0 nets over the
technology LEF's antenna rules on P38's final GDS, and its self-test
passes. The project's own checks pass except three items of the clock
report at ss: clk_core's latest sink at 4.483 ns against 3.5 ns, clk_mem's
at 4.839 ns against 4.0 ns, and the skew within clk_mem at 0.854 ns
against 0.6 ns. The last is new in P38: a diode that the last antenna
session put on a clock leaf net pushed one register clock pin over the
clock slew limit, and the flow's mend, a series buffer on that leaf, made
its three sinks 0.28 ns later. The misses stand in `signoff/pending` and
under Open below.

P38 is `make gds` from an empty build folder in a clean clone, with the
routed repair run three times on the same antenna stage output as its last
steps were mended (`runs/P38-antenna-flow-signoff.rst`), so it is not the
one uninterrupted run from an empty build folder that the project takes
as a release, and no release has been made from it. Release 1.1 (tag
`v1.1`, run P28) is the last release. It holds the RTL before commit
af2a8b8, whose two faults the head repairs, and its flow counted each
antenna diode as a gate, so its GDS is not known to meet the antenna
rules; it is superseded by P38's database.

![Final database of run P38](doc/img/brx_final_p38.png)

*Final database of run P38 (written by `flow/picture.tcl` on `final.odb`
and scaled to 800 pixels, supply nets and filler cells hidden): banks 0 to
3 in the west column, 4 to 7 in the east one, the logic in the corridor
between them, the ring node fenced at the east ports, the PLL keep-out at
the south-west corner. Earlier runs' pictures are in `doc/img/`.*

## Targets and results

Two columns of results: release 1.1 (run P28, stages at 562535f and
2600200, checks at 1e64d22, `runs/P28-release-1.1.rst`), which holds the
RTL before the repairs of commit af2a8b8, and run P38, the head's RTL and
flow (stages to the antenna stage at 5accc62, routed repair, GDS and
checks at 7113e6f, `runs/P38-antenna-flow-signoff.rst`). Sign-off figures
are those of `signoff run signoff/brx.toml` (parasitics extracted by
sign-off; corners ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, one
corner a session). Insertion delay, skew and ratio-path skew are those of
`make clock-report` on the same final databases, with parasitics
extracted by sign-off's rules at ss and ff (`runs/P28-clock-report.txt`,
`runs/P38-clock-report.txt`). Misses are in bold.

| Target | Specification | Release 1.1 (P28) | Run P38 |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (mutants) | SIGNOFF PASS, 28 checks |
| Own checks in `make signoff` | pass | **clock report: 17 pass, 5 fail** (insertion and skew at ss) | **clock report: 19 pass, 3 fail** (clk_core and clk_mem insertion, clk_mem skew, at ss); the others pass, the GDS antenna check among them |
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | 2,813 (workload) |
| Cells | about 39,000 (ceiling 78,000) | **50,260** synthesized; 71,248 placed | **50,230** synthesized; 69,817 placed |
| func setup WNS, ss / tt / ff | met | 0.000 / +2.350 / +3.440 ns (register paths +0.027 ns at ss) | 0.000 / +2.507 / +3.611 ns (register paths +0.052 ns at ss) |
| func hold WNS, ss / tt / ff | met | +0.382 / +0.097 / +0.029 ns | +0.390 / +0.175 / +0.074 ns |
| shift setup WNS, ss / tt / ff | met | +9.564 / +10.025 / +10.332 ns | +9.929 / +10.208 / +10.445 ns |
| shift hold WNS, ss / tt / ff | met | +0.382 / +0.097 / +0.025 ns | +0.390 / +0.153 / +0.049 ns |
| Slew, capacitance and fanout limits | met | no pin over | no pin over |
| Clock slew | at most 150 ps (sign-off, tt) | 135.4 ps | 138.2 ps |
| Clock port skew | sign-off's bound (1.2 ns) | 0.930 ns | 0.571 ns (clk_scan, shift, ss; func at most 0.109 ns) |
| Insertion delay, slow corner (clk_core, clk_mem, clk_smp) | 3.5 ns on clk_core, 4.0 ns through a divider | **4.772**, **4.866**, **4.142** ns | **4.483**, **4.839**, 3.903 ns |
| Insertion delay, fast corner | as above | 1.757, 1.794, 1.472 ns | 1.659, 1.792, 1.383 ns |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_core **0.810** / 0.305, clk_mem **0.936** / 0.349, clk_smp 0.015 / 0.006, clk_ring 0.483 / 0.173 ns | clk_core 0.352 / 0.144, clk_mem **0.854** / 0.338, clk_smp 0.019 / 0.008, clk_ring 0.100 / 0.038 ns |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | core to mem -0.423 to 0.587, mem to core -0.529 to 0.570, core to smp -0.183 to -0.168, smp to core -0.093 to 0.252 ns | core to mem -0.365 to 0.513, mem to core -0.262 to 0.412, core to smp -0.466 to -0.447, smp to core 0.340 to 0.467 ns |
| Ratio-path skew, fast corner | at most 0.6 ns | within 0.215 ns | within 0.241 ns |
| Die area | at most 7,070,000 um2 (goal) | 2,988.84 x 2,310.24 um (6.90 mm2), cell area 888,432 um2 | 2,989.3 x 2,310.24 um (6.91 mm2), cell area 884,625 um2, 48.8% of the core without fill |
| Routing, DRC, LVS, antennas | clean | clean by sign-off; not measured on the GDS | clean by sign-off (0 router violations, 0 DRC markers, LVS clean); **0 nets over** the antenna rules by the GDS antenna check |
| Static IR drop | at most 3% per rail | VPWR 0.27% (4.91 mV), VGND 0.28% (4.97 mV) | VPWR 0.277% (4.99 mV), VGND 0.275% (4.95 mV) |
| Power | each SRAM at 5 mW | 107.18 mW (banks 56.70, clock 20.84) | 104.92 mW (banks 56.70, clock-tree cells 19.07) |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,543 or 1,544 flops; shift simulation passes | same chains; shift simulation passes |
| Four-state reset simulation | no control output unknown after reset | passes | passes |
| Mutants | 85% of 30 caught | **25 of 30** | 27 of 30 |
| `make signoff` from an empty build folder | within one session | 3 h 31 min of stages and checks | 3 h 57 min of stages to a first final GDS, 21 min of mended last routed steps, then 20 min of sign-off beside about half an hour of the GDS antenna check and the own checks, in one session |

At ss the functional setup WNS of 0.000 ns is a scan lockup latch that
borrows time (`u_report.waiting[124]_reg` to `scan_lockup_1_0`); the
worst register path in sign-off's report is `u_clocks.phase[0]_reg` to
`u_peak.wr_data[123]_reg` at +0.052 ns. The worst path of each path group
at every mode and corner is in `runs/P28-worst-paths.txt` and
`runs/P38-worst-paths.txt` (written by `scripts/worst_paths.py`).
`runs/signoff.csv` holds P38's recorded figures. The run table and a
record of each run that decided something are in `runs/`.

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with run P38's figures), with the reference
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
- Mutants: 27 of 30 caught (26 needed), in P38's sign-off. The three
  survivors each remove the reset of a datapath register that is loaded
  before any use (brx_fft_diagonal `re_sum_q`, brx_cmul `re`,
  brx_magnitude `smaller`).
- Antennas on the GDS: on P38's final database sign-off's antenna check
  passes with the run-time LEF copies, and the project's GDS antenna check
  reads 0 nets over the technology LEF's rules on its final GDS (1,560 s
  at four threads), with its self-test passing. The flow gives
  check_antennas and sign-off a copy of the cell LEF whose diode has no
  gate area (its drawing has none) and 0.06 um2 of gate on each SRAM
  input, inserts jumpers before diodes at global route, and starts and
  ends its routed repair with an antenna session that puts a buffer beside
  each gate still over its limit, then rounds of diodes
  (`runs/P37-antenna-model.rst`, `runs/P38-antenna-flow-signoff.rst`).
- Hand-off views of P38's final database: `make handoff RUN=P38` in the
  run's clone at commit 7113e6f (`doc/integration.rst`, *Views*).
- The flow from synthesis to GDS and sign-off, with a stamp for each stage
  that follows the content of its inputs and settings and the thread count
  pinned at 8. P38's stages took 3 h 57 min to a first final GDS on this
  machine, and sign-off 20 minutes.
- The GDS antenna check (`make antenna-gds`, in `make signoff`): the
  technology LEF's partial side-area and cut rules on the final GDS, layer
  by layer in the order of processing, with the SRAMs' own drawing; its
  self-test must fail a wire whose diode only a higher metal joins and
  pass the same wire with its diode joined on met1.
- CI: `.ci/run` passes at commit d09a89f in a clean clone with an empty
  HOME.

Open:
- **Sign-off, on the clock report at the slow corner**: the block is not
  signed off. On P38's final database `signoff run` reads SIGNOFF PASS
  (28 checks), and the project's own checks pass except three items of
  the clock report at ss: clk_core's insertion 4.483 ns against 3.5 ns,
  clk_mem's 4.839 ns against 4.0 ns, and the skew within clk_mem 0.854 ns
  against 0.6 ns (`runs/P38-clock-report.txt`; the row in
  `signoff/pending`). clk_smp's insertion, 4.090 ns in P36, is 3.903 ns.
  The clk_mem figures come from one leaf: the last antenna session of the
  routed repair gives clock nets no buffer and put a diode on
  `clk_leaf_595`, whose driver reaches `u_cube.g_bank[7].u_bank.wr_data_q[26]_reg`
  over 642 um of wire; its clock slew at tt then read 151.48 ps against
  150 ps, and the clock_slew session after it, which could not split the
  leaf (the copy would have stood 472 um from its pins), put a clock
  buffer in series, 0.28 ns at ss. Without that session sign-off fails
  the clock slew (P38's first final database). The insertion delay has
  been missed after designed attempts in P8 (restructured trees,
  6.82 ns), P13 (clk_mem gated off the clk_core tree), P14 (clones of the
  large clock gates), the designed top of the tree (P25 to P28) and the
  balance on routed parasitics (P30, P33, P36). What limits it: eleven or
  twelve stages from the pin to the latest register at 0.26 to 0.49 ns
  each, and the balancing cells that bring every branch to the latest bare
  branch (0.432 ns on P38's latest clk_core sink). Every fast-corner figure
  is met.
- **CI time**: `.ci/run` took 1,383 s at commit d09a89f in a clean clone,
  held to seven cores of an otherwise idle machine (1,819 s at 5accc62
  beside run P38), over the 20-minute aim. Its longest
  step is the flow's placement with the channels blocked. In an earlier
  CI run at four threads, 930 s of placement's 1,120 s went to the
  timing-driven repair of the core reset net (11,396 pins); buffering that
  net before placement made the tree stage read clk_core 0.39 ns later
  (`runs/P29a-reset-tree-placement.rst`).
- **Release 1.2**: not made. P38's routed repair was run three times on
  the same antenna stage output, and a release needs one uninterrupted
  `make signoff` from an empty build folder at the head.
- **Cell count**: 50,230 synthesized against the first estimate of
  39,000, with `LANES` at its minimum of 10 (`doc/plan.rst`, *Cell
  budget*); 69,817 placed in P38. Both are within the ceiling of 78,000.
- **Routed clock balance**: the second routed round carries each branch's
  measured ratio over to chains of other cells, and its target can be set
  by a branch whose own leaves spread widely, since the leaves under a
  gate clone are not balanced among themselves (probe P34b). Neither fault
  is mended in the flow.
- **Hold margin at ff**: +0.074 ns functional and +0.049 ns in the shift
  mode in P38. The routed repair repairs only a negative slack. The chains
  are stitched by clock gate before the tree stage clones the gates, so
  about 2,300 hops pass between two clones of one gate without a lockup
  latch (2,336 counted on run P27's netlist); their hold rests on the
  hold repair alone, and the scan shift simulation, with flops at 1 ns
  from clock to output, does not judge it.
- **Setup margin at ss**: the worst register path has +0.052 ns
  (`u_clocks.phase[0]_reg` to `u_peak.wr_data[123]_reg`).
- **Slew margin**: sign-off's timer read 1.502 ns where the flow's read
  1.4969 ns on the same extraction rules (P38), so the routed repair ends
  with a step that works to 1.485 ns at ss (`flow/eco_margin.tcl`). That
  step repeats the check session's driver sizing in a file of its own, so
  that the sessions before it were reused by their keys.
- **A timing estimate not traced**: P38's last antenna session printed
  setup -30.126 ns at ss before extraction, with its new nets
  unextracted; the next session's extraction of the same database read
  0.000 ns (the lockup latch), and sign-off passed. Its cause is not known.
- **Routing stops on pins without access point**: every run since P28
  has stopped two to four times in the antenna stage (DRT-1231) on
  register reset pins that the pin access check passed (P38: twice). The
  stage reruns from its input with the pins freed, up to ten times. A
  diode on a reset net sends the whole net back to the detailed router,
  and that is where the stops fall.
- **Stray congestion reports**: in earlier runs' routed sessions the
  router wrote a congestion report under a garbled file name into the
  working folder (three in P30's routed repair). Every global route call
  of the flow names its report file, and the source is not found. P36 and
  P38 left none.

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
the antenna and check sessions once more at the end, then the clock slew
at tt again, three check sessions and ff hold in both modes, where a
session that an antenna session follows leaves the antennas that its
reroute adds to that session; then, twice, a margin step at ss that sizes
up the driver of each net with a load pin within 1% of the slew limit;
a session whose input, scripts and settings are
unchanged since it last completed is reused) and `gds`. A reroute's
detailed route reuses the access points of the pin access check just
before it. Each stage reruns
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
