P33: make signoff from an empty build folder, release 1.2
=========================================================

P33 is ``make signoff`` (eight threads, ``THREADS`` pinned in
``flow/config.mk``) in a clean clone of ``main`` at commit 0cce949, started
from an empty build folder at 00:56 UTC and left to run without a stop.
Two earlier starts of the same release, at 7bb71b1 and 641f3f4, were
stopped in placement, each time for a fix that a probe at global route
called for (below), and the clone and its build folder were made again
from nothing.

What changed since run P30, each at its cause
---------------------------------------------

Run P30 (``runs/P30-clock-balance.rst``) balanced the clock tree at global
route and again on the routed database, and its final database still read
clk_core skew 0.931 ns and clk_mem skew 0.662 ns at ss. Its record gives
three causes, and each has a fix here:

- **Clock slew repair after the balance.** The routed repair's tt session
  mended clock pins over 140 ps after the routed clock sessions, with
  clock buffers in series on six leaf nets, and the latest clk_core sink
  came 0.33 ns later (``clock_slew_buffer_118550``). The routed repair now
  starts with a session ``clock_slew`` at tt that mends them on the
  detailed route's wires by splitting each leaf between two drivers, as
  at global route, and routes its changes; the clock sessions then
  balance what it changed. The later tt session splits too, where it
  still finds a pin over (commit 7bb71b1).
- **Routed rounds on pin-to-pin estimates.** On the routed database a
  chain is judged by its delay from pin to pin, which leaves out the
  slower edge that a delay cell hands to its branch driver. At the global
  route's tolerances (0.12 ns early, 0.05 ns late) P30's first routed
  session changed 203 of 338 branches, overshot by up to 0.18 ns and
  widened the spread from 0.618 to 0.738 ns. On the routed database only a
  branch more than 0.2 ns early or 0.15 ns late now changes (commit
  641f3f4).
- **clk_smp's partner branches left short.** A partner branch left
  0.17 ns short of its target set clk_core's earliest sink. Partner
  branches now aim 0.5 ns after clk_smp's latest sink, at most 0.4 ns
  before the latest branch's target, and change once 0.06 ns short, in
  every session (commits 641f3f4 and 0cce949).

Probes
------

**P33g** (global route's clock session alone, on run P31's input to it,
the head's tree and leaf split at e762419; the session's own log, spread
of all clk_core and clk_mem sinks timed on clk_core from its port, ss):

=====================================================  ===========  ==========================================
Trial                                                  Spread (ns)  What it showed
=====================================================  ===========  ==========================================
P31g: partners 0.3 ns after clk_smp, at most 0.4 ns    0.611        earliest sink: partner branch
early, 0.12 ns tolerance                                            ``clk_branch_buffer_2`` at 4.206 ns,
                                                                    0.11 ns short of its 4.35 ns target
Partners 0.45 ns after clk_smp, at most 0.25 ns early  0.447        partners 4.391 to 4.528 ns with clk_smp
                                                                    at 3.853 ns: core to smp about -0.68 ns,
                                                                    over 0.6; taken back out
Partners 0.5 ns after clk_smp, at most 0.4 ns early    0.611        the same as P31g: the 0.4 ns lead sets
                                                                    the target (4.353 ns)
The same, partners changed once 0.06 ns short          **0.584**    4.233 to 4.816 ns; partners 4.241 to
                                                                    4.394 ns, clk_smp 3.836 to 3.853 ns
=====================================================  ===========  ==========================================

clk_smp cannot move closer to its partners: its balancing would want
0.097 ns more to reach its 3.95 ns limit, and the smallest cell of the
ladder (clkbuf_8) gives about 0.21 ns there. The window left for the
partner branches between clk_core's skew and the core to smp ratio path
is therefore about 0.2 ns wide, and the last trial sits inside it.

**P33e** (routed repair's first sessions on run P30's routed database
before its routed repair, global and detailed route at 9623dcf): the
``clock_slew`` session (scripts of 7bb71b1, four threads) found 25 clock
pins over 140 ps at tt on 6 leaf nets and split all six, with no buffer in
series; its reroute left 0 router violations, and 3,215 s went mostly to
three antenna rounds on the two nets that the input already broke (2 left,
as in its input). One routed clock session followed (scripts and settings
of 0cce949, six threads): 76 branches changed (P30: 203), 78 cells out and
143 in, 0 router violations, 1 antenna net left (input 2). ``make
clock-report`` on its output, extracted with sign-off's rules
(``runs/P33e-clock-report.txt``), in ns:

==============================  ======================  ======================  ======================
                                P30 after 2 sessions    P30 final               P33e after 1 session
==============================  ======================  ======================  ======================
clk_core insertion / skew, ss   4.799 / 0.727           4.989 / 0.931           4.738 / **0.430**
clk_mem insertion / skew, ss    4.758 / 0.500           4.922 / 0.662           4.786 / **0.450**
clk_smp insertion, ss           4.005                   4.005                   4.006
clk_ring skew, ss               0.546                   0.545                   0.547
core to mem, mem to core, ss    -0.408 to 0.432,        -0.408 to 0.590,        -0.294 to 0.328,
                                -0.238 to 0.185         -0.348 to 0.404         -0.204 to 0.278
core to smp, smp to core, ss    -0.336 to -0.321,       -0.342 to -0.327,       -0.481 to -0.466,
                                0.075 to 0.388          0.062 to 0.391          0.309 to 0.498
clk_core / clk_mem skew, ff     0.270 / 0.192           0.292 / 0.246           0.145 / 0.209
==============================  ======================  ======================  ======================

Every ratio-path skew passes at both corners. clk_smp's 4.006 ns is P30's
global route, which predates the tree muxes' mux2_8.
