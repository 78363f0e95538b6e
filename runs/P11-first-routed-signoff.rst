P11: first sign-off run on a routed database (run P9's route)
==============================================================

P11 takes run P9's detailed route (``6_2_route.odb`` of the clean-checkout
build of commit 5cb5782, no router violation, 291 antenna nets) through the
antenna stage of commit adc5890 (``flow/route_finish.tcl``, four threads),
writes the final views and the GDS from that database by the commands of
the ``eco`` and ``gds`` targets, and runs ``signoff run signoff/brx.toml
-j 4`` on it from a worktree of commit 5d68ea3. The routed repair
(``flow/eco.tcl``) was left out of this database, so the sign-off figures
are those of the routing stage; the repair ran beside it on a copy (below).
The lock check printed N/A, since the worktree has no locked files beside
it; ``make ci`` compares them.

Antenna stage
-------------

The clock nets' non-default rules were taken off (38 nets). Three rounds of
one-iteration repair at a 10% margin, each followed by a detailed route of
the whole database (about 40, 20 and 25 minutes on four threads):

====== ================ ================== =====================
Round  Antenna nets     Diodes put in      Router violations left
====== ================ ================== =====================
0      291              1,106              0 (after 4,624 in its first pass)
1      11               27                 0
2      1                --                 0
final  2                                   0
====== ================ ================== =====================

The two nets left both already hold diodes, which the repair does not add
to (GRT-0243). The stage wrote 458,962 filler cells and ``6_final.odb``.

The same stage of commit 5d68ea3 ran on run P8's route (P8 by hand): the
first reroute stopped on ``u_correlator.lane[9].lane.waiting_i[24]_reg/RESET_B``
without access point (DRT-1231), as every earlier trial had; the retry
removed the wires of the six nets on that flop and got past it, but the
router then routed the whole database again from its first pass (64,393
violations in pass 0), so the trial was stopped after its third pass.

Sign-off verdict
----------------

SIGNOFF FAIL. Each failing item, as printed:

- antenna: 2 nets, ``net9250`` on met2 at ``hold14186/A`` (ratio 510.86,
  at most 400) and ``net12573`` on met3 at
  ``u_cube.g_bank[2].u_bank.rd_addr_q[7]_reg/SCD`` (4,128.84, at most
  4,025.60).
- electrical: slew in both modes, 922 pins over at ss (worst
  ``_48334_/Y``, 6.277 ns against 1.486), 403 at tt, 301 at ff;
  capacitance 47 pins over at ss (worst ``place9259/X``, 329.4 fF against
  198.7), and at tt and ff the SRAM read-data pins
  ``u_cube.g_bank[1].u_bank.u_sram.u_macro/dout1[8]`` (31.26 fF against
  27.56) and two more. ``_48334_`` is a ``nor2b_1`` whose ``B_N`` input is
  tied low, so its output is constant, and it drives 32 loads; the flow's
  timing propagates the tie's constant and does not check that net.
- slack: func setup at ss -0.229 ns, ``u_clocks.phase[0]_reg/Q`` to
  ``u_capture.elements[3]_reg/D``, 5 endpoints, -0.623 ns in all; shift
  hold -0.047 (ss), -0.115 (tt) and -0.070 ns (ff), ``scan_in[1]`` to
  ``u_correlator.lane[7].lane.waiting_i[6]_reg/SCD``.
- clocks: clock slew at tt 512.7 ps against 150 ps, 9,414 of 12,403 clock
  pins over (worst ``u_cube.g_bank[0].u_bank.wr_data_q[31]_reg/CLK``).
- routing: one met5 spacing marker on ``net9926`` at (927.36, 1,199.55) um.
- drc: one marker, m5.2 (met5 spacing, 1.6 um) at (925.80, 1,199.55) um,
  the same place as the router check's marker.
- record: ``runs/signoff.csv`` has no row yet (this run had no
  ``--record``).
- mutants (open, pending): 25 of 30 caught.

Passed: design, size, structure, equiv, bench, crossings (the burst
strobe's input flop no longer fails it), coverage, placement, grid, macros,
gatesim, parasitics, corners, power, constrained, exceptions, sdc, ir,
lvs, rtl.

Figures
-------

From the run's ``report.json``: die 3,024.72 x 2,337.44 um
(7,070,102 um2), core 2,984.48 x 2,295.68 um; 72,990 placed cells, cell
area 956,963 um2, utilization 48.3%; wire length 3,771,772 um (met1
1,360,201, met2 1,422,994, met3 678,463, met4 292,706, met5 17,409 um),
602,338 vias. Power 98.14 mW on the workload (401.6 us): internal 41.70,
switching 16.30, leakage 0.14, clock 12.17, macros 56.73 mW. Static drop
0.26% on VPWR (4.72 mV) and 0.24% on VGND (4.40 mV). Mean clock arrival at
ss: clk_core 6.262, clk_mem 6.249, clk_smp 6.508, clk_ring 6.584 ns; at tt
3.494, 3.419, 3.621, 3.801 ns; at ff 2.327, 2.253, 2.389, 2.527 ns. The
whole run took 57 minutes on four cores, DRC alone 14 of them after the
rest. Worst paths per group: ``runs/P11-worst-paths.txt``.

Routed repair beside it
-----------------------

On a copy of the same database, ``flow/extract.tcl`` and the slow session
of ``flow/eco.tcl`` (commit 035c2ff): with the extracted parasitics and the
slow Liberty alone the session read setup -0.015 ns and hold +0.258 ns,
changed one cell, rerouted two nets, and the detailed route ended without
violations. The session's own view does not see the -0.229 ns that
sign-off reads on the divider's path.
