P34: make signoff from an empty build folder for the repaired RTL
=================================================================

P34 is ``make signoff`` (eight threads) in a clean clone of ``main`` at
commit af2a8b8, started from an empty build folder at 14:45 UTC. It is the
first layout of the RTL that loads the working copy of the settings in the
hand-over cycle and asserts the core side of the configuration reset from
the ring reset through its clk_core synchronizer. The flow and settings
are those of commit 26b198f, and the functional constraints differ from
it only in a comment on the reset crossing. The
clone was moved to the later commits of the same session while the stages
ran (only documents, the bench, its cases, ``design.json``'s bench list and
the pending list changed), so that the checks at the end are the head's.
Synthesis at the head gives a netlist identical to P34's, byte for byte
(``cmp`` of the two ``1_synth.v``), because the synthesis script reads only
the file list from ``design.json``.

Stage times
-----------

=====================  ========  =========  ============================
Stage                  P34 (s)   P33 (s)    Note
=====================  ========  =========  ============================
synthesis              117       74         50,230 cells (P33: 50,260)
floorplan              26        20
placement              1,335     922        beside the bench and mutants
placement timing       37        24
scan                   117       77
tree                   606       353
global route           1,441     894
detailed route         4,118     1,462      27 iterations to 0 violations
=====================  ========  =========  ============================

Every stage took 1.3 to 1.7 times P33's time on this machine, and the
detailed route 2.8 times: its first two iterations took 8 minutes each
(49,422 and 24,798 violations), and it needed 27 iterations, the last
eighteen on fewer than 300 violations. The whole run, at this pace, needs
about seven hours to sign-off, more than one session leaves after the RTL
and the bench.

Global route
------------

The last global route session reads setup 0.000 ns at ss with 13 slew
and 1 capacitance violations on the estimate, 0 overflow, and 12,919
antenna diodes. The ff functional hold session left -0.013 ns; the routed
repair judges hold again on extracted wires.

``make clock-report`` on the global route database
(``runs/P34-grt-clock-report.txt``, estimated parasitics), against P33's
(``runs/P33-grt-clock-report.txt``), in ns at ss:

==============================  =====================  =====================
                                P33 (0cce949)          P34 (af2a8b8)
==============================  =====================  =====================
clk_core insertion / skew       4.830 / 0.590          5.087 / **0.680**
clk_mem insertion / skew        4.873 / 0.486          5.131 / **0.773**
clk_smp insertion               3.869                  3.924
clk_ring skew                   0.556                  0.533
core to mem                     -0.396 to 0.535        -0.638 to **0.722**
mem to core                     -0.425 to 0.226        -0.210 to 0.411
core to smp                     -0.511 to -0.495       -0.505 to -0.485
smp to core                     0.377 to 0.539         0.511 to **0.679**
==============================  =====================  =====================

At ff every figure passes (clk_core skew 0.284, clk_mem 0.305 ns). Two
causes can be read from the stage breakdown:

- **A series clock buffer after the balance.** The latest clk_mem sink
  (``u_cube.g_bank[3].u_bank.wr_data_q[23]_reg``, 5.131 ns, 13 stages)
  sits behind ``clock_slew_buffer_08168`` (0.309 ns), which the global
  route's second clock slew session put in series on a leaf, after the
  balance (16 leaves split, 1 series buffer). This is the fallback that
  commit 26b198f gives a leaf whose split copy cannot come within 150 um
  of its pins. At the routed repair the clock slew session comes before
  the routed balance, so the routed clock sessions see such a buffer.
- **Spread inside one branch.** The balance sets one chain per branch
  driver. The bank 5 gate clone ``u_clocks.g_bank_gate[5].u_gate.u_cell_clone_5``
  has sinks from 4.424 to 4.963 ns before any chain, and its earliest leaf
  gives clk_mem's earliest sink (4.358 ns, 10 stages, no balancing). A
  chain at the branch driver cannot close a spread among its own leaves.

The balance's four rounds took the spread of all branch maxima from
1.189 ns to 0.614 ns, with 603 balancing cells (P33: 461).

Detailed route
--------------

The detailed route reached 0 violations in 27 iterations with 3.625 m of
wire and 556,709 vias. Its first two iterations left 49,422 and 24,798
violations and took 8 minutes each on eight threads (cpu time 6.5 times
the elapsed time, so the run was not short of cores).

Antenna stage: a fourth stop on a pin without access point
----------------------------------------------------------

The antenna stage's first round put diodes on 101 nets, which left 359
nets to route again, among them five reset nets of 101 to 155 pins
(``DRT-0120``). Its detailed route stopped four times with ``DRT-1231``,
each time about two minutes into its first iteration and each time on a
register reset pin that no attempt before had named:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cube.g_bank\[7\].u_bank.wr_data_q\[13\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_correlator.lane\[8\].lane.added_q\[8\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_peak.row_peak\[111\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin g_doppler\[0\].u_doppler.u_stage1.g_twiddle.u_twiddle.u_multiply.im\[6\]_reg/RESET_B does not have access point

The pin access check before each attempt found every pin with an access
point, as in P28, P30 and P33, which each stopped three times. After the
third retry the stage failed (``route_retry: DRT-1231 again on the listed
pins, or after 3 retries``) at 17:41 UTC. Each attempt took about ten
minutes, most of it before the detailed route starts. A diode on a reset
net sends the whole net, with every reset pin on it, back to the detailed
router among the wires that stay, which is where the stops fall; the flow
does not yet route such a net in part.

Commit 2ea0a2a allows ten retries. The setting is read only by the antenna
stage and the routed repair, so ``make signoff`` in the same clone, moved
to 2ea0a2a, found every stage up to the detailed route up to date (after
running synthesis again for the changed bench list, with the same netlist)
and started the antenna stage again from the detailed route's database at
17:44 UTC. That attempt stopped on the same four pins, in another order,
and the fifth attempt, with all four freed, routed clean. The second and
third rounds (diodes on 6 and on 2 nets) then routed at their first
attempts with the four pins freed again. The stage ended with 0 router
violations and 0 antenna violations after 5,870 s, about 40 minutes of
it in the four stopped attempts.

=====================  ========  =========  ============================
Stage                  P34 (s)   P33 (s)    Note
=====================  ========  =========  ============================
antenna and fill       5,870     1,938      four stops, then clean
=====================  ========  =========  ============================

The routed repair started at 19:27 UTC.

Routed repair, as far as it ran in the session
----------------------------------------------

- **clock_slew** (tt, 806 s; P33: 882 s): 73 register clock pins over
  140 ps on 6 leaf nets. Three leaves were split between two drivers.
  Three others got 4 series buffers, because their copies would have
  stayed 153 to 562 um from their pins' centre (the fallback of commit
  26b198f). The changes routed with 0 violations, and setup at tt read
  +2.119 ns.
- **clock, first round** (ss, on the extracted wires): before it, setup
  read -0.273 ns at ss with 65 slew and 3 capacitance violations, which
  the later sessions repair. The 351 branches' sinks spread from 4.176 to
  5.032 ns (0.856 ns). clk_smp's sinks were at 3.746 to 3.767 ns and its
  partners at 4.207 to 4.352 ns. The round aimed every branch's latest
  sink at 4.735 ns and changed 13 branches (16 cells out, 18 in).

The earliest branch is again the bank 5 gate clone
``u_clocks.g_bank_gate[5].u_gate.u_cell_clone_5``, whose own 15 sinks
spread from 4.176 to 4.765 ns. The latest ones, bank 7's gate clones and
a peak gate clone, spread 0.3 to 0.5 ns inside themselves. A chain at a
branch driver moves all of a branch's sinks together, so this spread
inside branches stays after the balance. On these wires it alone is close
to the 0.6 ns skew limit of clk_mem. The tree stage's leaves under a gate
clone would have to be balanced among themselves, and the flow does not
do that yet.

The first clock round completed in 1,948 s (P33: 1,800 s), with its
changes routed with 0 violations and 0 antennas. The second round read the
sinks at 4.176 to 4.880 ns (spread 0.704 ns) and aimed at 4.850 ns,
changing 105 branches (155 cells out, 205 in). The run was stopped during
that round, at 20:19 UTC, so that the session's work could land.
The routed repair resumes at that session from the build folder, if the
folder is kept. Both completed sessions are reused by their keys.
