P26: tap arms around the bank columns, and leaf slew at global route
=====================================================================

P26 finds why run P25's tap arms read two to three times their estimated
capacitance at global route, and what global route's clock slew repair did
to the designed tree. Every probe ran on P25's stitched database (its
placement and scan stages reused by their stamps, six threads), so the
figures compare with P25's at the same stages.

* P26a: the tree stage with the taps moved out of the bank columns and the
  far branch drivers regrouped (commit 6815426 without its leaf margin and
  crossing target), then global route's first two sessions
  (``make route-global THREADS=6``, stopped after the typ session below).
* P26b: global route's typ hold session on P26a's ``6_1_2_hold.odb``, with
  the clock slew repair of commit b1d2666 (copy of a leaf driver at its
  half's centre), and P26c with that of commit 5dd731a (copy beside the
  driver).

``scripts/clock_arms.tcl`` reads the top-of-tree nets (trunk, root arms,
taps) of a tree database at placement and after a global route made in its
own session; the clock report reads insertion, skew and ratio-path skew at
global route with ``CLOCK_REPORT_ESTIMATE=global_routing``.

Why the arms were long
----------------------

On P25's tree database each tap arm drives one branch driver, but 67 of
the 189 top-of-tree nets have more than 1.6 times their pins' half
perimeter in global-route guides. The worst, ``clk_tap_14_arm_0``, runs
from the tap at (2,380, 1,112) um, in the channel between banks 5 and 6,
to a Doppler gate clone at (2,002, 715) um west of bank 5: 776 um between
the pins, 2,332 um of guides, 0.128 pF estimated at placement and
0.364 pF at global route (0.612 ns through its clkbuf_16 at ss). Its
guides leave the gate southwards into the channel between banks 4 and 5,
run east on met3 to x = 2,808 um beyond the column, north on met4 and back
west along the 5/6 channel to the tap: the router went round bank 5 rather
than out through the channel's mouth, where the channel's own bank nets
meet the corridor. The tap stood in the channel because its region
straddled the column and the point nearest the region's centre off the
bank was the channel.

The tree stage now keeps a tap outside a column (the banks of one x range
with their channels) when most of its branch drivers stand outside it,
on their side, 10 um from the column's edge. Branch drivers left too far
from their tap for one stage are grouped again, in x order, within
``CTS_TAP_REACH`` (600 um), so that the drivers inside one channel share a
tap there; the first version gave each of them a tap of its own and
needed 32 taps, over ``CTS_ROOT_ARMS``.

=============================================  ==========  ==========
Top-of-tree nets, global route of the tree     P25         P26a
=============================================  ==========  ==========
nets                                           189         186
with guides over 1.6 x the half perimeter       67          55
summed capacitance at global route (pF)        17.92       16.64
worst net (pF)                                 0.364       0.319
=============================================  ==========  ==========

P26a's worst, ``clk_tap_10_arm_6`` (616 um between pins, 1,994 um of
guides), is still a detour round a bank, now from a tap on the column's
west side to a driver in a channel; the arms into the channels are the
weak stage left.

Clock report at ss, insertion / skew in ns (tree stage at placement
estimate, global route on ``6_1_2_hold.odb``, before the typ session):

=============================================  ================  ================
Figure                                         P25               P26a
=============================================  ================  ================
clk_core, tree stage                           4.185 / 0.337     4.276 / 0.354
clk_mem, tree stage                            4.161 / 0.295     4.247 / 0.391
clk_smp insertion, tree stage                  3.904             4.056
clk_core, global route                         4.809 / 0.990     4.803 / 0.729
clk_mem, global route                          4.727 / 0.845     4.772 / 0.672
clk_smp insertion, global route                3.908             4.033
clk_ring skew, global route                    0.093             0.093
clk_core to clk_mem, global route              -0.321 to 0.673   -0.296 to 0.567
clk_mem to clk_core, global route              -0.620 to 0.453   -0.414 to 0.232
clk_smp to clk_core, global route              0.200 to 0.458    0.211 to 0.785
=============================================  ================  ================

The moved taps cut clk_core's skew at global route by 0.26 ns and bring
both clk_core/clk_mem crossings within the 0.6 ns limit. clk_smp got a
clkbuf_2 (0.17 ns) in P26a: its tree was brought to the mean of all
clk_core registers, which the branch balancing had lifted, and the
clk_core registers that take its samples then arrived up to 0.785 ns
after it at global route. Its target is now the mean of those registers
(commit b1d2666); on the tree database of the release run they read
4.248 ns, the clk_core mean, so the change did not move clk_smp there.

Global route's first sessions on P26a: setup -0.835 ns before repair and
-0.076 ns after it (217 cells), ff hold +0.100 ns (40 cells), no overflow.

Leaf slew at global route
-------------------------

Global route's typ session read 6,098 register clock pins over 140 ps at
tt on 237 nets, nearly all leaf nets: the tree stage filled each leaf to
the full slew-limited load of a clkbuf_16 (0.133 pF) at the placement
estimate, and the global route reads 10 to 30% more. The repair of run
P23's flow put a clkbuf_16 in series ahead of each group of those pins,
470 of them in P26a, a stage more for most of clk_core.

* P26b split each of the 236 leaf nets between its driver and a copy of
  it on the same input net, the copy at the centre of the half of the
  pins it took. One copy's input net grew by 481 um, and its clock gate
  clone (sdlclkp_2, sized for three leaf inputs) took 1.720 ns with 2.1 ns
  of slew: clk_mem read 6.666 ns and 2.532 ns of skew at global route, and
  typ hold read -0.812 ns before its repair. Not adopted.
* P26c puts the copy beside the driver and cuts the pins along the longer
  side of their box. After the split, at global route: clk_core 4.882 /
  0.765 ns, clk_mem 4.686 / 0.552 ns, clk_smp 4.291 ns, clk_ring skew
  0.480 ns, clk_core to clk_mem -0.291 to 0.450 ns, clk_mem to clk_core
  -0.378 to 0.269 ns, clk_smp to clk_core -0.034 to 0.572 ns; typ hold
  +0.139 ns with no hold cell needed. Adopted (commit 5dd731a), with the
  split nets routed and estimated before the hold repair, since the
  resizer stops with EST-0104 once the database is edited outside it.

The tree stage now fills each leaf to ``CTS_SIZE_MARGIN`` (85%) of the
load, so that fewer leaves reach the repair. On the release run's tree
database (commit b1d2666's tree stage, eight threads) the tree-stage
clock report reads clk_core 4.288 / 0.312 ns, clk_mem 4.404 / 0.524 ns,
clk_smp 4.052 ns and every ratio-path skew within 0.6 ns at ss and ff;
the branch balancing put in 440 delay cells (P26a: 222), the branch means
spreading from 3.582 to 4.452 ns before it.

Not run
-------

Detailed routing of any P26 database; the arms into the channels are not
mended.
