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
the slow corner. Release 1.1's RTL has the two faults that the head
repairs (below), so its database does not hold the head's RTL. The one
layout of the repaired RTL, run P34, reads SIGNOFF FAIL on setup and slew
in one channel between banks (below); the head's floorplan keeps logic
out of those channels, and has not yet been run to sign-off.

The head's RTL (commit af2a8b8) repairs two faults:
- **Strobe at the hand-over edge.** The working copy of the settings now
  also loads in the cycle that hands a list to the report. Before, a
  strobe sampled at that edge was accepted before the copy loaded, so the
  next burst ran on the settings of the burst before, and with bursts
  disabled during the burst it was still accepted. The same held for a
  strobe at the first idle edge after a waiting list.
- **Ring reset beside a strobe.** The core side of the configuration now
  takes the ring reset at the data input of its clk_core synchronizer, so
  the working copy changes only at clk_core edges. Before, the ring reset
  cleared it asynchronously, and `enable` could rise between two edges
  while the sequencer's state, capture start and burst count, which the
  ring reset does not clear, took it at different times. The sequencer
  could then wait in CAPTURE with no capture running until a core reset.

The bench's backpressure run now strobes at three hand-over edges, and its
reset_ring run drops the ring reset at eight points beside a strobe while
bursts are disabled (commit b680ff6). On the RTL before the repairs the two
runs fail 21 and 8 checks, and each repair alone clears only its own run.
All twelve runs pass. `signoff run --only lock,design,bench,coverage,mutants`
at b680ff6 reads 26 of 30 mutants caught, with the mutant that holds the
core-side synchronizer's first stage at 1 now caught by the reset_ring
run, so mutants is no longer a pending item (commit f49f47c). The
interface states the new rules and six clarifications that need no RTL
change (commit 9853f50).

**Run P34** (`runs/P34-rtl-repairs-layout.rst`) is the first layout of
the repaired RTL: `make signoff` from an empty build folder at commit
af2a8b8 with the flow as it stood before commit 0176869, in a clean
clone that was moved to later
commits while it ran (synthesis at the head gives the same netlist, byte
for byte). It was stopped once in its routed repair, at the end of a
session, and resumed in the next from its build folder, so it is not a run
from an empty folder in one session and not a release. `signoff run` on
its final database (checks at commit bc670de) reads **SIGNOFF FAIL** on
two checks:
- **slack**: setup at ss -0.246 ns, 15 of 25,482 endpoints (TNS
  -1.377 ns), all in Doppler engine 1's dechirp multiplier
  (`angle[2]_reg` to `u_multiply.im_carry_q[13]_reg`);
- **electrical**: three routed nets over the slew and capacitance limits
  in both modes, 21 pins at ss, the worst
  `u_cube.g_bank[5].u_bank.rd_data[1]_reg/SCD` at 3.98 ns against 1.5 ns.

DRC (0 markers), LVS and antennas are clean, with 0 router violations.
Every other check passes: hold at every corner in both modes (worst
+0.052 ns, shift mode at ff), clocks (clock slew 135.7 ps at tt, port
skew 0.617 ns), IR drop (0.278%, 5.0 mV), power (108.10 mW, banks 56.70,
clock 21.51), crossings, equivalence, gate simulation, coverage, bench
and mutants (26 of 30 caught). The die is 2,989.3 x 2,310.24 um with
71,986 placed cells (cell area 895,299 um2) and 3.642 m of wire.
The own checks on the final database and netlist pass: the scan shift
simulation, the four-state simulation and the floorplan and routed checks
(12 pass), each with its self-test, and the clock report's self-test. The
clock report itself fails (below).

Both misses come from one place (probe P34b, in the record). The
channel between banks 5 and 6 held 2,323 logic cells after the first
check session, most of them Doppler engine 1's, and the six channels
between banks 5,180 (4,488 after placement). A
channel is 100 um high and 683 um long and reaches the corridor only
through its west mouth, so nets from deep inside it are routed round the
bank column: the three nets over the limits have 2,276 to 2,494 um of wire
for pins 354 to 550 um apart. The routed repair's check sessions repair
their setup on the estimate and route them again, with the same detours:
their inputs read -0.426, -0.292 and -0.548 ns at ss, and the last reroute
goes to sign-off unjudged. Run P33x failed in the same place. Probe P35p
(to global route, six threads, `runs/P35p-channel-blockage-probe.rst`)
put a soft blockage over the whole of each channel between banks: the
channels then held 609 cells after placement, setup at ss read +0.222 ns
after placement (P34: -0.162 ns), and global route ended with 0 slew and
0 capacitance pins (P34: 13 and 1). Commit 0176869 makes it the flow's.
No run has yet taken it to a routed database.

The routed clock rounds also made the skew worse (clock report on the
database after them, `runs/P34-clock-report-balanced.txt`): at ss
clk_core 0.914 and clk_mem 0.859 ns, where the global route had read 0.680
and 0.773 ns. The second round's target was set by one branch whose own
four sinks spread 0.52 ns, and its prediction carried a ratio learned on
clkbuf_8 chains over to chains of delay cells, so 37 branches overshot by
0.12 ns on average and up to 0.27 ns (probe P34b). On the final
database (`runs/P34-clock-report.txt`) the clock report reads at ss clk_core 5.114 / **0.905** ns, clk_mem 5.044 / **0.864** ns,
clk_smp 3.767 ns (met), clk_ring skew **0.849** ns, core to smp
**-0.739** to -0.719 and smp to core 0.495 to **0.839** ns; core to mem
and mem to core stay within 0.6 ns, and every fast-corner figure passes.

Stage times, in seconds at eight threads on this machine: synthesis 117,
floorplan 26, placement 1,335, tree 606, global route 1,441, detailed
route 4,118 (27 iterations), antenna rounds and fill 5,870 (about 40
minutes of it in four stops on DRT-1231), routed repair 17,568 in
thirteen sessions (the two clock rounds 3,558, tidy 3,419, the three check
sessions 3,889, 2,429 and 1,944), and `signoff run` 2,444 s.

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

The head's flow adds, since release 1.1 and not yet in a release:
- The clock balance is decided again where the wires are known
  (`flow/clock_balance.tcl`). At global route every balancing chain of
  the tree stage is taken out, each branch is measured bare, and each gets
  the chain of clock buffers or delay cells that brings its latest
  register to the latest bare branch's. clk_smp's partner branches sit
  0.4 ns after clk_smp's latest sink, at most 0.4 ns before the others.
- The routed repair starts with the clock slew at register clock pins,
  mended at tt by splitting leaves between two drivers, and then two
  rounds of the balance on extracted wires, which change only branches
  more than 0.2 ns early or 0.15 ns late (commits 7bb71b1 to 8709ba5).
- Every cell that a repair places on a routed database keeps two sites
  free on each side.
- A routed repair session whose resizer stops on a net whose global route
  misses some of its pins (RSZ-0074) runs again with that net routed
  again globally first.
- A clock leaf whose split copy could not come within 150 um of its pins
  gets series buffers at its slow pins instead (probe P33y).
- Each channel between two banks has a soft placement blockage over its
  whole length, not only over its ends (commit 0176869, probe P35p,
  `runs/P35p-channel-blockage-probe.rst`). No run has taken it past
  global route.

**Runs P33 and P33x** (`runs/P33-release-1.2.rst`) ran the head's flow
before the RTL repairs. P33, `make signoff` from an empty build folder at
commit 0cce949, stopped in the routed repair's eleventh session of
thirteen on RSZ-0074. P33x carried it on with the retry (commit 7c2e09a)
and read **SIGNOFF FAIL** on setup at ss (-0.093 ns, 12 endpoints in the
dechirp multiplier), one bank input pin's slew (1.589 against 1.5 ns) and
the clock slew at a ring lockup latch (313.4 ps at tt, which led to the
series-buffer fallback above), with hold +0.092 ns at ff, DRC, LVS and
antennas clean, IR drop 0.28% and power 107.60 mW. Its clock report met
clk_core's and clk_mem's skew at ss (0.477 and 0.441 ns) and clk_smp's
insertion (3.907 ns), with smp to core 0.623 ns at the partner aim of
0.5 ns that the head has since lowered to 0.4 ns
(`runs/P33x-clock-report.txt`, `runs/P33x-worst-paths.txt`).

![Final database of run P34](doc/img/brx_final_p34.png)

*Final database of run P34, the repaired RTL (written by `flow/picture.tcl`
on `final.odb` and scaled to 800 pixels, supply nets and filler cells
hidden): banks 0 to 3 in the west column, 4 to 7 in the east one, the
logic in the corridor between them, the ring node fenced at the east
ports, the PLL keep-out at the south-west corner. The band of logic
across the east column's middle channel, between banks 5 and 6, is the
part of Doppler engine 1 whose nets miss sign-off. P34's detailed route
before its antenna stage is in `doc/img/brx_route_p34.png`. P33x's final
database (the RTL before the repairs) is in `doc/img/brx_final_p33x.png`. Release 1.1's
final database (run P28) is in `doc/img/brx_final_p28.png` and release
1.0's in `doc/img/brx_final_p20.png`; earlier pictures: P30's in
`doc/img/brx_final_p30.png`, P27's in `doc/img/brx_final_p27.png`, P15's
in `doc/img/brx_final_p15.png`, P12e's in `doc/img/brx_final_p12e.png`,
P12's route in `doc/img/brx_route_p12.png`, P10's in
`doc/img/brx_route.png`.*

## Targets and results

Three columns: release 1.0 (run P20, commit 1fa1bd7), release 1.1 (run
P28, stages at 562535f and 2600200, checks at 1e64d22,
`runs/P28-release-1.1.rst`) and run P34, the repaired RTL, which is not
signed off (stages at af2a8b8, routed repair at 2ea0a2a to bc670de, checks
at bc670de, `runs/P34-rtl-repairs-layout.rst`). Sign-off figures are those of `signoff run
signoff/brx.toml` (parasitics extracted by sign-off; corners ss 1.60 V
100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, one corner a session).
Insertion delay, skew and ratio-path skew are those of `make clock-report`
in the same runs, with parasitics extracted by sign-off's rules at ss and
ff (`runs/P20-clock-report.txt`, `runs/P28-clock-report.txt`,
`runs/P34-clock-report.txt`). Misses are in bold.

| Target | Specification | Release 1.0 (P20, 1fa1bd7) | Release 1.1 (P28, 1e64d22) | Run P34, repaired RTL, not signed off (checks at bc670de) |
|---|---|---|---| ---|
| Peak list latency after the last sample | at most 6,000 clk_core cycles | 2,813 (workload), 2,817 (dense) | 2,813, 2,817 | 2,813, 2,817 |
| Cells | about 39,000 (ceiling 78,000) | 50,219 synthesized at `LANES` = 10; 66,746 placed | 50,260 synthesized; 71,248 placed | 50,230 synthesized; 71,986 placed |
| func setup WNS, ss / tt / ff | met | +0.025 / +2.820 / +3.429 ns (TNS 0) | +0.027 / +2.350 / +3.440 ns (TNS 0; a lockup latch borrowing time reads 0.000 at ss) | **-0.246** / +1.811 / +3.244 ns (TNS -1.377 ns at ss, 15 endpoints) |
| func hold WNS, ss / tt / ff | met | +0.268 / +0.138 / +0.099 ns | +0.382 / +0.097 / +0.029 ns | +0.358 / +0.186 / +0.090 ns |
| shift setup WNS, ss / tt / ff | met | +10.299 / +10.449 / +10.629 ns | +9.564 / +10.025 / +10.332 ns | +10.318 / +10.412 / +10.579 ns |
| shift hold WNS, ss / tt / ff | met | +0.268 / +0.138 / +0.099 ns | +0.382 / +0.097 / +0.025 ns | +0.380 / +0.067 / +0.052 ns |
| Slew, capacitance and fanout limits | met | no pin over | no pin over | **21 pins over the slew limit and 2 over capacitance at ss, on three nets** |
| Clock slew | at most 150 ps (sign-off, tt) | 139.3 ps | 135.4 ps | 135.7 ps |
| Clock port skew | sign-off's bound (1.2 ns) | passes (0.673 ns) | passes (0.930 ns) | passes (0.617 ns) |
| Insertion delay, slow corner | clk_core 3.5 ns, through a divider 4.0 ns | **6.732**, **6.757** (clk_mem), **6.343** ns (clk_smp) | **4.772**, **4.866**, **4.142** ns | **5.114**, **5.044**, 3.767 ns |
| Insertion delay, fast corner | as above | 2.547, 2.482, 2.340 ns | 1.757, 1.794, 1.472 ns | 1.896, 1.884, 1.340 ns |
| Skew within a domain, slow / fast | at most 0.6 ns | clk_core **0.683** / 0.286, clk_mem **0.627** / 0.289, clk_smp 0.013 / 0.005, clk_ring **0.739** / 0.266 ns | clk_core **0.810** / 0.305, clk_mem **0.936** / 0.349, clk_smp 0.015 / 0.006, clk_ring 0.483 / 0.173 ns | clk_core **0.905** / 0.335, clk_mem **0.864** / 0.325, clk_smp 0.020 / 0.008, clk_ring **0.849** / 0.305 ns |
| Ratio-path skew, slow corner | at most 0.6 ns (aim 0.3 ns) | core to mem -0.511 to 0.299, mem to core -0.569 to 0.367, core to smp -0.098 to -0.085, smp to core 0.039 to 0.384 ns | core to mem -0.423 to 0.587, mem to core -0.529 to 0.570, core to smp -0.183 to -0.168, smp to core -0.093 to 0.252 ns | core to mem -0.586 to 0.581, mem to core -0.497 to 0.518, core to smp **-0.739** to -0.719, smp to core 0.495 to **0.839** ns |
| Ratio-path skew, fast corner | at most 0.6 ns | within 0.277 ns | within 0.215 ns | within 0.389 ns |
| Die area | at most 7,070,000 um2 (goal) | 2,989.3 x 2,310.24 um (6.91 mm2), cell area 895,951 um2 | 2,988.84 x 2,310.24 um (6.90 mm2), cell area 888,432 um2 | 2,989.3 x 2,310.24 um (6.91 mm2), cell area 895,299 um2 |
| Routing, DRC, LVS, antennas | clean | clean | clean (no router violation, no DRC marker) | clean |
| Static IR drop | at most 3% per rail | VPWR 0.28%, VGND 0.29% | VPWR 0.27% (4.91 mV), VGND 0.28% (4.97 mV) | VPWR 0.278% (5.01 mV), VGND 0.276% (4.96 mV) |
| Power | each SRAM at 5 mW | 105.32 mW (banks 56.71, clock 19.81) | 107.18 mW (banks 56.70, clock 20.84) | 108.10 mW (banks 56.70, clock 21.51) |
| Scan | 8 chains, near-equal, lockups, shift simulation | 8 chains of 1,543 or 1,544 flops; shift simulation passes | same chains; shift simulation passes | same chains; shift simulation passes |
| Four-state reset simulation | no control output unknown after reset | passes | passes | passes |
| Mutants | 85% of 30 caught | **25 of 30** | **25 of 30** | 26 of 30 |
| `make signoff` from an empty build folder | within one session | about 9.5 h | 3 h 31 min of stages and checks (4 h 08 min wall time with three stops, `runs/P28-release-1.1.rst`) | 9 h 22 min of stages and `signoff run`, over two sessions |

The worst path of each path group at every mode and corner is in
`runs/P20-worst-paths.txt`, `runs/P28-worst-paths.txt` and
`runs/P34-worst-paths.txt` (written by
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
  C1, and at commit af2a8b8 for the hand-over load and the ring reset's
  assertion, review rows R2 and R3) and the self-checking testbench in
  `tb/`: all twelve runs pass. Coverage: 100% line and branch (run P28,
  and `signoff run --only lock,design,bench,coverage,mutants` at b680ff6).
- Mutants: 26 of 30 caught (26 needed) at b680ff6, by `signoff run
  --only` on the RTL and bench alone. The four survivors each remove the
  reset of a datapath register that is loaded before any use (brx_corr_lane
  `added_i`, brx_fft_diagonal `re_sum_q`, brx_cmul `re`, brx_magnitude
  `smaller`). Run P34's sign-off read the same on its final database
(checks at bc670de).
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
- CI time: `.ci/run` passed at commit 0176869 (the channel blockage) in
  2,285 s in a clean clone, at the lowest priority beside the placement
  of the next run and P34's own checks (placement 1,528 s); at commit
  ecc7568 in 1,880 s in a clean clone,
  at the lowest priority beside run P34's detailed route (placement
  1,442 s), and in 19 min 11 s at commit 093ecee in a clean
  clone on an otherwise idle machine (placement 895 s), and in 1,058 s at
  commit 880a94d in a clean clone beside run P30's routed repair (at the
  lowest priority), in 1,240 s at commit 0cce949 beside run P33's
  routed repair (lowest priority, 40 s over the 20-minute aim), and in
  1,147 s at commit 26b198f in a clean clone on an otherwise idle
  machine, with the checks
  after stitching side by side (commit 1e64d22); 28 min 25 s at commit
  d86d728. 930 s of placement's 1,120 s in a CI run at four threads go to
  the timing-driven placement's repair of the core reset net (11,396
  pins). Buffering that net before placement took CI to 8 min 43 s, but
  the tree stage then read clk_core 0.39 ns later and stopped in its
  clk_smp balancing (probe P29a, `runs/P29a-reset-tree-placement.rst`), so
  that change was taken back out.

Open:
- **Sign-off of the repaired RTL**: run P34's final database, the only
  one that holds the head's RTL, reads SIGNOFF FAIL on setup at ss
  (-0.246 ns, 15 endpoints in Doppler engine 1's dechirp multiplier) and
  on slew and capacitance at three nets that leave the channel between
  banks 5 and 6 round the bank column (above). The flow now keeps
  global placement out of those channels (commit 0176869), which probe
  P35p took to global route only. A run from an empty build folder at the
  head is next; P34 took 9 h 22 min of stages and `signoff run` on this
  machine (4 h 53 min of it in the routed repair), more than one session.
- **Sign-off of the head's flow**: release 1.1's database reads SIGNOFF
  OPEN on mutants alone, and it holds the RTL before the repairs. The
  head's flow has not reached sign-off. P33x (old RTL) read SIGNOFF FAIL
  on setup at ss (-0.093 ns, 12 endpoints in the dechirp multiplier), one
  bank input pin over its slew limit (1.589 against 1.5 ns) and the clock
  slew at a ring lockup latch's gate pin at tt (313.4 ps). P34 met the
  clock slew (135.7 ps, with the series-buffer fallback of probe P33y) and
  missed setup and slew in the same place as P33x; probe P34b traced both
  to the cells in the channels between banks.
- **Release 1.2**: not made. A release needs one uninterrupted `make
  signoff` from an empty build folder at the head, which took about
  4 h 10 min of stages in P33 and 9 h 22 min with `signoff run` in P34 on
  this machine, so it does not fit one session here at that pace.
- **Insertion delay** at the slow corner, after four designed attempts:
  P8 (restructured trees, 6.82 ns), P13 (clk_mem gated off the clk_core
  tree, 7.84 ns at the tree), P14 (clones of the large clock gates,
  7.06 ns) and the designed top of the tree (runs P25 to P28), and then
  the balance on routed parasitics (runs P30 and P33). Best: P27's
  4.681 ns on clk_core and P30e's 4.742 ns on clk_mem at ss, against 3.5
  and 4.0 ns; clk_smp's 4.0 ns is met (P33: 3.869 ns at global route,
  3.907 ns after the routed clock sessions). What limits it: eleven or
  twelve stages from the pin to the latest register at 0.3 to 0.6 ns
  each, and tap and root arms over their driver's load once routed (29
  nets at global route), which set the target for every other branch. A
  tree stage that measured the arms round the banks made 28 taps and a
  fourth trunk repeater, and was taken back out (probe P32t). Every
  fast-corner figure is met.
- **Domain and ratio-path skew on a signed-off database.** P33's routed
  clock sessions met clk_core's and clk_mem's skew (0.488 and 0.454 ns),
  with smp to core 15 ps over its 0.6 ns; probe P33f, with the head's
  partner aim, met every skew and ratio-path figure at ss and ff. The
  head's settings have not yet run through a routed repair to a final
  database. With clk_core's latest sink about 0.9 ns after clk_smp's,
  clk_smp's partner branches have a window of about 0.2 ns between the
  two limits (`runs/P33-release-1.2.rst`, review rows X1 to X8). In P34
  the global route read clk_core 0.680 and clk_mem 0.773 ns of skew, and
  after the two routed clock rounds 0.914 and 0.859 ns. Two causes (probe
  P34b): the round's target came from one branch whose own four sinks
  spread 0.52 ns, since the flow does not balance the leaves under a gate
  clone among themselves; and the round carried each branch's measured
  ratio (0.82 on average where the old chain held a clkbuf_8) over to new
  chains of delay cells, which overshot by up to 0.27 ns. Neither is
  changed in the flow yet. Probe P35p, with the channels blocked, met
  every skew and ratio-path figure at global route (clk_core 0.282,
  clk_mem 0.430 ns), but its clk_smp insertion (4.303 ns) misses 4.0 ns.
- **Hold margin at ff**: +0.029 ns functional and +0.025 ns in the shift
  mode in release 1.1, +0.090 and +0.052 ns in run P34 (release 1.0:
  +0.099 ns). The routed repair repairs only a negative
  slack at ff, and its last ff sessions read +0.027 and +0.023 ns. The
  chains are stitched by clock gate before the tree stage clones the
  gates, so 2,336 hops pass between two clones of one gate without a
  lockup latch (counted on run P27's netlist); their hold rests on the
  hold repair alone, and the scan shift simulation, with flops at 1 ns
  from clock to output, does not judge it.
- **Cell count**: 50,230 synthesized from the repaired RTL (release 1.1:
  50,260) against the first estimate of 39,000, with `LANES` at its
  minimum of 10 (`doc/plan.rst`, *Cell budget*); 71,986 placed in run
  P34.
- **Routing stops on pins without access point**: runs P28, P30 and P33
  each stopped three times in the antenna stage (DRT-1231) on register
  reset pins, although the pin access check passed them. Each stop reran
  the stage from its input, about 10 minutes each. P34 stopped four times
  and failed on the retry limit, which is now ten (commit 2ea0a2a). Its
  fifth attempt then routed clean. Two
  free sites beside every placed cell (P33) did not stop them. In P34 the
  first antenna round put diodes on 101 nets, among them reset nets of 101
  to 155 pins. Each such net goes back to the detailed router whole, among
  the wires that stay, and that is where the stops fall.

- **Routed repair's check sessions**: in P33 each check session found
  setup misses after the reroute before it (-0.055, -0.355 and -0.064 ns
  at its input) and the bank pin `u_cube.g_bank[6].u_bank.u_sram.u_macro/din0[6]`
  over its slew limit on its own wires (1.589 ns against 1.5 ns), routed
  again each time with the same result. In P34 they read -0.426, -0.292
  and -0.548 ns, on three nets detoured out of the channel between banks
  5 and 6 (probe P34b). The last check session's reroute still goes to
  sign-off without a session that judges it on its own wires.

- **Stray congestion reports**: the router writes a congestion report
  under a garbled file name into the working folder during some
  incremental routes: three during P30's routed repair, and six during
  this session's routed probes, in clock_slew and clock sessions, always
  the same congested spot by the trunk. Every global route call of the
  flow names its report file; the source is not found. They hold no
  result and are not committed.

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
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, review table |
| `runs/` | run table and run records |
