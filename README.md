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

**The block is not signed off.** Release 1.0 (tag `v1.0`, run P20) is the
last release: SIGNOFF OPEN, with mutants (25 of 30 caught against 26) the
only open check, setup and hold met in both modes at every corner, and
the clock report missing the insertion delay and domain skew targets at
the slow corner. The head of `main` carries a new clock structure and a
shorter route, run once from an empty build folder in one session (run
P27, final stages at commit fc581a6): SIGNOFF FAIL. Against release 1.0 it
takes about 2 ns less insertion delay on every clock at ss and 4 h 41 min
of stages instead of about 9.5 h, but it misses setup at ss by 0.399 ns,
hold at ff by 0.013 ns, the capacitance limit on one net, the shift-mode
port skew, clk_mem's skew and one clk_core to clk_mem crossing. Release
1.1 has not been made.

What the head of `main` changes since release 1.0:
- clk_mem is made by nine clock gates on the clk_core tree, opened every
  other cycle by one enable register, and the clk_smp divider is cleared
  only at the phase wrap through a retiming flop (commit d9babae).
- The top of the clk_core tree is built by the flow's own script, stage by
  stage from the slew-limited loads of the kit's Liberty, every driver
  sized to its load (commit 31f5a18). Taps stay out of the bank columns
  when most of their branch drivers do, leaves are filled to 85% of the
  slew-limited load, and a leaf still over 140 ps at global route is split
  between two parallel drivers (commits 6815426 to 5dd731a, run P26). The
  ring node is fenced beside its ports (run P24).
- Global route runs in six one-corner sessions with hold repaired in both
  modes and antenna diodes placed there; the routed repair is one pass;
  pin access is checked before every reroute, and a detailed route that
  stops on a pin without access point (DRT-1231) runs its session again
  with the pin freed (commits bbd7e92 and fc581a6).

![Final layout of run P27](doc/img/brx_final_p27.png)

*Final database of run P27 (written by `flow/picture.tcl` on `final.odb`
and scaled to 800 pixels, supply nets and filler cells hidden): banks 0 to
3 in the west column, 4 to 7 in the east one, the logic in the corridor
between them, the ring node fenced at the east ports, the PLL keep-out at
the south-west corner. Release 1.0's final database is in
`doc/img/brx_final_p20.png`; earlier pictures: P15's in
`doc/img/brx_final_p15.png`, P12e's in `doc/img/brx_final_p12e.png`, P12's
route in `doc/img/brx_route_p12.png`, P10's in `doc/img/brx_route.png`.*

## Targets and results

Two columns: release 1.0 (run P20, commit 1fa1bd7) and the head's flow
(run P27, commit fc581a6, `runs/P27-one-session-run.rst`). Sign-off figures
are those of `signoff run signoff/brx.toml` (parasitics extracted by
sign-off; corners ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, one
corner a session). Insertion delay, skew and ratio-path skew are those of
`make clock-report` in the same runs, with parasitics extracted by
sign-off's rules at ss and ff (`runs/P20-clock-report.txt`,
`runs/P27-clock-report.txt`). Misses are in bold.

| Target | Specification | Release 1.0 (P20, 1fa1bd7) | Head (P27, fc581a6) |
|---|---|---|---|
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | 2,813, 2,817 |
| Cells | about 39,000 (ceiling 78,000) | 50,219 synthesized at `LANES` = 10; 66,746 placed | 50,260 synthesized; 71,738 placed |
| func setup WNS, ss / tt / ff | met | +0.025 / +2.820 / +3.429 ns (TNS 0) | **-0.399** (7 endpoints, TNS -1.010) / +2.362 / +3.374 ns |
| func hold WNS, ss / tt / ff | met | +0.268 / +0.138 / +0.099 ns | +0.267 / +0.029 / **-0.013** ns (one scan hop) |
| shift setup WNS, ss / tt / ff | met | +10.299 / +10.449 / +10.629 ns | +8.776 / +9.480 / +9.966 ns |
| shift hold WNS, ss / tt / ff | met | +0.268 / +0.138 / +0.099 ns | +0.267 / +0.029 / **-0.013** ns |
| Slew, capacitance and fanout limits | met | no pin over | **one net at 405.8 fF** (7 slew pins at ss on it) |
| Clock slew | at most 150 ps (sign-off, tt) | 139.3 ps | 136.9 ps |
| Clock port skew | sign-off's bound (1.2 ns) | passes (0.673 ns) | **1.603 ns** in the shift mode at ss |
| Insertion delay, slow corner | clk_core 3.5 ns, through a divider 4.0 ns | **6.732**, **6.757** (clk_mem), **6.343** ns (clk_smp) | **4.681**, **4.902**, **4.075** ns |
| Insertion delay, fast corner | as above | 2.547, 2.482, 2.340 ns | 1.729, 1.805, 1.455 ns |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_core **0.683** / 0.286, clk_mem **0.627** / 0.289, clk_smp 0.013 / 0.005, clk_ring **0.739** / 0.266 ns | clk_core **0.723** / 0.280, clk_mem **0.983** / 0.368, clk_smp 0.015 / 0.006, clk_ring 0.467 / 0.168 ns |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | core to mem -0.511 to 0.299, mem to core -0.569 to 0.367, core to smp -0.098 to -0.085, smp to core 0.039 to 0.384 ns | core to mem -0.432 to **0.617**, mem to core -0.550 to 0.589, core to smp -0.244 to -0.229, smp to core -0.023 to 0.322 ns |
| Ratio-path skew, fast corner | at most 0.6 ns | within 0.277 ns | within 0.217 ns |
| Die area | at most 7,070,000 um2 (goal) | 2,989.3 x 2,310.24 um (6.91 mm2), cell area 895,951 um2 | same die, cell area 888,548 um2 |
| Routing, DRC, LVS, antennas | clean | clean | clean (no router violation, no DRC marker) |
| Static IR drop | at most 3% per rail | VPWR 0.28%, VGND 0.29% | VPWR 0.273% (4.91 mV), VGND 0.277% (4.98 mV) |
| Power | each SRAM at 5 mW | 105.32 mW (banks 56.71, clock 19.81) | 107.30 mW (banks 56.70, clock 20.87) |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,543 or 1,544 flops; shift simulation passes | same chains; **shift simulation fails** on chains 6 and 7 (1,540 and 1,541 bits) |
| Four-state reset simulation | no control output unknown after reset | passes | passes |
| Mutants | 85% of 30 caught | **25 of 30** | **24 of 30** |
| `make signoff` from an empty build folder | within one session | about 9.5 h | 4 h 41 min of stages (5 h 23 min wall time with four stops to correct the flow) |

The worst path of each path group at every mode and corner is in
`runs/P20-worst-paths.txt` and `runs/P27-worst-paths.txt` (written by
`scripts/worst_paths.py`); `runs/signoff.csv` holds P27's recorded
figures (release 1.0's are in the tag). The run table and a record of each
run that decided something are in `runs/`.

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with release 1.0's figures), with the reference
  model (`model/`) and its generated cases (`tests/cases/`). The interface
  states the outcome wherever two requests meet on one register, bank or
  port, and the bench checks each case that has one outcome. Each case whose
  outcome is free is simulated at one or two alignments only, where the
  bench accepts either outcome (*Comacchio-BRX interface*, *Where requests
  meet*).
- The RTL in `rtl/` (frozen at commit 8a78cee, then changed for the gated
  clk_mem at commit d9babae, for the reasons in that commit and review row
  C1) and the self-checking testbench in `tb/`: all twelve runs pass on the
  RTL of the head. Coverage: 100% line and branch (run P27).
- Synthesis of the flat design, with the per-unit count from a
  hierarchical pass and the cell budget corrected to it.
- In run P27, on the head's flow: DRC, LVS, antennas, routing, clock slew,
  IR drop, power, crossings, equivalence, gate simulation, coverage, bench
  and RTL match; the four-state simulation and the floorplan and routed
  checks on the final database.
- The flow from synthesis to GDS in one session from an empty build
  folder, with a stamp for each stage that follows the content of its
  inputs and settings and the thread count pinned at 8.
- Hand-off views from `make handoff` (GDS, LEF abstract, Liberty at ss, tt
  and ff, netlists with and without supplies, SPEF at each corner, SDC of
  both modes, manifest), built for release 1.0 from P20's final database.
  None has been built from P27.

Open:
- **Sign-off**: release 1.0 is SIGNOFF OPEN (mutants); the head's flow is
  SIGNOFF FAIL in run P27.
- **Setup at ss and hold at ff on the head's flow** (run P27): 7 endpoints
  in the Doppler 1 dechirp miss setup by up to 0.399 ns, and one bank
  scan hop misses hold by 0.013 ns. The routed repair left a quarter of
  its nets unrouted until one late reroute (3,846 s), whose wires read
  1.058 ns worse than the estimate it had repaired against; its last
  session repaired on the estimate again and was not judged on extracted
  wires.
- **One net over its capacitance limit** (run P27):
  `g_doppler[1].u_doppler.u_stage1.line[784]_reg/Q` at 405.8 fF, with
  3.968 ns of slew at ss.
- **Shift-mode port skew and the scan shift simulation** (run P27): the
  clk_smp registers arrive 1.603 ns after the clk_scan mean at ss (limit
  1.2 ns), behind four delay cells (3.26 ns) that the tree stage's
  shift-mode balancing put ahead of the clk_smp mux's scan input; chains 6
  and 7 shift two and three bits short in the netlist simulation. The
  link between the two is not yet traced.
- **Mutants**: 24 of 30 caught against 26 needed, on the gated-clk_mem RTL
  (release 1.0 had 25 of 30). None of the six survivors changes a port
  (`signoff/pending` gives each one's reason): an inverted enable at the
  beamspace's clock gate only delays the list by two cycles within the
  specified bound; one holds the configuration reset synchronizer's first
  stage at 1, whose early release the ring side's later release hides; and
  four remove the reset of datapath registers that are loaded on every
  clock edge before any use.
- **Insertion delay and domain skew** at the slow corner, after four
  designed attempts. P8 (restructured trees, 6.82 ns), P13 (clk_mem gated
  off the clk_core tree, 7.84 ns at the tree), P14 (clones of the large
  clock gates, 7.06 ns) and the designed top of the tree (runs P25 to P27).
  Best figure: P27's 4.681 ns on clk_core, 4.902 ns on clk_mem and
  4.075 ns on clk_smp at ss, against 3.5 and 4.0 ns; skew 0.723 ns on
  clk_core and 0.983 ns on clk_mem. What limits it: ten to twelve stages
  from the pin to the latest register at 0.3 to 0.58 ns each, tap arms that
  the router takes round the bank columns into the channels (1,711 um for
  773 um between the pins on P27's latest clk_core path), balancing cells
  chosen at the placement estimate that end up on the latest branches
  once routed, and the bank leaves, whose registers line a bank's edge,
  split at global route and then given a series buffer in the routed
  repair. Every fast-corner figure is met.
- **Cell count**: 50,260 against the first estimate of 39,000, with `LANES`
  at its minimum of 10 (`doc/plan.rst`, *Cell budget*).
- **Routing stops on pins without access point**: in run P27 the
  detailed router stopped (DRT-1231) on register reset pins that the pin
  access check had passed, five times in all; each stop reran its session
  from its input (three times in the antenna stage, 3,440 s in all).
- **CI time**: `.ci/run` passed in 28 min 25 s at commit d86d728 in a
  clean clone on an otherwise idle machine (placement 1,159 s there, beside
  the tests), in 24 min 53 s at commit 8463f23 and in 29 min 29 s at
  commit f057b63, against the 20-minute aim. Placement is its longest
  step.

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

Single stages are `make synth`, `floorplan`, `place`, `scan`, `cts` (the
designed top of the clk_core tree, balancing, repair, hold, and
shift-mode hold at ss, ff and tt one corner a session), `route-global`
(six sessions of one corner and one mode each: setup and electrical repair
at ss, hold at ff and tt in both modes with register clock pins over
140 ps at tt split between two leaf drivers, then setup and antenna diodes
at ss), `route-detail`, `route` (antenna rounds and fill, with pin access
checked before every reroute; a detailed route that stops on a pin
without access point reruns its session from its input with that pin
freed), `eco` (one pass of repair sessions on the
routed database, each on sign-off's extraction of its input for its
corner: a tidy session at ss with repeaters on the scan clock's long
wires, electrical repair and setup; ff and tt hold, the tt session also
the clock slew; shift-mode hold at ff and tt; the tidy session again on
the rerouted wires; a session whose input, scripts and settings are
unchanged since it last completed is reused) and `gds`. Each stage reruns
only when the content of its inputs or settings changes, and the thread
count is pinned at 8, so a run repeats exactly.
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
