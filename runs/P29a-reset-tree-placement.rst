P29a: the core reset's buffer tree before placement, judged at the tree stage
=============================================================================

In a CI run at four threads, 930 of placement's 1,120 s went to the
timing-driven placement's repair, which estimated the core reset net
(``g_doppler[0].u_doppler.rst_n``, 11,396 pins from one gate) again at
every step. P29a buffers every net over 2,000 pins before global
placement (``repair_design -buffer_gain 4.0`` with every other net held;
the reset was the only one) and carries the result to the tree stage. It
is a clean clone of the commit that added the change (later reverted), with
``.ci/run`` and then ``make route-global`` at eight threads.

``.ci/run`` passed in 523 s (8 min 43 s) on an otherwise idle machine, with
placement at 264 s (P28: 978 s in the flow, 1,159 s in CI at d86d728).

The tree stage stopped in its balancing session:

===============================================  ===============  ===============
Tree stage, slow corner (placement estimate)     P28              P29a
===============================================  ===============  ===============
clk_core mean arrival, built                     4.013 ns         4.406 ns
branch means, built                              3.582 to 4.452   4.009 to 4.770
branch balancing cells                           440              299
clk_smp target (registers that take its data)    4.248 ns         4.542 ns
clk_smp after balancing                          4.198 ns         stopped
===============================================  ===============  ===============

.. code-block:: text

   CTS-BALANCE clk_smp short by 0.535 ns at the slow corner: sky130_fd_sc_hd__clkdlybuf4s50_1 added, now 5.104 ns
   FLOW-FAIL: clk_smp overshot the target 4.542 ns: 5.104 ns after sky130_fd_sc_hd__clkdlybuf4s50_1

Two things follow. The placement with the reset tree built first put the
clk_core registers 0.39 ns further down the tree on average, which is not
yet explained. And the balancing of the clk_smp tree picks the large delay
cell (about 1.1 ns at ss) for any shortfall over 0.5 ns, so a shortfall
between 0.5 and about 0.9 ns overshoots by more than the 0.5 ns that stops
the stage; P28 was short by 0.223 ns and did not meet it. The change was
taken back out of the flow, so the head's placement is release 1.1's, and
``.ci/run`` at the head without it (commit 093ecee) passed in 1,151 s
(19 min 11 s) on an otherwise idle machine, placement 895 s.
