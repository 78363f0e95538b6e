P30: clock balance on global-route and extracted parasitics
===========================================================

Run P28 chose its balancing cells at the tree stage, on the placement
estimate, and routing moved the arrivals under them. At global route its
latest clk_core sink sat behind a 0.396 ns clkbuf_8 on a tap arm of
0.32 pF, its latest clk_mem sink behind two cells of 0.549 ns, and its
earliest sinks of both clocks behind cells too. Skew read 0.742 ns on
clk_core and 0.767 ns on clk_mem at global route, and 0.810 and 0.936 ns on
the final database.

P30 decides the balance again where the wires are known
(``flow/clock_balance.tcl``). At global route a session at ss takes every
balancing chain out, measures each of the 338 branch drivers bare, and
gives each branch the chain from a ladder of clock buffers and clock delay
cells that brings its latest sink to the latest bare branch's, in rounds
that are routed and estimated again. A clock slew session at tt runs before
it (the leaf splits) and after it. The routed repair starts with two
rounds of the same correction on extracted wires. P30 runs the stages from
global route on with commit 9623dcf, on P28's tree-stage database, whose
stamps match that commit's inputs; ``make signoff`` then ran in a clean
clone of 9623dcf with eight threads.

Trials at global route
----------------------

Each trial is the clock session alone on P28's tree-stage database,
judged on its own log (the spread of all clk_core and clk_mem sinks, each
timed on clk_core from its port).

=====================================================  ===========  ==============================
Trial                                                  Spread (ns)  What it showed
=====================================================  ===========  ==============================
Bare, every chain out                                  1.071        3.699 to 4.769 ns
One target for every branch, three rounds              0.373        clk_smp 3.847 ns against its
                                                                    partners' 4.560 to 4.783 ns
Over-loaded arms split beside their driver             1.301        a copy of ``clk_tap_15_arm_1``
                                                                    drove 0.397 pF; latest 5.047 ns
Partners 0.45 ns early, tolerance 0.12 ns both ways    0.779        late overshoot to 4.870 ns
Partners 0.3 ns early, 0.05 ns late tolerance, each    0.584        run P30
branch's own ratio, four rounds
=====================================================  ===========  ==============================

The tap arms over their load reach one far branch driver each, so a copy
beside the driver doubles the wire; the session now only resizes a driver
that a larger size carries (seven root cells from clkbuf_8 to clkbuf_16)
and lists the 25 clkbuf_16 nets over their load.

Two stops followed. The hold session at tt stopped with EST-0104 after
splitting leaves on the balanced tree, so the split moved into a session
of its own, run before the balance and again after it. That second session
left an overflow of 6 in its incremental route, and an incremental route
with overflow is now routed again in full (0 after it).

Global route
------------

``make clock-report`` on the global-route database (parasitics estimated
from the global route, ``runs/P30-grt-clock-report.txt``). Insertion and
skew in ns at ss.

==============================  ========================  ========================
                                P28                       P30
==============================  ========================  ========================
clk_core insertion / skew       4.939 / 0.742             4.830 / **0.640**
clk_mem insertion / skew        4.949 / 0.767             4.867 / 0.455
clk_smp insertion               4.301                     4.147
clk_ring skew                   0.468                     0.560
core to mem, mem to core        -0.396 to 0.421,          -0.385 to 0.466,
                                -0.466 to 0.413           -0.260 to 0.269
core to smp, smp to core        -0.244 to -0.227,         **-0.568 to -0.551**,
                                -0.036 to 0.249           0.052 to 0.392
Balancing cells                 440 (tree stage)          462
Setup WNS before repair         -0.733                    -0.895
Stage time                      734 s                     891 s
==============================  ========================  ========================

Every fast-corner figure passes (clk_core skew 0.220 ns, clk_mem 0.201 ns).
The clk_core skew runs from a partner branch of clk_smp left bare at
4.191 ns (its shortfall of 0.144 ns was under the ladder's minimum) to a
Doppler gate clone at 4.831 ns behind 0.651 ns of balancing (0.08 ns past
the target). The core to smp figure comes from the core reset
synchronizer, which launches into the clk_smp registers and was not among
the partners the session put early.

What sets the target
--------------------

The latest bare branches, which set the target for all others, hang on tap
and root arms that are over their driver's load once routed.
``scripts/clock_arms.tcl`` on P30's tree-stage database (global route made
in its own session) counts 29 such nets over the clkbuf_16's 0.133 pF, 23
of them reaching a single branch driver, most of them the bank gates'
clones in the channels between banks; 18 were over the tree stage's own
85% already on its placement estimate. Their guides run up to 2.8 times
the half perimeter of their pins, round the bank columns:

.. code-block:: text

   ARM clk_tap_15_arm_2                 pins  2 hpwl   765.0 guides  1725.0 placement_pF 0.1259 grt_pF 0.3177
   ARM clk_root_arm_20_repeater_1       pins  2 hpwl   676.5 guides  1925.1 placement_pF 0.0914 grt_pF 0.2658
   ARM clk_tap_15_arm_3                 pins  2 hpwl   705.8 guides  1462.8 placement_pF 0.1216 grt_pF 0.2501
   ARM clk_tap_16_arm_4                 pins  2 hpwl   501.9 guides  1221.3 placement_pF 0.0941 grt_pF 0.2162
   ARM clk_tap_11_arm_9                 pins  2 hpwl   984.6 guides  1345.5 placement_pF 0.1488 grt_pF 0.2131
   ARM clk_tap_4_arm_0                  pins  2 hpwl   925.7 guides  1110.9 placement_pF 0.1395 grt_pF 0.2107
   ARM clk_tap_16_arm_9                 pins  2 hpwl   582.8 guides  1124.7 placement_pF 0.1048 grt_pF 0.2004
   ARM clk_root_arm_16_repeater_0       pins  2 hpwl   927.1 guides  1014.3 placement_pF 0.1349 grt_pF 0.2
   ARM clk_tap_5_arm_3                  pins  2 hpwl   544.1 guides  1090.2 placement_pF 0.1013 grt_pF 0.193
   ARM clk_root_arm_18_repeater_1       pins  2 hpwl   818.1 guides   931.5 placement_pF 0.1119 grt_pF 0.179

A copy beside the driver (the third trial) doubles such a wire, and a
repeater adds a stage to the branch that sets the target. The fix belongs
to the tree stage, which places these taps and estimates their arms. One
attempt there (probe P32t, the tree session alone on P28's stitched
database, not kept) measured each arm round the banks, through the nearest
bank corner with clear legs, for the nearest-tap assignment and the test
for an arm too long for one stage. The far branch drivers then got taps of
their own: 28 taps instead of 21, more than the 24 root cells allowed, and
with the limit raised the root group's inputs needed a fourth trunk
repeater, one more stage for every register (``CTS-ROOT at (1520, 1372):
4 trunk repeaters``, against three). The change was taken back out.

Detailed route and antenna rounds
---------------------------------

Detailed route took 1,668 s with no violation left. The antenna stage
(3,024 s) stopped three times on a pin without access point (DRT-1231),
each on a register's RESET_B beside a diode it had just placed, with one
free site beside it; each retry freed the named pins with two sites and
started the stage again from its input, and the fourth attempt passed:

.. code-block:: text

   route_retry: DRT-1231 on 1 pins, attempt 1 from the session's input
   route_retry: DRT-1231 on 2 pins, attempt 2 from the session's input
   route_retry: DRT-1231 on 1 pins, attempt 3 from the session's input
   6_3_route_finish: done in 3024 s

The routed repair's first clock session then stopped in check_placement
(DPL-0033, 18 new balancing cells off the site grid). It numbered its new
cells from 0, so a cell could take the name of one it had just taken out,
with the same master, and the legalizer, which holds every cell that its
snapshot knows by name and master, left those 5 um beside their branch
drivers. Commit 880a94d numbers new cells on from the highest in the
database. The routed repair and sign-off were then run again from P30's
final routed database with that commit (``make -o route-global -o
route-detail -o route signoff`` in the same clone), so P30's figures below
come from global route and detailed route at 9623dcf and the routed repair
and checks at 880a94d.

Routed clock sessions
---------------------

The routed repair's two clock sessions (commit 880a94d), each on its own
extraction at ss. The spread is that of all clk_core and clk_mem sinks,
each timed on clk_core from its port, at the session's input:

========================================  ========================  ========================
                                          Session 1                 Session 2
========================================  ========================  ========================
Spread at the session's input (ns)        4.073 to 4.691 (0.618)    4.073 to 4.810 (0.738)
Target                                    4.627                     4.641
Branches and trees changed                203                       51
Cells out, in                             246, 362                  91, 91
Nets rerouted                             964                       243
Router violations, antennas left          0, 0                      0, 0
Time at eight threads                     1,535 s                   895 s
========================================  ========================  ========================

The first session made the spread worse. On the routed database a chain's
effect is judged by its delay from pin to pin, which leaves out the slower
edge that a delay cell hands to its branch driver, and with 0.12 ns of
tolerance 203 of 338 branches were changed on that estimate; the late ones
overshot by up to 0.18 ns. ``make clock-report`` on the database after the
second session (``runs/P30-clock-report-balanced.txt``), at ss:

==============================  ======================  ======================  ======================
                                P28 (final)             P30e                    P30 (after session 2)
==============================  ======================  ======================  ======================
clk_core insertion / skew       4.772 / 0.810           4.777 / 0.612           4.799 / **0.727**
clk_mem insertion / skew        4.866 / 0.936           4.742 / 0.507           4.758 / 0.500
clk_smp insertion               4.142                   3.987                   **4.005**
clk_ring skew                   0.483                   0.472                   0.546
core to mem, mem to core        -0.423 to 0.587,        -0.344 to 0.418,        -0.408 to 0.432,
                                -0.529 to 0.570         -0.166 to 0.371         -0.238 to 0.185
core to smp, smp to core        -0.183 to -0.168,       -0.607 to -0.592,       -0.336 to -0.321,
                                -0.093 to 0.252         0.183 to 0.406          0.075 to 0.388
==============================  ======================  ======================  ======================

Every fast-corner figure passes (clk_core skew 0.270 ns, clk_mem 0.192
ns). Every ratio-path skew passes at both corners, and clk_mem's skew is
met. clk_core's skew runs from the clk_smp partner branch
``clk_branch_buffer_4``, left bare at 4.073 ns (its shortfall to the
partners' 4.306 ns target was 0.17 ns, and the smallest chain, a clkbuf_8
read at its pin-to-pin delay, did not gain the 0.08 ns that a change must
gain), to a Doppler branch at 4.800 ns behind a 0.877 ns clkdlybuf4s50.
clk_smp misses its 4.0 ns by 5 ps with no balancing cell at all: P30's
global route predates the tree muxes' mux2_8, which took 0.22 ns off it at
global route (P31g).

The routed repair's other sessions then ran as in release 1.1. Its last
check session read, on its own extracted wires at ss, setup WNS 0.000 ns
with no slew or capacitance pin over, and its last ff sessions read hold
+0.030 ns in both modes with nothing to repair.

=============================  ============  ==========
Stage                          Commit        Time (s)
=============================  ============  ==========
global route                   9623dcf       891
detailed route                 9623dcf       1,668
antenna rounds and fill        9623dcf       3,024 (three DRT-1231 reruns)
routed repair                  880a94d       5,881 (clock sessions 2,430)
GDS                            880a94d       11
=============================  ============  ==========

Final database
--------------

``make signoff``'s clock report on the final database
(``runs/P30-clock-report.txt``) reads worse than the database after the
clock sessions, at ss: clk_core 4.989 ns of insertion and **0.931 ns** of
skew, clk_mem 4.922 and **0.662 ns**, clk_smp 4.005 ns, clk_ring skew 0.545
ns. Every ratio-path skew still passes (core to mem -0.408 to 0.590 ns,
core to smp -0.342 to -0.327 ns, smp to core 0.062 to 0.391 ns), and every
fast-corner figure passes (clk_core skew 0.292 ns, clk_mem 0.246 ns). The
latest clk_core sink now sits behind a series clock slew buffer that the
routed repair's tt session added after the clock sessions:

.. code-block:: text

   leaf driver          clk_leaf_buffer_221 ...  4.663
   slew repair          clock_slew_buffer_118550 ...  4.989

So the clock slew repair on the routed database must come before the
routed clock sessions (or split as at global route instead of adding a
buffer in series); as run, it undid the balance on the branches it
touched.

Sign-off
--------

``signoff run signoff/brx.toml -j 8 --record`` on P30's final database
(checks at 880a94d), worst slack in ns (``runs/P30-worst-paths.txt``):

==============================  ===========  ===========  ===========
WNS (ns)                        ss           tt           ff
==============================  ===========  ===========  ===========
func setup                      0.000        +1.973       +3.338
func hold                       +0.327       +0.109       +0.031
shift setup                     +9.994       +10.275      +10.483
shift hold                      +0.327       +0.109       +0.031
==============================  ===========  ===========  ===========

The ss setup figure is the lockup latch ``scan_lockup_1_0``, which borrows
time, as in P28; the worst register path is +0.025 ns in the Doppler 1
dechirp (``u_dechirp.angle[2]_reg`` to ``u_multiply.im_carry_q[13]_reg``).
The verdict is **SIGNOFF OPEN**: 27 checks pass and mutants is open on its
pending row, as in P28. No slew, capacitance or fanout pin is over; DRC,
LVS, antennas and routing pass; IR drop is 0.27% on VPWR (4.94 mV) and
0.28% on VGND (4.99 mV); power is 107.75 mW (P28: 107.18 mW); cell area
890,871 um2 (P28: 888,432 um2). Sign-off took about 25 minutes. The make
run's own checks after it: the four-state simulation and the floorplan and
routed checks pass, each with its self-test; the clock report fails on
insertion and on clk_core's and clk_mem's skew at ss; the scan shift
simulation failed to start, since the seeded build folder lacked the scan
stage's chain list (``FAIL no chain list``), and was run again with P28's
list, which the same scan stage wrote: it passes (``SCAN-SHIFT PASS``),
and so does its self-test.

What this points at, for the next run:

- The partners' early target must respect the domain window: their
  earliest sink, not their branch's latest, is what clk_core's skew sees.
- On the routed database the bare arrival of a branch with a chain is
  known only from its pin-to-pin delay; the session should change only
  the branches that are late or far early, or carry the global route's
  bare arrivals in the database.

Changes after P30's global route
--------------------------------

These came after P30's global route was made, judged on its global-route
databases. Those that act in the routed repair (the partners, the cell
figures and the partners' place after clk_smp, with a 0.1 ns minimum) are
in P30's routed repair at 880a94d; the mux sizing acts at global route
only, and is not in P30:

- Partners in both directions (commit 911975b): the session finds nine
  partner branches instead of seven.
- A ladder cell seen on fewer than five chains takes the mean figure of all
  chains (commit 911975b).
- The clk_smp and ring muxes are sized to the core mux's mux2_8 at global
  route: P30's clk_smp mux2_2 took 0.563 ns on 0.039 pF, and clk_smp's
  latest sink read 3.847 ns instead of 4.070 ns in the clock session.
- The partners stand 0.3 ns after clk_smp's latest sink, no more than
  0.45 ns before the target, rather than a fixed 0.3 ns before it.

Global route at the head (P31g)
-------------------------------

P31g is the global-route stage of commit e762419 (the changes above) on
the same tree database, in a clean clone with eight threads, 888 s.
``runs/P31g-grt-clock-report.txt``, at ss:

==============================  ========================  ========================
                                P30                       P31g
==============================  ========================  ========================
clk_core insertion / skew       4.830 / 0.640             4.830 / **0.655**
clk_mem insertion / skew        4.867 / 0.455             4.847 / 0.435
clk_smp insertion               4.147                     **3.869**
clk_ring skew                   0.560                     0.555
core to mem, mem to core        -0.385 to 0.466,          -0.359 to 0.543,
                                -0.260 to 0.269           -0.412 to 0.252
core to smp, smp to core        -0.568 to -0.551,         -0.519 to -0.503,
                                0.052 to 0.392            0.318 to 0.491
==============================  ========================  ========================

Every ratio-path skew now passes at global route, and clk_smp's insertion
meets its target; clk_core's skew is 0.055 ns over, which the routed
rounds are there to correct. P31 carries this database on through routing
(``make signoff`` in the same clone, started after P30's global route).

Routed balance on run P28's final database (P30e)
-------------------------------------------------

Before P30 reached routing, the routed session ran twice on P28's final
database at four threads, each on its own extraction at ss, with the
scripts of commit 9623dcf:

========================================  ========================  ========================
                                          Round 1                   Round 2
========================================  ========================  ========================
Spread at the round's input (ns)          3.933 to 4.813 (0.879)    4.167 to 4.779 (0.612)
Branches and trees changed                325                       57
Cells out, in                             421, 536                  97, 99
Nets rerouted                             1,715                     340
Router violations                         0                         0
Antenna nets after the reroute, left      6, 0                      1, 0
Time at four threads                      31 min                    --
========================================  ========================  ========================

``make clock-report`` on the result (extracted with sign-off's rules,
``runs/P30e-clock-report.txt``), against P28's final database, at ss:

==============================  ========================  ========================
                                P28                       P30e
==============================  ========================  ========================
clk_core insertion / skew       4.772 / 0.810             4.777 / **0.612**
clk_mem insertion / skew        4.866 / 0.936             4.742 / 0.507
clk_smp insertion               4.142                     **3.987**
clk_ring skew                   0.483                     0.472
core to mem, mem to core        -0.423 to 0.587,          -0.344 to 0.418,
                                -0.529 to 0.570           -0.166 to 0.371
core to smp, smp to core        -0.183 to -0.168,         **-0.607 to -0.592**,
                                -0.093 to 0.252           0.183 to 0.406
==============================  ========================  ========================

clk_mem's skew and clk_smp's insertion now meet their targets; clk_core's
skew is 0.012 ns over, and the core to smp skew 0.007 ns over, both from
the core reset synchronizer, which the scripts of 9623dcf did not count
among clk_smp's partners (commit 911975b does).

