P5: placement with the Doppler stage indices registered
========================================================

Run P4 missed the placed clk_core target by 0.30 ns (-0.973 ns against
-0.67 ns). Its worst path ran from the Doppler point counter through the
decode of the stage-3 index, a buffer with 40 loads and the butterfly
selects into the stage-3 adder. Commit de0effc decodes each stage index from
the next count and registers it, so the selects start at a register.

P5 placed that RTL with the flow of P4 (eight threads, same settings).
Synthesis took 90 s, the floorplan 34 s and placement 2,304 s.

.. table::

   ==========  ==========================  ==========================
   Clock       Setup WNS / TNS, ss 100 C   Hold WNS, ff -40 C
   ==========  ==========================  ==========================
   clk_core    +0.277 / 0 ns               +0.152 ns
   clk_mem     +5.227 / 0 ns               +0.194 ns
   clk_smp     +7.967 / 0 ns               +0.261 ns
   clk_ring    +7.407 / 0 ns               +0.124 ns
   ==========  ==========================  ==========================

The Doppler path is gone from the worst list. The worst clk_core path now
runs from the dechirp angle register through the sine and cosine table and
the multiplier's carry-save rows, in both engines (+0.277 ns to +0.37 ns)::

   Startpoint: g_doppler[1].u_doppler.u_dechirp.angle[1]_reg    0.277   slack (MET)
   Startpoint: g_doppler[0].u_doppler.u_dechirp.angle[0]_reg    0.323   slack (MET)

The flow's own estimate in the placement session (the platform's layer
figures, both corners loaded) reads the same path at -0.052 ns, which is
still inside the target. Placed utilization less the keep-out is 47.7%, and
the placed standard-cell area is 895,860 um2 in 65,201 cells (scan flops and
placement buffers in, taps out).

Not checked here: the clock tree, routing and the shift mode, which the next
stages cover.
