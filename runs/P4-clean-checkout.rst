P4: the flow through placement from a clean checkout
====================================================

``.ci/run`` ran on a fresh clone of commit 18c5f55 with eight threads. A run
before it (P3, commit e890970) had stopped with ``[ERROR EST-0104]
inconsistent parasitics state`` at the repair after global placement,
because the scan hookup changed nets after the parasitics were estimated;
the estimate now follows the hookup.

Synthesis took 82 s (55,611 cells), the floorplan 42 s, placement 1,854 s
and the timing report 38 s. The tests ran beside the flow: design and bench
passed, and the mutant check stood open at 25 of 30 (pending). The early
sign-off run then failed on one item, which commit a521821 fixed::

   FAIL  sdc          21 of 22 items passed
         fail input_delay/shift: rst_core_n, rst_ring_n: [0, 0] ns as written

With that fix the flow's last steps (early sign-off, floorplan check and its
self-test) ran again on P4's placed database.

.. table::

   ==========  ==========================  ==========================
   Clock       Setup WNS / TNS, ss 100 C   Hold WNS, ff -40 C
   ==========  ==========================  ==========================
   clk_core    -0.973 / -2.033 ns          +0.194 ns
   clk_mem     +4.637 / 0 ns               +0.134 ns
   clk_smp     +7.837 / 0 ns               +0.261 ns
   clk_ring    +7.568 / 0 ns               +0.128 ns
   ==========  ==========================  ==========================

Three clk_core endpoints fail. The worst path starts at the Doppler
engine's point counter (``g_doppler[0].u_doppler.count[2]_reg``), fans out
through a buffer to 40 loads, and ends in the stage-3 butterfly adder,
which synthesis mapped partly as a ``maj3`` ripple again (0.9 ns a stage).
P1 placed the same RTL with +0.127 ns, so the path sits near the edge and
moves with placement. The next fix belongs in the RTL: register the select
that the counter drives in each stage, and keep that adder out of the
ripple mapping.

Utilization less the keep-out is 47.8%. Not checked here: shift-mode
timing (P1 gave +9.03 ns setup and +0.061 ns hold), slew (420 violations on
nets held constant), routing.
