P6: first pass through scan, clock trees and routing
====================================================

P6 is the first run of the whole back end, from a checkout of its commit in
a clean build folder with six threads. Placement ran at commit 48d4841 (the
divider fix), and the later stages at the commits named below, none of
which changed a stage input before it.

Placement
---------

Placement took 1,934 s. Placed slow-corner timing is inside the target
(clk_core +0.138 ns, clk_mem +4.846 ns, clk_smp +7.502 ns, clk_ring
+7.817 ns), and fast-corner hold is +0.114 ns.

Trial back end on P5's placement
--------------------------------

Before P6 reached the back end, the new stages ran on P5's placed database
(folder p5b). Its one-corner timing after the tree showed three faults,
which commit d45017b fixed ahead of P6::

   clk_core   setup WNS  -10.515 ...   (u_ring.held_addr[2]_reg -> u_config.staging_rates[84]_reg)
   shift      hold  WNS   -2.380 ...   (adc_clk)
   hold -5.135 at scan_ring_lockup_0_0/D (repair log)

The ring tree (2.8 ns) was 4.2 ns shorter than the core tree, so the shift
mode's hold repair delayed every ring-to-core data path, and those delays
broke the functional bound on the crossing. The lockup latch after the
dividers went below the trunk, 6.6 ns after the dividers that launch into
it. Chain 0 began on the dividers, whose root clock leads the tree by
6.6 ns, against a scan_in budget counted from the tree's mean arrival.

Clock trees
-----------

The tree stage took about 30 minutes, most of it in the functional repair.
Mean arrival at the slow corner, from the balancing session (slow corner
alone)::

   CTS-ARRIVAL built clk_core slow mean 7.097 ns
   CTS-ARRIVAL built clk_mem slow mean 6.892 ns
   CTS-ARRIVAL built clk_smp slow mean 4.446 ns
   CTS-ARRIVAL built clk_ring slow mean 2.873 ns
   CTS-ARRIVAL balanced clk_core slow mean 7.097 ns
   CTS-ARRIVAL balanced clk_mem slow mean 7.011 ns
   CTS-ARRIVAL balanced clk_smp slow mean 7.121 ns
   CTS-ARRIVAL balanced clk_ring slow mean 7.155 ns

Timing after the tree (``flow/timing.tcl``, one corner a session, placement
parasitics, propagated clocks):

.. table::

   ======  ======  ===========================  =================
   Mode    Corner  Setup WNS                    Hold WNS
   ======  ======  ===========================  =================
   func    slow    -0.023 ns (1 endpoint)       +0.419 ns
   func    fast    +3.308 ns                    +0.038 ns
   shift   slow    +10.764 ns                   -2.151 ns (adc_clk)
   shift   fast    +11.433 ns                   -0.776 ns (adc_clk)
   ======  ======  ===========================  =================

In the shift mode adc_clk carries clk_scan from the clk_smp mux, ahead of
the smp tree, and is timed as data against the tree's mean arrival, so it
misses hold by the tree's depth after the mux. The repair sessions load
both corners and reported hold misses that the one-corner analysis does not
show (-2.5 ns in the shift repair); their figures are not used.

The clock report (``make clock-report``) on this database fails at the
slow corner: insertion 7.5 ns on clk_core and 6.6 ns on clk_mem and
clk_smp, against 3.5 ns and 4.0 ns; clk_mem skew 0.82 ns; clk_core to
clk_mem pairs from -1.41 to -0.24 ns and clk_mem to clk_core from +0.41 to
+1.16 ns, against 0.6 ns. The clk_smp crossings pass. At the fast corner
every target passes except the clk_core skew figure, which counts the
lockup latch that the root clocks. The trees are deep because every gated
and divided branch spreads over most of the die: the Doppler gate alone
drives 6,098 flops over 2.7 by 1.9 mm, eight buffer levels below the gate,
and the tree builder then delays the plain clk_core registers to match.

Routing
-------

The first global route (commit 616a3c2, layer adjustments 0.45 and 0.35 on
met1 and met2) was still in its overflow iterations after 30 minutes, at 45
of 100, and was stopped. Resources as the router read them::

   met1       Horizontal    1400986        719109          48.67%
   met2       Vertical      1260820        776381          38.42%
   met3       Horizontal     935617        829402          11.35%

Commit dd5741e lowered the met1 and met2 adjustments to 0.2 and stops the
global route after 15 iterations, keeping its overflow and the congestion
report for the detailed router. The second global route did not converge
either: after 40 minutes it had restarted its round of 15 iterations twice
(after taking the non-default rule off clock nets) and was stopped. No
detailed route, antenna repair, fill or GDS has run.

A separate global route on the same database with two overflow iterations
took 35 s and gives the picture::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1085186        197666           18.21%             5 /  1 / 5457
   met2            969345        209074           21.57%             1 /  4 / 4689
   met3            829402         97457           11.75%             6 /  1 / 963
   met4            528224         52461            9.93%             1 /  3 / 4112
   met5             99454          4513            4.54%             1 /  0 / 18
   Total          3511611        561171           15.98%            14 /  9 / 15239

A third global route on that database, allowed 50 overflow iterations, had
not finished after 80 minutes and was stopped. Usage is low everywhere, but 14,042 of the 15,192 overflow units in the
congestion report lie in gcells over the banks, most of them over banks 1
and 2 of the west column, where met1 to met4 have no capacity. Only 47 nets
have pins on both sides of that column. The wires over the banks belong to
nets between cells that placement put in the 100 um channels between the
banks and logic beside the column. For example ``net7750`` runs from a
buffer in the channel between banks 1 and 2 (987.6, 1210.4) to a beamspace
flop in the corridor (1623.3, 1311.0), and its guide crosses bank 2 on met1
at y = 1545. The channels carry the banks' own pins as well, so the router
spills over the banks rather than detour through them.

The fix belongs in the floorplan and placement. A first try (run P7,
commit d3e708c) put hard placement blockages over the three channels of
each column. Global placement still left cells there, the bank read
registers among them, and detailed placement could not move 163 of them
out within its window, since a channel is a bank wide and has no rows
above or below it::

   [INFO DPL-0034] Detailed placement failed on the following 163 instances:
   [INFO DPL-0035]  u_cube.g_bank\[1\].u_bank.rd_data\[16\]_reg
   [ERROR DPL-0036] Detailed placement failed.

A second try on a side branch (run P7b, commit 8897e34, not on main) left a
20 um strip open along each bank's pin edge and blocked the middle 50 um of
each channel. Detailed placement then succeeded, but the placement check
failed, because the tap cells of the rows under the blocked middle stand in
a blockage::

   [WARNING DPL-0004] Placed in rows check failed (2655).
   [ERROR DPL-0033] detailed placement checks failed.

The rows under a blocked middle must be cut before the taps are placed, and
the result judged at global route before any detailed route. Neither try
reached a global route. Commit ed03dc8 returns the floorplan to the soft
blockages at the channel mouths.
