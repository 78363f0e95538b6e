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

**The block is not signed off.** Release 1.1 (tag `v1.1`, run P28, checks
at commit 1e64d22) is the last release: SIGNOFF OPEN, with mutants (25 of
30 caught against 26) the only open check. Setup and hold are met in both
modes at every corner, with no electrical miss, clean DRC, LVS and
antennas, and the port skew and clock slew met. The own clock report
misses the insertion delay targets and clk_core's and clk_mem's skew at
the slow corner. `make signoff` ran from an empty build folder within one
session: 3 h 31 min of stages and checks.

What release 1.1 changes since release 1.0:
- clk_mem is made by nine clock gates on the clk_core tree, opened every
  other cycle by one enable register, and the clk_smp divider is cleared
  only at the phase wrap through a retiming flop (commit d9babae).
- The top of the clk_core tree is built by the flow's own script, stage by
  stage from the slew-limited loads of the kit's Liberty, every driver
  sized to its load (commit 31f5a18, runs P25 to P27). Taps stay out of
  the bank columns, leaves are filled to 85% of the slew-limited load, and
  a leaf still over 140 ps at global route is split between two parallel
  drivers. The ring node is fenced beside its ports (run P24).
- Global route runs in six one-corner sessions, repairs setup to a 0.3 ns
  margin and electrical limits to 20%, repairs hold in both modes and
  places the antenna diodes. clk_scan's repeater chains are routed there
  as clock nets (commits 562535f and 2600200).
- The routed repair routes each session's changes where they are judged,
  judges every reroute on its extracted wires, and routes again a net that
  stays over a limit on its own wires (commit 562535f).
- Pin access is checked before every reroute, and a detailed route that
  stops on a pin without access point (DRT-1231) reruns its session with
  the pin freed (commit fc581a6).
- The scan shift simulation gives every flop 1 ns from clock to output
  (commit ad3ae5a), and the bench checks the dense latency, resets
  released apart and core resets at each unit's start (commit 6a8c9f2).

The head of `main` adds two things since release 1.1, neither of them in a
release yet:
- The clock balance is decided again where the wires are known
  (`flow/clock_balance.tcl`, commits 9623dcf to bf5895f). At global route
  every balancing chain of the tree stage is taken out, each branch is
  measured bare, and each gets the chain of clock buffers or delay cells
  that brings its latest register to the latest bare branch's; the routed
  repair starts with two more rounds on extracted wires. The leaf splits
  run in a session of their own before and after the balance.
- Every cell that a repair places on a routed database keeps two sites
  free on each side, against the stops on pins without access point.

Run P30 takes release 1.1's tree database through global and detailed
route with the balance (commit 9623dcf) and through the routed repair with
commit 880a94d (`runs/P30-clock-balance.rst`). After its two routed clock
sessions the clock report reads, at ss: clk_mem skew 0.500 ns (release
1.1: 0.936), clk_core skew 0.727 ns (0.810), clk_smp insertion 4.005 ns
(4.142), every ratio-path skew within 0.6 ns, and clk_core and clk_mem
insertion 4.799 and 4.758 ns. The routed repair's later tt session then
put series clock slew buffers on some leaves, and the final database reads
clk_core 4.989 / 0.931 ns and clk_mem 4.922 / 0.662 ns
(`runs/P30-clock-report.txt`), with every ratio-path skew still within
0.6 ns; that repair has to come before the routed balance. Its sign-off (checks at 880a94d) reads
setup met at every corner (ss: the borrowing lockup latch at 0.000 ns, the
worst register path +0.025 ns), hold +0.327 / +0.109 / +0.031 ns at ss /
tt / ff in both modes, no electrical miss, IR drop 0.27% and 0.28%,
clean DRC, LVS and antennas, 107.75 mW, and SIGNOFF OPEN on mutants alone
(27 checks pass). The make run's own checks pass except the clock report. On release 1.1's own final database, two
routed rounds alone (probe P30e) read clk_mem 0.507 ns, clk_core 0.612 ns
and clk_smp 3.987 ns.

![Final layout of run P30](doc/img/brx_final_p30.png)

*Final database of run P30 (written by `flow/picture.tcl` on `final.odb`
and scaled to 800 pixels, supply nets and filler cells hidden): banks 0 to
3 in the west column, 4 to 7 in the east one, the logic in the corridor
between them, the ring node fenced at the east ports, the PLL keep-out at
the south-west corner. Release 1.1's final database (run P28) is in
`doc/img/brx_final_p28.png` and release 1.0's in
`doc/img/brx_final_p20.png`; earlier pictures: P27's in
`doc/img/brx_final_p27.png`, P15's in `doc/img/brx_final_p15.png`, P12e's
in `doc/img/brx_final_p12e.png`, P12's route in `doc/img/brx_route_p12.png`,
P10's in `doc/img/brx_route.png`.*

## Targets and results

Two columns: release 1.0 (run P20, commit 1fa1bd7) and release 1.1 (run
P28, stages at 562535f and 2600200, checks at 1e64d22,
`runs/P28-release-1.1.rst`). Sign-off figures are those of `signoff run
signoff/brx.toml` (parasitics extracted by sign-off; corners ss 1.60 V
100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, one corner a session).
Insertion delay, skew and ratio-path skew are those of `make clock-report`
in the same runs, with parasitics extracted by sign-off's rules at ss and
ff (`runs/P20-clock-report.txt`, `runs/P28-clock-report.txt`). Misses are
in bold.

| Target | Specification | Release 1.0 (P20, 1fa1bd7) | Release 1.1 (P28, 1e64d22) |
|---|---|---|---|
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | 2,813, 2,817 |
| Cells | about 39,000 (ceiling 78,000) | 50,219 synthesized at `LANES` = 10; 66,746 placed | 50,260 synthesized; 71,248 placed |
| func setup WNS, ss / tt / ff | met | +0.025 / +2.820 / +3.429 ns (TNS 0) | +0.027 / +2.350 / +3.440 ns (TNS 0; a lockup latch borrowing time reads 0.000 at ss) |
| func hold WNS, ss / tt / ff | met | +0.268 / +0.138 / +0.099 ns | +0.382 / +0.097 / +0.029 ns |
| shift setup WNS, ss / tt / ff | met | +10.299 / +10.449 / +10.629 ns | +9.564 / +10.025 / +10.332 ns |
| shift hold WNS, ss / tt / ff | met | +0.268 / +0.138 / +0.099 ns | +0.382 / +0.097 / +0.025 ns |
| Slew, capacitance and fanout limits | met | no pin over | no pin over |
| Clock slew | at most 150 ps (sign-off, tt) | 139.3 ps | 135.4 ps |
| Clock port skew | sign-off's bound (1.2 ns) | passes (0.673 ns) | passes (0.930 ns) |
| Insertion delay, slow corner | clk_core 3.5 ns, through a divider 4.0 ns | **6.732**, **6.757** (clk_mem), **6.343** ns (clk_smp) | **4.772**, **4.866**, **4.142** ns |
| Insertion delay, fast corner | as above | 2.547, 2.482, 2.340 ns | 1.757, 1.794, 1.472 ns |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_core **0.683** / 0.286, clk_mem **0.627** / 0.289, clk_smp 0.013 / 0.005, clk_ring **0.739** / 0.266 ns | clk_core **0.810** / 0.305, clk_mem **0.936** / 0.349, clk_smp 0.015 / 0.006, clk_ring 0.483 / 0.173 ns |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | core to mem -0.511 to 0.299, mem to core -0.569 to 0.367, core to smp -0.098 to -0.085, smp to core 0.039 to 0.384 ns | core to mem -0.423 to 0.587, mem to core -0.529 to 0.570, core to smp -0.183 to -0.168, smp to core -0.093 to 0.252 ns |
| Ratio-path skew, fast corner | at most 0.6 ns | within 0.277 ns | within 0.215 ns |
| Die area | at most 7,070,000 um2 (goal) | 2,989.3 x 2,310.24 um (6.91 mm2), cell area 895,951 um2 | 2,988.84 x 2,310.24 um (6.90 mm2), cell area 888,432 um2 |
| Routing, DRC, LVS, antennas | clean | clean | clean (no router violation, no DRC marker) |
| Static IR drop | at most 3% per rail | VPWR 0.28%, VGND 0.29% | VPWR 0.27% (4.91 mV), VGND 0.28% (4.97 mV) |
| Power | each SRAM at 5 mW | 105.32 mW (banks 56.71, clock 19.81) | 107.18 mW (banks 56.70, clock 20.84) |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,543 or 1,544 flops; shift simulation passes | same chains; shift simulation passes |
| Four-state reset simulation | no control output unknown after reset | passes | passes |
| Mutants | 85% of 30 caught | **25 of 30** | **25 of 30** |
| `make signoff` from an empty build folder | within one session | about 9.5 h | 3 h 31 min of stages and checks (4 h 08 min wall time with three stops, `runs/P28-release-1.1.rst`) |

The worst path of each path group at every mode and corner is in
`runs/P20-worst-paths.txt` and `runs/P28-worst-paths.txt` (written by
`scripts/worst_paths.py`); `runs/signoff.csv` holds P28's recorded
figures. The run table and a record of each run that decided something
are in `runs/`.

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`, with release 1.1's figures), with the reference
  model (`model/`) and its generated cases (`tests/cases/`). The interface
  states the outcome wherever two requests meet on one register, bank or
  port, and the bench checks each case that has one outcome. Each case whose
  outcome is free is simulated at one or two alignments only, where the
  bench accepts either outcome (*Comacchio-BRX interface*, *Where requests
  meet*).
- The RTL in `rtl/` (frozen at commit 8a78cee, then changed for the gated
  clk_mem at commit d9babae, for the reasons in that commit and review row
  C1) and the self-checking testbench in `tb/`: all twelve runs pass.
  Coverage: 100% line and branch (run P28).
- Synthesis of the flat design, with the per-unit count from a
  hierarchical pass and the cell budget corrected to it.
- In run P28: setup and hold in both modes at ss, tt and ff, electrical
  limits, clock slew, port skew, DRC, LVS, antennas, routing, IR drop,
  power, crossings, equivalence, gate simulation, coverage, bench and RTL
  match; the scan shift and four-state simulations and the floorplan and
  routed checks on the final database, each with its self-test.
- The flow from synthesis to GDS and sign-off in one session from an empty
  build folder (run P28), with a stamp for each stage that follows the
  content of its inputs and settings and the thread count pinned at 8.
- CI time: `.ci/run` passed in 19 min 11 s at commit 093ecee in a clean
  clone on an otherwise idle machine (placement 895 s), and in 1,058 s at
  commit 880a94d in a clean clone beside run P30's routed repair (at the
  lowest priority), with the checks
  after stitching side by side (commit 1e64d22); 28 min 25 s at commit
  d86d728. 930 s of placement's 1,120 s in a CI run at four threads go to
  the timing-driven placement's repair of the core reset net (11,396
  pins). Buffering that net before placement took CI to 8 min 43 s, but
  the tree stage then read clk_core 0.39 ns later and stopped in its
  clk_smp balancing (probe P29a, `runs/P29a-reset-tree-placement.rst`), so
  that change was taken back out.

Open:
- **Sign-off**: SIGNOFF OPEN on mutants alone.
- **Mutants**: 25 of 30 caught against 26 needed. A check of the dense
  run's latency against the specification's 2,817 cycles catches the
  inverted beamspace gate enable. None of the five survivors changes a
  port in any cycle of the twelve runs (`signoff/pending` gives each one's
  reason): one holds the configuration reset synchronizer's first stage
  at 1, whose early release the ring side's later release hides, and four
  remove the reset of datapath registers that are loaded before any use.
  With five times the tools' time-outs (`patience = 5`, not kept) the
  prover still left all five undecided.
- **Insertion delay and domain skew** at the slow corner, after four
  designed attempts: P8 (restructured trees, 6.82 ns), P13 (clk_mem gated
  off the clk_core tree, 7.84 ns at the tree), P14 (clones of the large
  clock gates, 7.06 ns) and the designed top of the tree (runs P25 to
  P28), and then the balance on routed parasitics (run P30, probe P30e).
  Best insertion: P27's 4.681 ns on clk_core, P30e's 4.742 ns on clk_mem
  and P30e's 3.987 ns on clk_smp at ss, against 3.5 and 4.0 ns. Best skew:
  P30e's 0.612 ns on clk_core and P30's 0.500 ns on clk_mem (within
  target, but on no signed-off database yet). What limits it: eleven or
  twelve stages from the pin to the latest register at 0.3 to 0.6 ns each;
  tap and root arms over their driver's load once routed (29 nets at
  global route, 23 of them to one far branch driver, most of them bank gate
  clones in the channels, their guides up to 2.8 times their pins' half
  perimeter), which set the target for every other branch; and in P30 the
  routed balance's first round, which judges a chain by its pin-to-pin
  delay and overshot, and clk_smp's partner branches, put early and left
  0.17 ns short. A tree stage that measured the arms round the banks made
  28 taps and a fourth trunk repeater, and was taken back out (probe
  P32t). Every fast-corner figure is met.
- **Hold margin at ff**: +0.029 ns functional and +0.025 ns in the shift
  mode (release 1.0: +0.099 ns). The routed repair repairs only a negative
  slack at ff, and its last ff sessions read +0.027 and +0.023 ns. The
  chains are stitched by clock gate before the tree stage clones the
  gates, so 2,336 hops pass between two clones of one gate without a
  lockup latch (counted on run P27's netlist); their hold rests on the
  hold repair alone, and the scan shift simulation, with flops at 1 ns
  from clock to output, does not judge it.
- **Cell count**: 50,260 against the first estimate of 39,000, with `LANES`
  at its minimum of 10 (`doc/plan.rst`, *Cell budget*); 71,248 placed.
- **Routing stops on pins without access point**: in runs P28 and P30 the
  antenna stage stopped three times each (DRT-1231) on register reset pins
  beside diodes it had just placed, although the pin access check passed
  them; each stop reran the stage from its input (about 10 minutes each).
  P30 kept one free site beside every cell placed on a routed database;
  the head keeps two, the padding with which every freed pin routed at the
  next attempt (commit 2f33b43), not yet run through routing.

- **Stray congestion reports**: the router writes a congestion report
  under a garbled file name into the working folder during some
  incremental routes (three during P30's routed repair, always the same
  congested spot by the trunk); the calls that name no report file were
  given one (commit 911975b), but these three came from a call not yet
  found. They hold no result and are not committed.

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
settings: placing without timing was slower, since its electrical repair
then met every violation with the scan enable net joined (37 minutes,
against 15 for the whole timing-driven stage,
`runs/P17p-ci-placement-probe.rst`).

Single stages are `make synth`, `floorplan`, `place`, `scan`, `cts` (the
designed top of the clk_core tree, balancing, repair, hold, and
shift-mode hold at ss, ff and tt one corner a session), `route-global`
(sessions of one corner and one mode each: register clock pins over 140 ps
at tt split between two leaf drivers, the clock balance at ss, the split
again, setup and electrical repair at ss to a margin, hold at ff and tt in
both modes, then setup and antenna diodes at ss), `route-detail`, `route` (antenna rounds and fill, with pin access
checked before every reroute; a detailed route that stops on a pin
without access point reruns its session from its input with that pin
freed), `eco` (repair sessions on the routed database, each on sign-off's
extraction of its input for its corner: two clock balance rounds at ss,
each routed; a tidy session at ss with
repeaters on the scan clock's long wires, electrical repair and setup,
routed at once; tt hold with the clock slew, ff hold, shift-mode hold at
tt and ff, routed together; three check sessions at ss that judge each
reroute on its own wires; ff hold in both modes again at the end; a
session whose input, scripts and settings are unchanged since it last
completed is reused) and `gds`. Each stage reruns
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
