P36: make signoff with the channels between banks blocked
==========================================================

P36 is ``make signoff`` (eight threads) in a clean clone of ``main`` at
commit 2a2cfa2, started from an empty build folder. It is the first run
to a routed database of the flow of commit 0176869, which puts a soft
placement blockage over the whole of each channel between two banks, and
the second layout of the RTL of commit af2a8b8. It was stopped once by
hand in the detailed route at the end of a session, with every stage
before it complete, and resumed in the next session in the same clone,
moved to 3dd015c (only the README had changed). Every stage up to global
route was up to date by its stamp, and the detailed route ran again from
its start.

Stage times
-----------

=====================  ========  =========  ============================
Stage                  P36 (s)   P34 (s)    Note
=====================  ========  =========  ============================
synthesis              118       117        50,230 cells, as P34
floorplan              26        26
placement              1,582     1,335
placement timing       35        37         setup +0.222 ns at ss
scan                   124       117
tree                   572       606
global route           1,240     1,441
detailed route         2,614     4,118      13 iterations to 0 violations
antenna and fill       4,435     5,870      two stops on DRT-1231
routed repair          6,531     17,568     thirteen sessions
GDS                    19        --
=====================  ========  =========  ============================

The first global route figures repeat those of probe P35p, which ran the
same flow at six threads (``runs/P35p-channel-blockage-probe.rst``):
placement setup +0.222 ns at ss, global route setup 0.000 ns with 0 slew
and 0 capacitance pins, hold +0.100 ns at ff.

Detailed route and antennas
---------------------------

The detailed route reached 0 violations in 13 iterations (P34: 27), with
45,584 violations after the first and 22,152 after the second (P34:
49,422 and 24,798), and 3.494 m of wire and 547,964 vias.

The antenna stage put diodes on 90, 8 and 2 nets in three rounds. Its
first round stopped twice with ``DRT-1231`` on register reset pins that
the pin access check had passed (``u_peak.prior_max[49]_reg/RESET_B``,
then ``u_config.staging_rates[0]_reg/RESET_B`` and
``g_doppler[1].u_doppler.point_i[5]_reg/RESET_B``), and the third attempt,
with the three pins freed, routed clean. The second and third rounds
routed at their first attempts.

Routed clock
------------

``make clock-report`` on the database after the antenna stage, before the
routed repair, and after each routed clock round, in ns at ss with
sign-off's extraction:

==============================  ==================  ==================  ==================
                                after antennas      after round 1       after round 2
==============================  ==================  ==================  ==================
clk_core insertion / skew       4.479 / 0.364       4.493 / 0.356       4.571 / 0.362
clk_mem insertion / skew        4.527 / 0.443       4.509 / 0.426       4.511 / 0.389
clk_smp insertion               **4.088**           **4.088**           **4.088**
clk_ring skew                   0.065               0.065               0.065
core to mem                     -0.264 to 0.269     -0.265 to 0.261     -0.313 to 0.219
mem to core                     -0.260 to 0.343     -0.239 to 0.356     -0.207 to 0.358
core to smp                     -0.280 to -0.261    -0.279 to -0.260    -0.327 to -0.309
smp to core                     0.150 to 0.334      0.145 to 0.388      0.259 to 0.465
==============================  ==================  ==================  ==================

Every skew and ratio-path figure is met at ss and ff at every step, and
every fast-corner figure is met. The balance's own measure, which times
clk_mem's registers on clk_core from its port as one tree, read a spread
of 0.786 ns over the branch maxima before the first round, 0.426 ns
before the second, and changed 40 and then 89 branches. The second round
moved the latest clk_core sink 0.078 ns later, the overshoot that probe
P34b traced in P34, here within the skew target.

Routed repair
-------------

The routed repair ran its thirteen sessions in 6,531 s (P34: 17,568 s).
With no logic in the channels between banks, the setup at ss on the
extracted wires needed one resized cell in the tidy session, and the
three check sessions found nothing to repair.

========================  ==========  ==========  =========================================
Session                   P36 (s)     P34 (s)     Input (extracted wires) and changes
========================  ==========  ==========  =========================================
clock_slew (tt)           780         806         28 clock pins over 140 ps; 6 repairs
clock, round 1 (ss)       1,496       1,948       setup -0.054 ns; 40 branches changed
clock, round 2 (ss)       1,538       1,610       setup -0.077 ns; 89 branches changed
tidy (ss)                 853         3,419       setup -0.055 ns, 0 slew and 0 capacitance
                                                  pins; 1 cell resized, 6 nets rerouted
typ (tt)                  92          74          hold +0.166 ns; nothing to repair
fast (ff)                 84          127         hold +0.074 ns; nothing to repair
shift_typ (tt)            87          56          hold -0.117 ns; 62 cells, not routed
shift_fast (ff)           1,287       1,145       hold +0.063 ns; routes the 173 nets left
check 1, 2, 3 (ss)        90, 48, 52  3,889,      setup 0.000 ns (a lockup latch), 0 slew
                                      2,429,      and 0 capacitance pins; nothing to repair
                                      1,944
fast, shift_fast (ff)     75, 37      --          hold +0.074 and +0.063 ns; nothing to
                                                  repair
========================  ==========  ==========  =========================================

Because the check sessions changed nothing, the final database is the one
that the last reroute's own wires were judged on.

Sign-off
--------

``signoff run signoff/brx.toml -j 8 --record`` on the final database
(checks at commit 3dd015c) took 2,564 s and reads:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 538 s
   PASS  electrical   19 of 19 items passed, 532 s
   PASS  clocks       19 of 19 items passed, 804 s
   PASS  ir           2 of 2 items passed, 1087 s
   PASS  mutants      3 of 3 items passed, 1312 s
   PASS  lvs          10 of 10 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 2564 s
   SIGNOFF PASS brx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check reads not applicable in the clone, which has no locked
limits beside it. ``signoff run signoff/brx.toml --only lock`` in the
project's own checkout at the same commit passes (2 of 2 items).

==============================  ===================  ===================
Figure                          P36                  P34
==============================  ===================  ===================
func setup WNS, ss / tt / ff    0.000 / +2.351 /     -0.246 / +1.811 /
                                +3.625 ns            +3.244 ns
worst flop-to-flop setup, ss    +0.026 ns            -0.246 ns
func hold WNS, ss / tt / ff     +0.393 / +0.166 /    +0.358 / +0.186 /
                                +0.074 ns            +0.090 ns
shift hold WNS, ss / tt / ff    +0.393 / +0.164 /    +0.380 / +0.067 /
                                +0.064 ns            +0.052 ns
slew and capacitance pins, ss   0                    21 and 2
clock slew (tt)                 139.6 ps             135.7 ps
port skew                       0.387 ns             0.617 ns
IR drop, VPWR / VGND            0.280% / 0.278%      0.278% / 0.276%
power                           105.68 mW            108.10 mW
placed cells / cell area        70,703 /             71,986 /
                                886,844 um2          895,299 um2
wire / vias                     3.500 m / 550,010    3.642 m / --
mutants caught                  26 of 30             26 of 30
==============================  ===================  ===================

At ss the functional setup WNS of 0.000 ns is the scan lockup latch
``scan_lockup_1_0``, which borrows time from ``u_report.waiting[124]_reg``.
The worst flop-to-flop path is ``u_clocks.phase[0]_reg`` to
``u_peak.row_peak[30]_reg`` at +0.026 ns. The worst path of each path
group is in ``runs/P36-worst-paths.txt``.

Own checks
----------

``make signoff`` then ran the project's own checks on the final database
and netlist:

- scan shift simulation: all eight chains shift their length, and its
  self-test fails on the broken chain list and netlist, as it must;
- four-state simulation and its self-test pass;
- clock report (``runs/P36-clock-report.txt``): 19 items pass and the
  three slow-corner insertion items fail, clk_core 4.573 ns against
  3.5 ns, clk_mem 4.512 ns and clk_smp 4.090 ns against 4.0 ns;
- the clock report's self-test fails on the delayed register, as it must;
- floorplan and routed checks on the final database: 12 pass, and the
  routed check's self-test fails on the met2 route in the keep-out and the
  li1 segment, as it must.

``make signoff`` therefore ends with an error, on the clock report alone.
From the start of the detailed route to the end of the own checks the
resumed run took 4 h 51 min. With the stages before it (3,697 s), the run
from an empty build folder took about 5 h 53 min of stages, sign-off and
own checks.

The hand-off views were written with ``make handoff RUN=P36`` in the same
clone at 3dd015c with a clean tree, every stage up to date by its stamp.
Their manifest is ``runs/P36-handoff-manifest.txt``. The converter clock
offset that it printed is 0.693 ns at ss, 0.414 ns at tt and 0.279 ns at
ff.

Insertion delay
---------------

clk_core's latest sink (``u_correlator.lane[7].lane.added_q[34]_reg``,
4.573 ns) is twelve stages from the port: the clock mux, three trunk
repeaters, a root arm with two repeaters, a tap, two balancing cells
(0.746 ns), a branch driver and a leaf driver. clk_mem's misses by the same
stage count, and both misses are those of every earlier run.

clk_smp's latest sink (``u_capture.sample[48]_reg``, 4.090 ns) is nine
stages from the port. The divider ``u_clocks.divider_smp_reg``
(sdfxtp_4) drives 0.177 pF over 857 um of routed wire to the first
repeater, and takes 1.137 ns with an output slew of 0.800 ns, which slows
that repeater to 0.599 ns. Both routed tree rounds read clk_smp's mean at
4.078 ns, wanted it 0.138 ns earlier to meet its 3.95 ns limit, and had no
chain to take out. A clock buffer at the divider's output would shorten
that stage, and the tree round could then hold clk_smp at its limit with
a chain. That is not tried, and it leaves the ratio-path skew between
clk_smp and clk_core's partner branches to be judged again.

What was not checked
--------------------

- The detailed route stopped on ``DRT-1231`` twice in the antenna stage,
  on pins that the pin access check had passed, as in every run since
  P28. The retry freed them and the third attempt routed clean.
- No stray congestion report was written into the clone's working folder
  during P36.
- The run was not repeated from an empty build folder in one session.
