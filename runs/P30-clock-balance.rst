P30: clock balance on global-route and extracted parasitics
===========================================================

Run P28 chose its balancing cells at the tree stage, on the placement
estimate, and routing moved the arrivals under them. At global route its
latest clk_core sink sat behind a 0.396 ns clkbuf_8 on a tap arm of
0.32 pF, its latest clk_mem sink behind two cells of 0.549 ns, and its
earliest sinks of both clocks behind cells too. Skew read 0.742 ns on
clk_core and 0.767 ns on clk_mem at global route, and 0.810 and 0.936 ns on
the final database.

P30 decides the balance again where the wires are known
(``flow/clock_balance.tcl``). At global route a session at ss takes every
balancing chain out, measures each of the 338 branch drivers bare, and
gives each branch the chain from a ladder of clock buffers and clock delay
cells that brings its latest sink to the latest bare branch's, in rounds
that are routed and estimated again. A clock slew session at tt runs before
it (the leaf splits) and after it. The routed repair starts with two
rounds of the same correction on extracted wires. P30 runs the stages from
global route on with commit 9623dcf, on P28's tree-stage database, whose
stamps match that commit's inputs; ``make signoff`` then ran in a clean
clone of 9623dcf with eight threads.

Trials at global route
----------------------

Each trial is the clock session alone on P28's tree-stage database,
judged on its own log (the spread of all clk_core and clk_mem sinks, each
timed on clk_core from its port).

=====================================================  ===========  ==============================
Trial                                                  Spread (ns)  What it showed
=====================================================  ===========  ==============================
Bare, every chain out                                  1.071        3.699 to 4.769 ns
One target for every branch, three rounds              0.373        clk_smp 3.847 ns against its
                                                                    partners' 4.560 to 4.783 ns
Over-loaded arms split beside their driver             1.301        a copy of ``clk_tap_15_arm_1``
                                                                    drove 0.397 pF; latest 5.047 ns
Partners 0.45 ns early, tolerance 0.12 ns both ways    0.779        late overshoot to 4.870 ns
Partners 0.3 ns early, 0.05 ns late tolerance, each    0.584        run P30
branch's own ratio, four rounds
=====================================================  ===========  ==============================

The tap arms over their load reach one far branch driver each, so a copy
beside the driver doubles the wire; the session now only resizes a driver
that a larger size carries (seven root cells from clkbuf_8 to clkbuf_16)
and lists the 25 clkbuf_16 nets over their load.

Two stops followed. The hold session at tt stopped with EST-0104 after
splitting leaves on the balanced tree, so the split moved into a session
of its own, run before the balance and again after it. That second session
left an overflow of 6 in its incremental route, and an incremental route
with overflow is now routed again in full (0 after it).

Global route
------------

``make clock-report`` on the global-route database (parasitics estimated
from the global route, ``runs/P30-grt-clock-report.txt``). Insertion and
skew in ns at ss.

==============================  ========================  ========================
                                P28                       P30
==============================  ========================  ========================
clk_core insertion / skew       4.939 / 0.742             4.830 / **0.640**
clk_mem insertion / skew        4.949 / 0.767             4.867 / 0.455
clk_smp insertion               4.301                     4.147
clk_ring skew                   0.468                     0.560
core to mem, mem to core        -0.396 to 0.421,          -0.385 to 0.466,
                                -0.466 to 0.413           -0.260 to 0.269
core to smp, smp to core        -0.244 to -0.227,         **-0.568 to -0.551**,
                                -0.036 to 0.249           0.052 to 0.392
Balancing cells                 440 (tree stage)          462
Setup WNS before repair         -0.733                    -0.895
Stage time                      734 s                     891 s
==============================  ========================  ========================

Every fast-corner figure passes (clk_core skew 0.220 ns, clk_mem 0.201 ns).
The clk_core skew runs from a partner branch of clk_smp left bare at
4.191 ns (its shortfall of 0.144 ns was under the ladder's minimum) to a
Doppler gate clone at 4.831 ns behind 0.651 ns of balancing (0.08 ns past
the target). The core to smp figure comes from the core reset
synchronizer, which launches into the clk_smp registers and was not among
the partners the session put early.

Changes after P30's global route
--------------------------------

These came after P30 was started, on its global-route databases, and are
not in its routed figures:

- Partners in both directions (commit 911975b): the session finds nine
  partner branches instead of seven.
- A ladder cell seen on fewer than five chains takes the mean figure of all
  chains (commit 911975b).
- The clk_smp and ring muxes are sized to the core mux's mux2_8 at global
  route: P30's clk_smp mux2_2 took 0.563 ns on 0.039 pF, and clk_smp's
  latest sink read 3.847 ns instead of 4.070 ns in the clock session.
- The partners stand 0.3 ns after clk_smp's latest sink, no more than
  0.45 ns before the target, rather than a fixed 0.3 ns before it.

Routed balance on run P28's final database
------------------------------------------

Before P30 reached routing, the routed session ran twice on P28's final
database at four threads, each on its own extraction at ss:

========================================  =====================  =====================
                                          Round 1                Round 2
========================================  =====================  =====================
Spread of clk_core and clk_mem sinks in   3.933 to 4.813 (0.879)  4.167 to 4.779 (0.612)
Branches and trees changed                325                    57
Cells out, in                             421, 536               97, 99
Nets rerouted                             1,715                  340
Router violations                         0                      0
Antenna nets after the reroute, left      6, 0                   1, 0
Time at four threads                      31 min                 --
========================================  =====================  =====================
