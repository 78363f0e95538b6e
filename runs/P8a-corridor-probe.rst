P8a: placement probe of the 1,118 um corridor
=============================================

P8a placed the trial netlist of commit 06e5729 (the burst strobe fix not yet
in) with one change, the corridor widened from 600 um to 1,118 um, in a
folder of its own with seven threads, to judge the floorplan at global route
before the main run reached it. Its floorplan is that of commit 18279b2.

Why
---

Run P6's two-iteration global route of its tree database overflowed by
15,239, 92% of it over west banks 1 and 2 (capacity 0, usage 1 or 2, on
met1 to met4). The nets behind it ran straight across the banks. The cells
of each region of P6's tree database, counted by script:

.. table::

   =================  ======  ===========  =================================
   Region             Cells   Area (um2)   Registers there, first names
   =================  ======  ===========  =================================
   west region        23,578  332,510      2,044 Doppler, 1,771 correlator
   west column        8,329   115,458      in the channels between banks
   corridor           34,356  467,072      3,349 Doppler, 1,609 peak search
   east column        3,851   47,918       in the channels
   east strip         1,871   30,857       ring
   =================  ======  ===========  =================================

A third of the Doppler registers stood west of the west column, so their
traffic with the banks and the corridor crossed it, where routing has only
the channels and met5. The corridor (600 x 2,298 um) could not hold engines
at 1.93 times their cell budget.

Result
------

Placement took 2,248 s. Slow-corner setup WNS: clk_core +0.394, clk_mem
+4.136, clk_smp +8.601, clk_ring +9.239 ns; fast-corner hold +0.127 ns.

A global route of the placed database (met1 to met5, the flow's layer
adjustments, clock nets on met3 to met5, up to 30 overflow iterations)
ended without overflow after 12 iterations, in 2 minutes 12 seconds on
three threads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1086625        175872           16.19%             0 /  0 /  0
   met2            970334        169168           17.43%             0 /  0 /  0
   met3            829402         75286            9.08%             0 /  0 /  0
   met4            529937         35872            6.77%             0 /  0 /  0
   met5             99454          2808            2.82%             0 /  0 /  0
   Total          3515752        459006           13.06%             0 /  0 /  0

The same route with adjustments of 0.45, 0.35 and 0.15 on met1 to met3
(a setting that shortens detailed routing on other blocks) left an overflow
of 24 (10 on met1, 14 on met3) after 30 iterations, so the flow keeps its
adjustments and allows up to 30 iterations (commit 4d8a8a3).

Decided
-------

The corridor width stays at 1,118 um, and run P8 (the main run) goes on to
routing with it.
