P8: the frozen RTL, the 1,118 um corridor and the restructured trees
====================================================================

P8 is the main run of the frozen RTL (commit 8a78cee) with the 1,118 um
corridor, in the project's build folder with eight threads. Its stages ran
at these commits, none of which changed an earlier stage's inputs:

- synthesis to scan stitching: 18279b2 (the corridor; the same stage inputs
  as d6aaf5b);
- clock trees, first try: d6aaf5b, stopped (below);
- clock trees: 4ce7476;
- global route and repair: ecd2427 (no hold repair in the two-corner
  session); detailed route by hand from its saved database after the stage
  stopped (below).

It is a scout: the clean-checkout run of ``make signoff`` (P9) repeats it
from the later commits, with the tree stage's hold repair in a fast-corner
session.

Placement
---------

Placement took 2,202 s. Placed timing (``flow/timing.tcl``, placement
parasitics)::

   clk_core   setup WNS 0.306   hold WNS 0.506 (slow)   hold 0.193 (fast)
   clk_mem    setup WNS 4.988
   clk_smp    setup WNS 6.900
   clk_ring   setup WNS 9.257
   worst hold at the fast corner 0.117 ns

Scan stitching took 169 s.

Clock trees, first try (stopped)
--------------------------------

The first tree stage used P6's tree scripts. Its balancing session put one
delay cell (clkdlybuf4s50_1) on the trunk's output, where it drove the
trunk's whole net, and clk_core's mean arrival went from 5.974 ns to
13.252 ns; the repair after it ended at -7.14 ns. The run was stopped, and
commit 4ce7476 made every balance cell drive one pin and stop the stage on
an overshoot.

Clock trees
-----------

The stage took 1,058 s. Mean arrivals at the slow corner (balancing
session, slow corner alone)::

   CTS-REPEAT clk_core_trunk/A: 2155 um, 4 repeaters
   CTS-REPEAT u_clocks.u_mem_mux.u_cell/A0: 2440 um, 4 repeaters
   CTS-ARRIVAL built clk_core slow mean 5.697 ns
   CTS-ARRIVAL built clk_mem slow mean 6.543 ns
   CTS-ARRIVAL built clk_smp slow mean 4.071 ns
   CTS-ARRIVAL built clk_ring slow mean 2.868 ns
   CTS-BRANCH built u_clocks.u_doppler_gate.u_cell: 6131 sinks, slow mean 6.043 ns
   CTS-BRANCH built u_clocks.u_peak_gate.u_cell: 1701 sinks, slow mean 5.254 ns
   CTS-BRANCH built regs: 2725 sinks, slow mean 5.098 ns
   CTS-ARRIVAL balanced clk_core slow mean 6.604 ns
   CTS-ARRIVAL balanced clk_mem slow mean 6.543 ns
   CTS-ARRIVAL balanced clk_smp slow mean 6.771 ns
   CTS-ARRIVAL balanced clk_ring slow mean 6.524 ns

The two-corner repair session reported 2,595 hold misses down to -2.43 ns
and resized 1,666 cells; it also left hold delay cells of several ns on
clk_core to clk_mem paths (six dlygate4sd3 cells, 7.4 ns, ahead of
``u_cube.g_bank[4].u_bank.wr_data_q[28]_reg``). One-corner timing of the
result (``flow/timing.tcl``, placement parasitics):

.. table::

   ======  ======  ==========================  ===================
   Mode    Corner  Setup WNS / TNS             Hold WNS
   ======  ======  ==========================  ===================
   func    slow    -0.287 / -1.507 ns (10)     +0.416 ns
   func    fast    +3.582 ns                   +0.113 ns
   shift   slow    +10.351 ns                  +0.294 ns
   shift   fast    +10.693 ns                  +0.082 ns
   ======  ======  ==========================  ===================

adc_clk's shift hold took four delay cells (slow -1.317 to +1.824 ns, fast
-0.982 to +0.272 ns).

Clock report of the tree database (``make clock-report``, placement
parasitics), slow / fast corner:

.. table::

   ===========================  ==================  =================
   Figure                       Slow                Fast
   ===========================  ==================  =================
   clk_core insertion           6.817 ns            2.720 ns
   clk_mem insertion            6.792 ns            2.620 ns
   clk_smp insertion            6.741 ns            2.562 ns
   clk_core skew                0.918 ns            0.393 ns
   clk_mem skew                 0.970 ns            0.379 ns
   clk_smp skew                 0.008 ns            0.004 ns
   clk_ring skew                0.296 ns            0.209 ns
   clk_core to clk_mem          -0.830 to 0.541 ns  -0.362 to 0.168 ns
   clk_mem to clk_core          -0.526 to 0.658 ns  -0.178 to 0.312 ns
   clk_core to clk_smp          0.208 to 0.216 ns   -0.042 to -0.038 ns
   clk_smp to clk_core          -0.110 to 0.059 ns  0.079 to 0.143 ns
   ===========================  ==================  =================

Against P6 (7.51 ns clk_core insertion, clk_mem to clk_core up to +1.16 ns)
insertion fell by 0.7 ns and the worst crossing by 0.5 ns; both still miss.

Global route
------------

The global route reached no overflow after 24 of up to 30 iterations
(3 minutes 19 seconds). Slack before repair was -4.624 ns (setup, before the
electrical repair) and after it -1.299 ns; setup repair at global-route
parasitics ended at -0.404 ns (one endpoint, a scan input hop,
``u_cube.g_bank[0].u_bank.rd_addr_q[3]_reg/SCD``). The incremental route
after repair kept no overflow. Antenna repair put in 4,008 diodes over five
iterations.

The detailed route then stopped at once with DRT-0509: the router no longer
takes its layers as options. Commit 5cb5782 drops them.

Detailed route (by hand)
------------------------

The detailed route ran by hand on the stage's saved global-route database
(``6_1_grt.odb``), with the route stage's own options, on eight threads. It
ended without violations after 20 iterations in 86 minutes::

   [INFO DRT-0199]   Number of violations = 63099.     (iteration 0, 12 min)
   [INFO DRT-0199]   Number of violations = 33210.
   [INFO DRT-0199]   Number of violations = 30555.
   [INFO DRT-0199]   Number of violations = 6919.
   [INFO DRT-0199]   Number of violations = 1950.
   ...
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 294 net violations.
   [INFO ANT-0001] Found 330 pin violations.

The antenna round that the route stage then runs (diodes, legalization,
incremental global route, detailed route), run by hand the same way,
stopped in the router's first iteration::

   [ERROR DRT-1231] Pin u_correlator.lane\[9\].lane.waiting_i\[24\]_reg/RESET_B does not have access point

Run again by hand without the legalization (repair_antennas, then
detailed_route), it stopped with the same message on the same pin, so the
legalization is not the cause. The route stage now reroutes straight after
the repair, and still stops there; removing the wires of the nets named and
routing again is the next step.

A ``make ci`` in P9's clone (commit 5cb5782, placement already built) passed:
design and bench pass, mutants open at 25 of 30 (three others proved
equivalent), the stitched database's early sign-off, both simulations with
their self-tests and the floorplan check with its self-test pass.

The lockup-latch hop that misses at global route, with placement
parasitics, has +2.060 ns; at global-route parasitics -0.396 ns::

   scan_lockup_7_3 (negative level-sensitive latch clocked by clk_core, fall edge)
     -> wire12608, wire12607 (buf_16)
     -> u_cube.g_bank[0].u_bank.rd_addr_q[3]_reg/SCD (clk_mem, rise edge)

The latch opens on clk_core's falling edge and the flop captures on the next
rising one, so the 1.5 mm hop has half a cycle in the functional mode.

Decided
-------

The corridor and the restructured trees stay. Insertion and skew still
miss; the tree stage's functional hold repair moves to a fast-corner
session (commit 87e1453). The antenna round after detailed routing is
still open.
