P33: make signoff from an empty build folder, release 1.2
=========================================================

P33 is ``make signoff`` (eight threads, ``THREADS`` pinned in
``flow/config.mk``) in a clean clone of ``main`` at commit 0cce949, started
from an empty build folder at 00:56 UTC and left to run without a stop.
Two earlier starts of the same release, at 7bb71b1 and 641f3f4, were
stopped in placement, each time for a fix that a probe at global route
called for (below), and the clone and its build folder were made again
from nothing.

What changed since run P30, each at its cause
---------------------------------------------

Run P30 (``runs/P30-clock-balance.rst``) balanced the clock tree at global
route and again on the routed database, and its final database still read
clk_core skew 0.931 ns and clk_mem skew 0.662 ns at ss. Its record gives
three causes, and each has a fix here:

- **Clock slew repair after the balance.** The routed repair's tt session
  mended clock pins over 140 ps after the routed clock sessions, with
  clock buffers in series on six leaf nets, and the latest clk_core sink
  came 0.33 ns later (``clock_slew_buffer_118550``). The routed repair now
  starts with a session ``clock_slew`` at tt that mends them on the
  detailed route's wires by splitting each leaf between two drivers, as
  at global route, and routes its changes; the clock sessions then
  balance what it changed. The later tt session splits too, where it
  still finds a pin over (commit 7bb71b1).
- **Routed rounds on pin-to-pin estimates.** On the routed database a
  chain is judged by its delay from pin to pin, which leaves out the
  slower edge that a delay cell hands to its branch driver. At the global
  route's tolerances (0.12 ns early, 0.05 ns late) P30's first routed
  session changed 203 of 338 branches, overshot by up to 0.18 ns and
  widened the spread from 0.618 to 0.738 ns. On the routed database only a
  branch more than 0.2 ns early or 0.15 ns late now changes (commit
  641f3f4).
- **clk_smp's partner branches left short.** A partner branch left
  0.17 ns short of its target set clk_core's earliest sink. Partner
  branches now aim 0.5 ns after clk_smp's latest sink, at most 0.4 ns
  before the latest branch's target, and change once 0.06 ns short, in
  every session (commits 641f3f4 and 0cce949).

Probes
------

**P33g** (global route's clock session alone, on run P31's input to it,
the head's tree and leaf split at e762419; the session's own log, spread
of all clk_core and clk_mem sinks timed on clk_core from its port, ss):

=====================================================  ===========  ==========================================
Trial                                                  Spread (ns)  What it showed
=====================================================  ===========  ==========================================
P31g: partners 0.3 ns after clk_smp, at most 0.4 ns    0.611        earliest sink: partner branch
early, 0.12 ns tolerance                                            ``clk_branch_buffer_2`` at 4.206 ns,
                                                                    0.11 ns short of its 4.35 ns target
Partners 0.45 ns after clk_smp, at most 0.25 ns early  0.447        partners 4.391 to 4.528 ns with clk_smp
                                                                    at 3.853 ns: core to smp about -0.68 ns,
                                                                    over 0.6; taken back out
Partners 0.5 ns after clk_smp, at most 0.4 ns early    0.611        the same as P31g: the 0.4 ns lead sets
                                                                    the target (4.353 ns)
The same, partners changed once 0.06 ns short          **0.584**    4.233 to 4.816 ns; partners 4.241 to
                                                                    4.394 ns, clk_smp 3.836 to 3.853 ns
=====================================================  ===========  ==========================================

clk_smp cannot move closer to its partners: its balancing would want
0.097 ns more to reach its 3.95 ns limit, and the smallest cell of the
ladder (clkbuf_8) gives about 0.21 ns there. The window left for the
partner branches between clk_core's skew and the core to smp ratio path
is therefore about 0.2 ns wide, and the last trial sits inside it.

**P33e** (routed repair's first sessions on run P30's routed database
before its routed repair, global and detailed route at 9623dcf): the
``clock_slew`` session (scripts of 7bb71b1, four threads) found 25 clock
pins over 140 ps at tt on 6 leaf nets and split all six, with no buffer in
series; its reroute left 0 router violations, and 3,215 s went mostly to
three antenna rounds on the two nets that the input already broke (2 left,
as in its input). One routed clock session followed (scripts and settings
of 0cce949, six threads): 76 branches changed (P30: 203), 78 cells out and
143 in, 0 router violations, 1 antenna net left (input 2). ``make
clock-report`` on its output, extracted with sign-off's rules
(``runs/P33e-clock-report.txt``), in ns:

==============================  ======================  ======================  ======================
                                P30 after 2 sessions    P30 final               P33e after 1 session
==============================  ======================  ======================  ======================
clk_core insertion / skew, ss   4.799 / 0.727           4.989 / 0.931           4.738 / **0.430**
clk_mem insertion / skew, ss    4.758 / 0.500           4.922 / 0.662           4.786 / **0.450**
clk_smp insertion, ss           4.005                   4.005                   4.006
clk_ring skew, ss               0.546                   0.545                   0.547
core to mem, mem to core, ss    -0.408 to 0.432,        -0.408 to 0.590,        -0.294 to 0.328,
                                -0.238 to 0.185         -0.348 to 0.404         -0.204 to 0.278
core to smp, smp to core, ss    -0.336 to -0.321,       -0.342 to -0.327,       -0.481 to -0.466,
                                0.075 to 0.388          0.062 to 0.391          0.309 to 0.498
clk_core / clk_mem skew, ff     0.270 / 0.192           0.292 / 0.246           0.145 / 0.209
==============================  ======================  ======================  ======================

Every ratio-path skew passes at both corners. clk_smp's 4.006 ns is P30's
global route, which predates the tree muxes' mux2_8.

The release run
---------------

Stage times at eight threads (commit 0cce949):

=============================  ==========  ===========================================
Stage                          Time (s)    Notes
=============================  ==========  ===========================================
synthesis                      74
floorplan                      20
placement                      922
placement timing               24
scan                           77
tree                           353
global route                   894         clock session as probe P33g's last trial
detailed route                 1,462
antenna rounds and fill        1,938       three DRT-1231 reruns (1, 3 and 1 pins),
                                           with two free sites beside placed cells
routed repair, sessions 1-10   7,125       clock_slew 882, clock 1,800 and 526,
                                           tidy 1,143, typ 87, fast 45, shift_typ 72,
                                           shift_fast 912, check 1,006 and 632
routed repair, session 11      stopped     RSZ-0074, below
=============================  ==========  ===========================================

**Global route** (``runs/P33-grt-clock-report.txt``, parasitics estimated
from the global route), ss: clk_core 4.830 / 0.590 ns, clk_mem 4.873 /
0.486 ns, clk_smp 3.869 ns, clk_ring skew 0.556 ns; core to mem -0.396 to
0.535, mem to core -0.425 to 0.226, core to smp -0.511 to -0.495, smp to
core 0.377 to 0.539 ns. ff: clk_core skew 0.220, clk_mem 0.210 ns, every
ratio path within 0.31 ns. The global route's clock session took out the
tree stage's 443 balancing cells and put 461 in.

**Routed clock sessions.** The clock_slew session found 33 clock pins over
140 ps at tt and split 5 leaf nets. The first clock session read a spread
of 4.039 to 4.720 ns at its input (0.680 ns, all clk_core and clk_mem sinks
timed on clk_core), changed 99 branches and the clk_smp tree (100 cells
out, 182 in), and raised clk_smp from 3.722 to 3.907 ns with one clkbuf_8.
The second changed 10 branches (10 out, 13 in). Two limits showed there:

- clk_smp's partner branch ``clk_branch_buffer_4`` stayed bare 0.13 ns
  short of its target (4.233 ns) in the first session: the smallest
  chain, a clkbuf_8 of about 0.26 ns on routed wires, would not have
  brought it nearer by the 0.08 ns that a change must gain. The second
  session, with the partners' target at 4.407 ns after clk_smp had been
  raised, gave it a clkbuf_8.
- ``u_clocks.g_bank_gate[3].u_gate.u_cell`` came out of the first session
  0.145 ns late, inside the routed late tolerance of 0.15 ns, and stayed.

``make clock-report`` on the database after the two sessions
(``runs/P33-clock-report-balanced.txt``), ss: clk_core 4.748 / **0.488**,
clk_mem 4.777 / **0.454**, clk_smp **3.907** ns, clk_ring skew 0.581 ns;
core to mem -0.304 to 0.335, mem to core -0.219 to 0.316, core to smp
-0.593 to -0.576, smp to core 0.357 to **0.615** ns (over 0.6). ff:
clk_core 0.147, clk_mem 0.209 ns of skew, every ratio path within 0.29 ns.
The partners, aimed at 4.407 ns (0.5 ns after clk_smp), landed up to
0.11 ns past it, which is the routed estimate's error that the other
branches' wider tolerance allows for.

**Probe P33f** ran the same two clock sessions on the same input (the
release's database after clock_slew), with a partner aim of 0.4 ns
(``runs/P33f-clock-report.txt``): clk_core 4.748 / 0.553, clk_mem 4.777 /
0.454, clk_smp 3.907 ns; smp to core 0.290 to 0.458, core to smp -0.439 to
-0.422 ns; every ratio path passes at ss and ff. The head takes the 0.4 ns
aim (commit 8709ba5).

**The stop.** The routed repair's check sessions each found setup misses
after the reroute before them (-0.055, -0.355 and -0.064 ns at their
inputs) and one routed net over its slew limit on its own wires
(``u_cube.g_bank[6].u_bank.u_sram.u_macro/din0[6]``, 1.589 ns against
1.5 ns), routed again each time with the same result. In the third check
session (the eleventh of thirteen) the resizer stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39815_/Y'
   and net 'g_doppler\[1\].u_doppler.u_dechirp.sine\[3\]' at grid (2308050,
   1162650): found route to 1 pins, expected 4

The net's global route in the session reached one of its four pins. A
session that stops now runs again from its input with the named net
routed again globally before any repair (commit 7c2e09a). The release
needs an uninterrupted run from an empty folder, which did not fit in the
time left, so release 1.2 was not made and tag ``v1.1`` stays the last
release.

P33x: the last three sessions with the fix
------------------------------------------

P33x is run P33's build folder, copied, carried on from the tenth
session's database with commit 7c2e09a's scripts: the eleventh session
(check), the twelfth (fast) and the thirteenth (shift_fast) as
``flow/eco.sh`` runs them, then ``make signoff`` in a clean clone of
7c2e09a with the stages up to the routed repair held (``make -o
route-global -o route-detail -o route -o eco signoff``). It is not a run
from an empty folder and not a release.

- Check session: the first attempt stopped with RSZ-0074 on the same net;
  the second routed it again globally (``ECO-REGLOBAL``), read setup
  -0.017 ns at its input, repaired to 0.000 ns, and routed with 0 router
  violations and 0 antennas (548 s). The bank pin ``din0[6]`` stayed
  over its limit on the estimate and was routed again.
- Fast session: hold +0.040 ns at ff, nothing to repair (57 s).
- Shift_fast session: hold -0.048 ns at ff in the shift mode on its
  input, repaired and routed (465 s). No session judges that reroute on
  its own extracted wires before sign-off.

``signoff run`` on P33x's final database (checks at 7c2e09a,
``runs/P33x-worst-paths.txt``): **SIGNOFF FAIL**, 24 checks pass; setup,
electrical and clocks fail, and mutants stays open (25 of 30).

===================  ================  ================  ================
WNS (ns)             ss                tt                ff
===================  ================  ================  ================
func setup           **-0.093**        +2.155            +3.476
func hold            +0.383            +0.178            +0.092
shift setup          +9.765            +10.078           +10.362
shift hold           +0.383            +0.178            +0.092
===================  ================  ================  ================

- Setup at ss: 12 of 25,465 endpoints miss, the worst
  ``g_doppler[1].u_doppler.u_dechirp.angle[2]_reg`` to
  ``u_multiply.im_carry_q[10]_reg``, the endpoint that the check sessions
  repaired each time.
- Electrical: ``u_cube.g_bank[6].u_bank.u_sram.u_macro/din0[6]`` at
  1.589 ns of slew against 1.5 ns at ss, in both modes.
- Clock slew at tt: 313.4 ps at ``scan_ring_lockup_1_2/GATE_N``, 3 of
  12,360 clock pins over 150 ps. Read from the session logs, not yet
  proven pin by pin: the routed split cannot mend a pin far from its
  leaf driver. The typ session split ``clknet_1_0__leaf_clk_ring_root``
  for one pin 1,147 um away, but the copy stayed beside the driver (0 um
  moved: its input net's driver had no load to spare), so the pin kept
  the long wire. The clock_slew session's splits of
  ``clock_slew_split_1014_net`` and ``clk_leaf_619`` (pins 460 and 487 um
  away) did the same. Before this revision such a group got a buffer in
  series at its centre. A split whose copy cannot come near its pins has
  to fall back to that buffer.
- DRC, LVS, antennas and routing pass; IR drop VPWR 0.27% (4.92 mV), VGND
  0.28% (4.98 mV); power 107.60 mW; cell area 891,210 um2; wire length
  3.597 m.

``make signoff``'s clock report (``runs/P33x-clock-report.txt``), in ns:

==============================  ======================  ======================
                                P30 final               P33x final
==============================  ======================  ======================
clk_core insertion / skew, ss   4.989 / 0.931           4.748 / **0.477**
clk_mem insertion / skew, ss    4.922 / 0.662           4.773 / **0.441**
clk_smp insertion, ss           4.005                   **3.907**
clk_ring skew, ss               0.545                   0.546
core to mem, mem to core, ss    -0.408 to 0.590,        -0.236 to 0.330,
                                -0.348 to 0.404         -0.280 to 0.318
core to smp, smp to core, ss    -0.342 to -0.327,       -0.594 to -0.577,
                                0.062 to 0.391          0.368 to **0.623**
clk_core / clk_mem skew, ff     0.292 / 0.246           0.147 / 0.207
clk_core / clk_mem insertion,   --                      1.745 / 1.788
ff
==============================  ======================  ======================

Stage breakdown at ss:

- **Latest clk_core** (``g_doppler[0]...re_sum_q[22]``, 12 stages): mux
  0.415, trunk to 1.630, root and arm repeaters to 2.786, tap 3.150,
  balancing clkdlybuf4s18_2 and clkdlybuf4s25_2 (0.876 ns) to 4.031, gate
  clone 4.397, leaf 4.739, sink 4.749.
- **Earliest clk_core** (``u_correlator.lane[4]...added_q[33]``, 11
  stages): the same trunk, tap 3.265, one clkbuf_8 (0.282 ns), branch
  driver ``clk_branch_buffer_4`` 3.923, leaf 4.270, sink 4.271: a clk_smp
  partner branch.

At ff the latest clk_core sink is at 1.745 ns (12 stages, 0.309 ns of
balancing) and the latest clk_mem sink at 1.788 ns. The balancing cells
went from the tree stage's 443 to 461 at global route and to 546 after
the routed clock sessions (182 and 13 in, 100 and 10 out). Clock power was
not split out of sign-off's power figure in this run.

Own checks on P33x's final database and netlist: the scan shift
simulation, the four-state simulation, the floorplan and routed checks (12
pass) and the self-tests of each and of the clock report pass; the clock
report fails on clk_core's and clk_mem's insertion and on smp to core.

Open after P33
--------------

- Release 1.2: one uninterrupted ``make signoff`` from an empty folder at
  the head (partner aim 0.4 ns, RSZ-0074 retry).
- The check sessions' setup and the bank pin's slew, which the routed
  repair left on P33x, and the ring lockup latch's clock slew (a split
  whose copy stays by its driver must fall back to a series buffer).
- DRT-1231 reruns: three again with two free sites.
- A routed branch whose shortfall is under about 0.2 ns stays as it is
  when a clkbuf_8 would overshoot it: the ladder has no step under about
  0.26 ns on routed wires.

Probe P33y: series buffers where a split's copy cannot reach its pins
---------------------------------------------------------------------

With the head's rule (a leaf split whose copy would stay more than 150 um
from its pins' centre gets series buffers instead, ``CLOCK_SPLIT_REACH``):

- At global route, the clock_slew session on P33's tree database split
  104 leaf nets and gave 4 series buffers (P33: 106 and 1); among them
  ``clk_leaf_619`` (copy 268 um short) and the ring leaf
  ``clknet_1_0__leaf_clk_ring_root`` (644 um short). Its timing after the
  session matched P33's (setup 2.218 ns at tt, 43 slew and 11 capacitance
  pins left for the later sessions); hold at tt read +0.015 ns against
  P33's +0.020 ns.
- On P33x's final database, a routed clock_slew session found 4 clock pins
  over 140 ps at tt, on four nets whose copies would have stayed 460 to
  1,133 um from their pins, gave each a series buffer and routed them
  (0 router violations, 0 antennas). A second session on its own
  extraction found 0 clock pins over 140 ps. Its tt hold read -0.004 ns
  there, which the routed repair's later tt and ff hold sessions repair in
  the flow.

The probes ran single sessions; the rule has not yet run through a whole
flow.
