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
eighteen on fewer than 300 violations. The whole run took 9 h 22 min of stages and
``signoff run`` (below), more than one session.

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

Routed repair
-------------

The routed repair started at 19:27 UTC, was stopped at 20:19 UTC in its
third session so that the session's work could land, and resumed at
20:49 UTC the next session with ``make signoff`` in the same clone, moved
to bc670de (only records, the README and the picture had changed). Every
stage up to the antenna rounds was up to date by its stamp, and the two
completed sessions were reused by their keys.

========================  ==========  ==========  =========================================
Session                   P34 (s)     P33 (s)     Input (extracted wires) and changes
========================  ==========  ==========  =========================================
clock_slew (tt)           806         882         73 clock pins over 140 ps; 3 leaves split,
                                                  4 series buffers on 3 others
clock, round 1 (ss)       1,948       1,800       sinks 4.176 to 5.032 ns, target 4.735;
                                                  13 branches changed
clock, round 2 (ss)       1,610       526         sinks 4.176 to 4.880 ns, target 4.850;
                                                  105 branches changed (155 cells out, 205 in)
tidy (ss)                 3,419       1,143       setup -0.182 ns, 65 slew and 3 capacitance
                                                  pins; 144 cells, 637 nets rerouted
typ (tt)                  74          87          hold +0.030 ns, 0 clock pins over 140 ps;
                                                  nothing to repair
fast (ff)                 127         45          hold -0.043 ns; 146 cells, not routed
shift_typ (tt)            56          72          hold +0.022 ns; nothing to repair
shift_fast (ff)           1,145       912         hold +0.054 ns; routes the 510 nets left
check 1 (ss)              3,889       1,006       setup -0.426 ns, 77 slew and 6 capacitance
                                                  pins; 35 endpoints repaired
========================  ==========  ==========  =========================================

Each routed session reroutes its changed nets in detail and then repairs
the antennas that the reroute made, which is a second detailed route:
about 10 to 25 minutes each on this machine at eight threads, however
small the change.

**clock_slew**: three of the six leaves over the limit were split between
two drivers. The other three got 4 series buffers, because their copies
would have stayed 153 to 562 um from their pins' centre (the fallback of
commit 26b198f). Setup read +2.119 ns at tt.

**The two clock rounds made the skew worse.** ``make clock-report`` on the
database after them (``runs/P34-clock-report-balanced.txt``, four threads
beside the run) reads at ss clk_core 5.116 / **0.914** ns, clk_mem 5.035 /
**0.859** ns, clk_smp 3.766 ns, clk_ring skew **0.824** ns; core to mem
-0.592 to 0.578, mem to core -0.501 to 0.510, core to smp **-0.739** to
-0.719 and smp to core 0.476 to **0.830** ns. At ff every figure passes
(clk_core 0.337, clk_mem 0.329 ns). Two causes:

- *The target.* The second round's target, 4.850 ns, is the latest bare
  branch less the guard: bank 7's gate clone
  ``u_clocks.g_bank_gate[7].u_gate.u_cell_clone_7``, 4 sinks from 4.363
  to 4.880 ns with no chain. Its spread comes from inside the branch, so
  the round raised 105 branches by about 0.1 ns towards it rather than
  mending the one branch.
- *The prediction* (probe P34b, ``runs/P34b/``: every branch measured on
  the round's input and output extractions). The bare latencies moved by
  0.005 ns on average, so the error is in the chains. A round gives a
  branch the chain whose ladder figure, times the cell's measured scale,
  times the branch's own ratio (its old chain's measured delay over its
  ladder figure), meets the shortfall. In 37 changed branches the old
  chain held a clkbuf_8 and the ratio came out at 0.82 on average. The
  new chains were of delay cells, which gave 0.93 of their ladder figure
  rather than the 0.82 that the ratio assumed, so they came out 0.119 ns longer than predicted
  on average, up to 0.261 ns, and put the latest sinks up to 0.266 ns past
  the target (5.116 ns, ``u_doppler_gate.u_cell_clone_45`` with two
  clkdlybuf4s25_2). The 59 changed branches without a clkbuf_8 in their
  old chain came out 0.117 ns early on average.

The flow does not yet correct either: the ratio is applied to any chain,
and the leaves under one branch driver are not balanced among themselves.

**Tidy and check sessions.** On the extracted wires after the clock
rounds, setup read -0.182 ns at ss. Tidy repaired it to 0.000 ns on its
estimate and rerouted 637 nets; the first check session then read
-0.426 ns with 77 slew pins on the extraction of that reroute, among them
``u_cube.g_bank[5].u_bank.rd_data[12]_reg/Q`` at 5.194 ns and the scan
input behind it at 5.368 ns (limit 1.5 ns), and repaired 35 endpoints.

**Why the check sessions do not converge** (probe P34b, on the first
check session's output ``7_9_eco_check.odb``). The nets left over the
slew and capacitance limits, routed again in every check session with the
same result (``ECO-DETOUR``), are long detours out of the channel between
banks 5 and 6:

- ``g_doppler[1].u_doppler.u_dechirp.u_multiply.im_total[12]``, from an
  and2_4 at (2279, 1178) in the channel to ``im[3]_reg/D`` at (1925,
  1172) in the corridor, 354 um apart: 2,421 um of wire, reaching x =
  2,804 um (east of the bank column) and y = 1,655 um (the channel between
  banks 6 and 7). It has 11 antenna diodes, 2.546 ns of slew and 0.51 pF.
- ``net5164`` (buf_12 ``place5165`` in the same channel): 2,494 um over
  the same extent, 2.6 to 3.7 ns of slew at its loads.
- ``net5154`` (clkbuf_8 ``place5155`` at x = 2,508 um): 2,276 um.

The channel between banks 5 and 6 holds 2,323 logic cells, over a
thousand of them named in or driving Doppler engine 1, and the six bank
channels hold 5,180, 4,595 of them more than 60 um from either end
(``runs/P34b/channel_cells.py``). A channel is 100 um high and 683 um
long, and its cells reach the corridor only through its west mouth, so
their routes go round the bank column. Every repair that moves or sizes a
cell there is routed the same way again, and its setup and slew come back
in the next extraction. Run P33x's setup miss (Doppler engine 1's dechirp
multiplier) and its bank 6 pin slew sit in the same place. The flow keeps
only the channels' mouths (30 um) free of cells; the rest of each channel
is open to placement and repair.

The remaining sessions: the second and third check sessions read setup
-0.292 and -0.548 ns at ss on their inputs, each with the same 21 slew
and 2 capacitance pins, repaired 20 and 17 endpoints on the estimate and
routed the three detoured nets again; fast and shift_fast at the end read
hold +0.092 and +0.051 ns at ff and had nothing to repair. The routed
repair took 17,568 s in its thirteen sessions (P33's first ten took
7,125 s), and ended at 00:57 UTC.

Sign-off
--------

``make signoff`` went on to the GDS and ``signoff run signoff/brx.toml``
on the final database (checks at bc670de; ``runs/P34-worst-paths.txt``):
**SIGNOFF FAIL**, 26 checks pass, slack and electrical fail; lock, frozen,
rebuilt, levels, faults and record are not applicable. The run took
2,444 s to its last check (DRC).

===================  ================  ================  ================
WNS (ns)             ss                tt                ff
===================  ================  ================  ================
func setup           **-0.246**        +1.811            +3.244
func hold            +0.358            +0.186            +0.090
shift setup          +10.318           +10.412           +10.579
shift hold           +0.380            +0.067            +0.052
===================  ================  ================  ================

- Setup at ss: 15 of 25,482 endpoints miss, by 1.377 ns in all, the worst
  ``g_doppler[1].u_doppler.u_dechirp.angle[2]_reg`` to
  ``u_multiply.im_carry_q[13]_reg``: Doppler engine 1's dechirp
  multiplier, as in P33x (-0.093 ns there).
- Electrical: the three detoured nets above, in both modes: 21 pins over
  the slew limit at ss (worst ``ANTENNA_12945/DIODE`` and
  ``u_cube.g_bank[5].u_bank.rd_data[1]_reg/SCD``, 3.98 ns against 1.5 ns),
  16 at tt and 4 at ff; capacitance at ``u_cube.g_bank[5].u_bank.rd_data[12]_reg/Q``
  (408.8 fF against 163 fF at ss) and ``_39871_/X`` (503.9 against
  339.7 fF).
- Passing: clocks (clock slew 135.7 ps at tt, port skew 0.617 ns), DRC (0),
  LVS, antennas, routing (0 router violations), IR drop (0.278%,
  5.0 mV), power (108.10 mW: banks 56.70, clock 21.51), crossings,
  equivalence, gate simulation, coverage, bench and mutants (26 of 30).
- Die 2,989.3 x 2,310.24 um, 71,986 placed cells, cell area 895,299 um2
  (48.6%), 3.642 m of wire and 560,718 vias.

Own checks in ``make signoff`` on the final database and netlist: the scan
shift simulation, the four-state simulation, the floorplan and routed
checks (12 pass) and the self-tests of each and of the clock report pass.
The clock report (``runs/P34-clock-report.txt``) fails on 7 of 22 items,
in ns at ss:

==============================  =====================  =====================
                                P33x final             P34 final
==============================  =====================  =====================
clk_core insertion / skew       4.748 / 0.477          5.114 / **0.905**
clk_mem insertion / skew        4.773 / 0.441          5.044 / **0.864**
clk_smp insertion               3.907                  3.767
clk_ring skew                   0.546                  **0.849**
core to mem                     -0.236 to 0.330        -0.586 to 0.581
mem to core                     -0.280 to 0.318        -0.497 to 0.518
core to smp                     -0.594 to -0.577       **-0.739** to -0.719
smp to core                     0.368 to **0.623**     0.495 to **0.839**
==============================  =====================  =====================

Insertion misses its targets (3.5 and 4.0 ns) in both. At ff every figure
passes (clk_core 1.896 / 0.335, clk_mem 1.884 / 0.325, clk_smp 1.340 ns).
The latest clk_core sink is the one that the second routed clock round
overshot (two clkdlybuf4s25_2, 1.009 ns of balancing), the earliest a
clk_smp partner branch at 4.210 ns; clk_ring's tree carries 1.688 ns of
balancing in two cells.

What follows
------------

Both sign-off misses and the routed repair's oscillation come from the
cells in the channels between banks. Probe P35p
(``runs/P35p-channel-blockage-probe.rst``) blocked each such channel
whole for global placement: 609 cells in the channels after placement
against 4,488, setup at ss +0.222 ns after placement, and at global route
every skew and ratio-path figure met with clk_smp's insertion over its
target. The flow takes that change (commit 0176869). The routed
balance's ratio (probe P34b) is not changed yet. P34's database holds the
repaired RTL but is not signed off; a new run from an empty folder at the
head is needed.
