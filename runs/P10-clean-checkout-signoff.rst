P10: make signoff from a clean checkout
=======================================

P10 is ``make signoff THREADS=6`` in the clean clone of run P9 (empty HOME,
build folder of its own), pulled from commit 5cb5782 to the commits named
below while it ran. Synthesis, floorplan, placement, scan stitching and the
clock trees were up to date from P9's build of the same clone, since none of
their inputs or settings changed after 5cb5782 (their stamps hold the hash
of both); every later stage was built in this run:

============================ ========= ===================================
Stage                        Commit    Time (six threads)
============================ ========= ===================================
1 to 5 (from P9, same clone)  5cb5782   71 + 29 + 2,074 + 176 + 768 s
6_1 global route, repair     adc5890   413 s
6_2 detailed route           adc5890   5,503 s
6_3 antenna rounds, fill     5d68ea3   4,632 s
7 routed repair, views       035c2ff   187 s
7 GDS                        035c2ff   22 s
sign-off and own checks      4728cfc   see below
============================ ========= ===================================

Global route: no overflow, setup at global-route parasitics -0.400 ns, as
P9. Detailed route: no router violation, the same database as P9's
(136,459,982 bytes both).

Antenna rounds (``flow/route_finish.tcl``): 38 non-default rules taken off;
291 nets, 1,106 diodes, router 0 violations; 13 nets, 31 diodes, 0; 4 nets,
11 diodes, 0; **none left**. No pin lost its access point in this run.

Routed repair (``flow/eco.tcl``, extracted parasitics, one corner a
session): slow setup +0.122 ns, hold +0.284 ns; fast setup +3.330 ns, hold
+0.060 ns; neither session had anything to repair, so the final database is
the routing stage's.

Sign-off
--------

``signoff run signoff/brx.toml -j 6 --record`` (49 minutes, DRC 21 of them
after the rest): **SIGNOFF OPEN**, 24 checks passed; open, each under a row
of ``signoff/pending``: mutants, slack, clocks, electrical; not applicable:
lock (no locked files beside the clone), frozen, rebuilt, levels, faults,
record (figures written to ``runs/signoff.csv``).

- slack: func setup at ss -0.114 ns, ``u_clocks.phase[0]_reg/Q`` to
  ``u_capture.elements[3]_reg/D``, 2 of 25,178 endpoints, -0.126 ns in all;
  shift hold -0.045 (ss, 1 endpoint), -0.114 (tt, 2, -0.156 in all) and
  -0.069 ns (ff, 2, -0.093), ``scan_in[1]`` to
  ``u_correlator.lane[7].lane.waiting_i[6]_reg/SCD``. All other mode and
  corner pairs met: func setup tt +2.669, ff +3.453; func hold ss +0.238,
  tt +0.104, ff +0.065; shift setup ss +9.554, tt +10.026, ff +10.270 ns.
- clocks: clock slew at tt 512.69 ps against 150 ps, 9,416 of 12,403 pins.
- electrical: slew 935 pins over at ss (worst ``_48334_/Y`` 6.277 ns),
  403 at tt, 301 at ff; capacitance 48 at ss (worst ``place9259/X``
  329.2 fF against 198.7 fF), 3 at tt and 1 at ff (SRAM ``dout1`` pins).
- mutants: 25 of 30 caught, 26 needed.

Passed: design, size, bench, structure, equiv, coverage, grid, placement,
crossings, gatesim, macros, parasitics, corners, power, antenna,
constrained, exceptions, sdc, ir, routing, rtl, lvs, drc, goals.

Figures (``report.json``): 73,003 placed cells, cell area 956,995 um2,
utilization 48.3%; wire 3,771,229 um, 602,304 vias, no router violation, no
DRC marker; power 98.14 mW (internal 41.70, switching 16.29, leakage 0.14,
clock 12.17, macros 56.73 mW); static drop VPWR 0.26% (4.72 mV), VGND
0.24% (4.40 mV); mean clock arrival at ss clk_core 6.262, clk_mem 6.250,
clk_smp 6.508, clk_ring 6.589 ns, at tt 3.495, 3.420, 3.621, 3.804 ns, at ff
2.328, 2.254, 2.390, 2.529 ns. Worst path per group:
``runs/P10-worst-paths.txt``.

Own checks
----------

- Scan shift simulation on ``final.v``: all eight chains at their lengths
  (1,549 and 1,550 flops), 1,598 shift cycles, PASS.

- Its self-test failed, as it must, on a chain list short of one flop
  (chain 2) and on a netlist copy whose chain skips a flop (chain 5).
- Four-state simulation on ``final.v``: no control output unknown after the
  resets, no flop or latch unknown at the end, PASS; its self-test failed
  on the copy whose clk_mem divider holds its own unknown, as it must.

- Clock report (``make clock-report`` on ``final.odb``, parasitics estimated
  from placement): 15 passed, 7 failed, so ``make signoff`` ended with
  status 1. Slow corner: insertion clk_core 6.882, clk_mem 6.878, clk_smp
  6.826 ns (targets 3.5, 4.0, 4.0 ns); skew clk_core 0.911, clk_mem 0.975
  (fail), clk_smp 0.011, clk_ring 0.118 ns; ratio-path skew clk_core to
  clk_mem -0.829 to 0.547 ns (251 pairs over the 0.3 ns aim; derated -1.508
  to 1.247), clk_mem to clk_core -0.522 to 0.667 ns (fail), clk_smp
  crossings within 0.233 ns. Fast corner: insertion 2.744, 2.653, 2.595 ns;
  skew 0.390, 0.381, 0.005, 0.067 ns; every crossing within 0.365 ns; all
  pass. The same figures as run P11's report (``runs/P11-clock-report.txt``).
- The clock report's self-test did not run within ``make signoff``: the
  target called it in the same make command as the report, which stopped at
  the report's failure; the target now calls each check on its own. It was
  run afterwards in the same clone (``make clock-report-selftest``, commit
  4728cfc) on P10's final database: with three delay cells ahead of
  ``u_beamspace.in_data[129]_reg/CLK`` the report failed clk_mem skew at the
  slow corner (3.132 ns) and named that pin, as it must.
- Routed floorplan check (``make check-final``): 11 passed, 0 failed:
  keep-out clear below met5 in the routed database, routes only on met1 to
  met5, no unrouted net, eight chains of 1,549 and 1,550 flops traced in the
  final database, 48.7% utilization routed without fill cells (its "after
  placement" figure, 98.5%, is read from the same final database and so
  counts the filler cells). Its self-test failed on the met2 route in the
  keep-out and the li1 segment, as it must.
