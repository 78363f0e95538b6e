P19: a second pass of the routed repair on run P15's database
==============================================================

P19 is ``make -o route signoff`` (eight threads, own HOME) in run P15's
clean clone, pulled to commit 60f8b29 and then 40d0e47. At 60f8b29 the
stamps of synthesis, floorplan, placement, scan, trees, global route,
detailed route and the antenna rounds all still match their inputs and
settings (each stage's hash recomputed from ``make -n route`` and compared
with its stamp: nine of nine match), so those stages are P15's. The first
pass of the routed repair (six sessions) was reused by its session keys.
The run added the second pass (``flow/eco.sh``), the GDS, ``signoff run
signoff/brx.toml -j 8 --record`` and the project's own checks.

Why a second pass
-----------------

P15's final database was read again with sign-off's ss parasitics
(``openroad`` probes in a scratch folder, not committed):

* the seven worst slew and all seven capacitance pins are on wire buffers
  ``wire8214`` to ``wire8220``, clkbuf_1 cells that the last check
  session's ``repair_design`` inserted on nets without wires, each driving
  400 to 1,000 um (``wire8214``: 146 fF against 81 fF, 2.686 ns), and on
  the pins that they drive;
* the ``clk_scan`` port drives three repeaters beside it and, over
  3,731 um of met2 and met1 wire along the die's east and south edges, the
  core clock mux's scan input directly (432 fF against the port driver's
  353 fF, 2.927 ns of slew at the mux, 1.613 ns at the port). The tree
  stage builds repeater chains for the scan inputs of the other three
  muxes only;
* in the shift mode that wire gives the core branch 2.085 ns at ss and
  0.946 ns at ff up to the mux. A clkbuf_16 driving the port net (a
  what-if on the same parasitics) moved it to 1.359 and 0.664 ns, and the
  other branches by 1.01 and 0.25 ns, and left 2.215 ns of slew at the mux;
  a chain of six clkbuf_16 repeaters (700 um apart, as for the other muxes)
  comes to about the old delay at both corners.

First attempt (commit 60f8b29)
------------------------------

Sessions after the first pass: tidy (ss, functional: repeater chain on
``clk_scan``, electrical repair with buf_1, buf_2, clkbuf_1, clkbuf_2 and
the delay cells held back, setup repair if needed), fast and typ hold
again, the three-corner shift session with a 0.15 ns margin, and tidy.

* tidy: read 24 slew and 7 capacitance pins, the same counts as sign-off
  on P15; six repeaters on the path y first (none inside a bank), seven
  wire buffers resized, 13 cells and 21 nets changed; the reroute reached
  no violation and one antenna round cleared two nets (12 minutes).
* fast: hold +0.016 ns, nothing to repair. typ: hold +0.005 ns, one clock
  pin over 140 ps, one leaf buffer and 16 hold cells.
* shift (three corners): read hold **+0.057 ns**, so nothing was repaired.

The same database and parasitics with ff alone read **-0.011 ns**
(``u_correlator.lane[5].lane.added_i[35]_reg/SCD``) and tt alone
+0.083 ns. With the three corners loaded in one session, the fast corner's
shift hold reads at least 0.068 ns too optimistic: this is why P15's shift
session repaired to +0.101 ns and sign-off then read -0.047 ns at ff. The
run was stopped in that session's reroute.

Second attempt (commit 40d0e47)
-------------------------------

The shift-mode hold of the second pass moved to ``flow/eco_hold.tcl``, one
corner a session (ff, then tt), repaired wherever hold is under 0.1 ns.
The keys of the tidy, fast and typ sessions already run were written again
by hand for the new key formula (which no longer holds the shift margin,
that none of them reads); the shift sessions and the last tidy ran:

* shift at ff: read -0.011 ns; 25 hold buffers (RSZ), +0.101 ns before
  routing (4 minutes).
* shift at tt: read +0.135 ns, nothing to repair; routed the 84 nets left
  unrouted, no violation, one antenna round for 8 nets (14 minutes).
* tidy: read setup +0.025 ns, one slew pin over
  (``u_cube.g_bank[2].u_bank.u_sram.u_macro/din0[5]``, 1.535 ns);
  ``repair_design`` inserted one buffer elsewhere and left that pin (7
  minutes).

The repair stage took 1,324 s in this make, plus 17 minutes of the first
attempt's tidy, fast and typ sessions.

Sign-off (checks at commit 40d0e47)
-----------------------------------

Verdict **SIGNOFF FAIL**: 25 checks pass, among them clocks, DRC (no
marker, 2,023 s), LVS, antennas, routing, IR drop, power, crossings,
equivalence, gate simulation and coverage. Slack fails only because its
pending row had nothing left under it; electrical and mutants stay open
with their pending rows.

==============================  =========  =========  =========
WNS (ns)                        ss         tt         ff
==============================  =========  =========  =========
func setup                      +0.025     +2.820     +3.429
func hold                       +0.268     +0.138     +0.099
shift setup                     +10.299    +10.449    +10.629
shift hold                      +0.268     +0.138     +0.099
==============================  =========  =========  =========

* Setup and hold are met in both modes at every corner (P15: shift hold
  -0.034 and -0.047 ns at tt and ff).
* Electrical: one slew pin over at ss, in both modes:
  ``u_cube.g_bank[2].u_bank.u_sram.u_macro/din0[5]`` at 1.535 ns against
  1.5 ns, driven by ``wire7779`` (buf_2, 151 fF of which 133 fF wire; its
  own output slew 1.148 ns). None at tt or ff, no capacitance pin (P15: 24
  and 7 at ss). ``repair_design`` judges the driver's output, which was
  within the margin, and the wire added the rest. On the same parasitics a
  buf_4 gives 0.884 ns at the pin: commit 4488d24 sizes up the driver of
  any load pin left over the limit (run P20).
* Clock slew 139.3 ps at tt (P15: 155.1 ps), port skew 0.673 ns.
* Power 105.32 mW, IR drop 0.29% (5.15 mV), cell area 895,959 um2, wire
  3.394 m, 66,747 placed cells.
* Mutants 25 of 30, as before.

Own checks
----------

The scan shift simulation and its self-test, the four-state simulation and
its self-test, the floorplan and routed checks (11 of 11) and their
self-test pass. The clock report (``runs/P19-clock-report.txt``) fails on
insertion delay and skew at ss only, as in P15; every ratio-path skew now
passes at both corners (P15: clk_mem to clk_core -0.603 ns at ss; P19:
-0.569 to 0.367 ns).
