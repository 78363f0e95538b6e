P15: make signoff from a clean clone
====================================

P15 is ``make cts`` and then ``make signoff`` (eight threads, empty HOME)
in a clean clone of commit e086d62, with later flow commits pulled in
before the stage that reads them, so that every stage ran on the files
that ``main`` holds for it. Its stages up to detailed routing, and each
stage's commit:

================================  =========  ==============================
Stage                             Commit     Time (eight threads)
================================  =========  ==============================
1 synthesis (two passes)          e086d62    84 s
2 floorplan                       e086d62    23 s
3 placement                       e086d62    1,251 s
4 scan stitching                  e086d62    105 s
5 clock trees and repair          e086d62    595 s
6_1 global route, repair          edad2cd    238 s
6_2 detailed route                ead8525    5,011 s
6_3 antenna rounds, fill          ead8525    6,487 s
7 routed repair (six sessions)    e79e999    15,914 s (second attempt)
7 GDS                             e79e999    11 s
================================  =========  ==============================

Synthesis, floorplan, placement and the trees are those of P12 (the same
cell counts, the trees' balanced means at ss of 6.939, 6.682, 6.740 and
6.874 ns); the tree stage's electrical repair now lifts the case analysis
of ``scan_mode`` and ``scan_en``, and its setup after repair was -0.482 ns
(P12: -0.481 ns). Global route: no overflow, -0.312 ns after its repair
(P12: -0.376 ns).

Detailed route
--------------

83 minutes to no violation (P12: 175 minutes). The router's report every
four iterations shows where its tail sat: from iteration 12 on, every
violation lay in one window of the Doppler 1 dechirp, the placement's
densest square of pins (run record P16p).

Antenna rounds
--------------

228 nets broke the antenna rule after detailed routing. The first round's
reroute stopped at once on a pin without access point (DRT-1231,
``u_beamspace.s1_re[44]_reg/RESET_B``, next to a new diode). The flow's
retry removed the wires of the six nets on that flop and routed again, but
the stopped router had already taken every wire out of the database, so
the retry was a detailed route of the whole block (52,201 violations in its
first iteration) and the stage took 108 minutes. The rounds then left 64,
9 and 1 nets. Checking pin access before the reroute (OpenROAD's
``pin_access``), so that the router never starts on such a pin, is the
fix to make; it is not made, since it would change this stage's inputs.

Routed repair (commit e79e999)
------------------------------

The first attempt was stopped in the shift session's reroute. The second
ran every session again from the start (the slow, fast and typ sessions
take about a minute each, the shift session 3 h 23 min). Its sessions'
own figures, each on sign-off's extraction of its input:

* slow: read setup -0.720 ns, 465 slew and 41 capacitance pins over;
  electrical repair to a 20% margin and setup repair, 381 new or resized
  cells, 1,052 nets left unrouted, setup +0.034 ns.
* fast: read hold -0.075 ns; 90 hold cells.
* typ: 69 clock pins over 140 ps on 44 nets; 69 leaf clock buffers, 87
  cells in all.
* shift: read hold -0.132 ns (P12e: -0.867 ns); 180 hold cells, then the
  detailed route of the 1,561 nets left unrouted before it and the 360 it
  changed (84 minutes to no violation). That route
  left 55 nets over the antenna rule (its input had 1), so two antenna
  rounds followed, each a detailed route of its own (55 and 5 nets, about
  35 and 80 minutes), and left none.
* check (first): read setup -0.306 ns, 96 slew and 25 capacitance pins
  over; its electrical repair left 7 slew pins (new nets without
  parasitics), and with its setup repair it changed 64 cells and 133 nets.
  Their reroute reached no violation and left 3 nets over the antenna
  rule, which one antenna round cleared (session: 48 minutes).
* check (second): read setup +0.025 ns and hold +0.047 ns at ss, with 32
  slew and 10 capacitance pins over, so the first check session's repair
  held on its extracted wires; 20 new or resized cells and 37 nets to
  reroute. The session took 11 minutes.

Every reroute's tail sat in the same window of the Doppler 1 dechirp that
run P16p found in the first detailed route: all 220 violations of the
check session's twelfth iteration lay in the 50 um square at x 1,800,
y 1,400 um. That window also holds the slow corner's worst path (below),
so each setup repair adds cells where the router is already slowest.

Sign-off of the final database
------------------------------

``make signoff`` went on to the GDS and ``signoff run signoff/brx.toml``
(commit c8fcbca for the checks and the bench). Verdict SIGNOFF FAIL: 24 checks pass, among them DRC (no
marker), LVS, antennas, routing, IR drop, power, crossings, equivalence,
gate simulation, coverage, the bench and the RTL match. The record check
does not apply in a run with ``--record``, which wrote ``runs/signoff.csv``.
Clocks fail (clock slew), and slack, electrical and mutants stay open with
their pending rows.

==============================  =========  =========  =========
WNS (ns)                        ss         tt         ff
==============================  =========  =========  =========
func setup                      +0.025     +2.809     +3.436
func hold                       +0.057     +0.004     +0.015
shift setup                     +10.417    +10.554    +10.621
shift hold                      +0.057     -0.034     -0.047
==============================  =========  =========  =========

* Functional setup and hold are met at every corner. The worst ss path is
  again in the Doppler 1 dechirp (``angle[2]_reg`` into ``u_multiply``).
* Shift hold misses by 34 and 47 ps at tt and ff on 4 and 25 endpoints,
  as in P15s (worst ``u_sequencer.overrun_flag_reg`` to
  ``u_ring.u_overrun_sync.stage1_reg``): the check sessions did not touch
  it.
* Electrical: 24 slew and 7 capacitance pins over at ss, 3 and 1 at tt,
  none at ff (P12e: 59 and 2 at ss). Worst ``u_cube.g_bank[0].u_bank.u_sram.u_macro/din0[24]``
  at 3.589 ns and the core clock mux's scan input
  ``u_clocks.u_core_mux.u_cell/A1`` at 2.927 ns, the wire buffer
  ``wire8214`` at 146.2 fF, and in the shift mode the ``clk_scan`` port at
  432.4 fF against 353.4 fF.
* Clock slew: 155.1 ps at tt on ``u_peak.wr_data[17]_reg/CLK``, one pin
  over the 150 ps limit, as in P15s.
* Power 105.31 mW (banks 56.71, clock 19.80, leakage 0.14 mW). IR drop
  0.29% (5.15 mV) on the worse rail. Wire 3.393 m. Cell area
  895,264 um2. Mutants 25 of 30.

The scan shift and four-state simulations of the final netlist pass, with
the shift simulation's self-test. The clock report of the final database
(``runs/P15-clock-report.txt``) gives at ss 6.709 ns of insertion and
0.683 ns of skew on clk_core, 6.769 and 0.630 ns on clk_mem, 6.355 ns on
clk_smp and 0.740 ns of skew on clk_ring, and one ratio-path figure over
0.6 ns (clk_mem to clk_core, -0.603 ns); every fast-corner figure passes.

The worst path of each group is in ``runs/P15-worst-paths.txt``.

Sign-off of the shift session's database (P15s)
-----------------------------------------------

The shift session's output, with its GDS, was signed off on its own
(``signoff run`` at commit 6e2a129, six jobs), to confirm the scan clock
mend of commit e79e999 before the check sessions finish. Verdict SIGNOFF
FAIL: 24 checks pass, among them DRC (no marker), LVS, antennas, routing,
IR drop, power, crossings, equivalence, gate simulation, coverage and the
bench with the new request and divider tests. The scan shift and
four-state simulations of its netlist pass, and so do the final-netlist
check and the self-tests of it and of the clock report.

==============================  =========  =========  =========
WNS (ns)                        ss         tt         ff
==============================  =========  =========  =========
func setup                      -0.307     +2.810     +3.437
func hold                       +0.050     +0.000     +0.013
shift setup                     +10.420    +10.557    +10.621
shift hold                      +0.050     -0.036     -0.048
==============================  =========  =========  =========

* Shift hold went from -3.170 ns (P12e, 688 endpoints at ss) to 25
  endpoints at ff missing by 48 ps at most (``u_sequencer.overrun_flag_reg``
  to ``u_ring.u_overrun_sync.stage1_reg``, and bank write-data registers).
  The scan clock's port skew passes. The shift session repaired to
  +0.101 ns before its reroute, and the new wires took up to 0.15 ns of
  that. The check sessions judge the func mode at ss only, so nothing
  repairs what the reroute takes.
* Func setup at ss: -0.307 ns on 29 endpoints, worst
  ``g_doppler[1].u_doppler.u_dechirp.angle[0]_reg`` to
  ``u_multiply.re_carry_q[14]_reg``, whose data path starts with
  ``place4985``, a placement buffer that global route's repair resized to
  ``dlymetal6s2s_1`` and the slow session to ``clkdlybuf4s15_2``
  (0.917 ns). The stages after placement allow the delay cells for hold
  repair, so their setup and electrical repairs can use them too. Four
  placement buffers became delay cells in this way.
* Electrical: 96 slew and 25 capacitance pins over at ss (P12e: 59 and 2),
  worst ``u_cube.g_bank[0].u_bank.u_sram.u_macro/din0[18]`` at 6.607 ns,
  behind ``ANTENNA_7901``, and the wire buffer ``wire7771`` at 270 fF.
  This is the input of the check sessions, which were to repair it.
* Clock slew: 155.1 ps at tt on one pin (``u_peak.wr_data[17]_reg/CLK``),
  over the 150 ps limit.
* Power 105.31 mW (banks 56.71, clock 19.80, leakage 0.14 mW). IR drop
  0.29% (5.15 mV). Wire 3.393 m. Cell area 895,040 um2.
* Mutants 25 of 30. The record check fails, since ``runs/signoff.csv``
  holds P10's figures.

The clock report on the same database (``runs/P15s-clock-report.txt``)
gives at ss an insertion of 6.709 ns on clk_core (P12e: 6.730), 6.771 ns on
clk_mem and 6.355 ns on clk_smp, and skews of 0.684, 0.632 and 0.740 ns on
clk_core, clk_mem and clk_ring (P12e: 0.720, 0.814 and 0.800). One ratio-path
figure fails at ss: clk_mem to clk_core reaches -0.603 ns (target 0.6 ns,
from ``u_cube.g_bank[4].u_bank.rd_data[27]_reg`` to
``g_doppler[1].u_doppler.point_i[11]_reg``). Every fast-corner figure passes.

The worst path of each group is in ``runs/P15s-worst-paths.txt``.

What the next run should change
-------------------------------

* Keep the delay cells out of setup and electrical repair after placement
  (don't-use during those repairs, allowed for hold repair).
* Judge shift hold again after the last reroute, or repair it with room
  for the reroute.
* Relieve the Doppler 1 dechirp window at placement. Routability-driven
  placement does so, but cost 0.48 ns at global route (run P18p). Padding
  only the 8,123 cells on the dechirp nets (``set_placement_padding
  -instances``) left global placement's cell area unchanged in a trial on
  P15's floorplan, so that placer seems to take only its own global
  padding; it was not carried through a placement.
* Insert antenna diodes before the routed repair's reroutes. A trial on
  the typ session's output showed that ``repair_antennas`` at that point
  also puts diodes on routed nets (550 of 885), so it needs a net filter
  first.

The routed repair now keeps each completed session (commit fdc4fad). The
keys of P15's six sessions were written by hand with the same hash, since
their scripts and settings are unchanged.
