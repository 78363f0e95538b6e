P9: make signoff from a clean checkout (stopped in the route stage)
===================================================================

P9 is ``make signoff THREADS=6`` in a fresh clone of commit 87e1453, pulled
to 5cb5782 while placement ran (those commits change only the route, eco and
report scripts and the documents), with an empty HOME and an empty build
folder.

- Synthesis 71 s, floorplan 29 s, placement and scan stitching: the same
  placed timing as P8 (clk_core +0.306 ns, fast-corner hold +0.117 ns), scan
  stitching 176 s.
- Clock trees 768 s, with the same balanced arrivals as P8 (clk_core
  6.604 ns, clk_mem 6.543 ns, clk_smp 6.771 ns, clk_ring 6.524 ns, slow
  mean). The fast-corner hold session (``flow/cts_hold.tcl``) found 183
  endpoints below the margin, worst -0.119 ns, and inserted 179 hold
  buffers; hold then read +0.100 ns. The two-corner session of P8 had
  resized 1,666 cells for 2,595 misses instead.
- Global route: no overflow (2 minutes 15 seconds), none after repair
  either; setup at global-route parasitics ended at -0.400 ns on the same
  lockup-latch hop as P8 (``u_cube.g_bank[0].u_bank.rd_addr_q[3]_reg/SCD``).
  Antenna repair put in 3,674 diodes.
- Detailed route: no violations.
- The antenna round after it (291 nets) stopped, and with it the run: the
  repair found 479 violations at its 30% margin, put in 1,708 diodes, and
  the global router's reroute of those nets stopped with a heap underflow
  in its maze search (GRT-0183, net ``net11625``), right after it dropped
  the non-default rule of ``clknet_1_0_0_clk_mem_regs``. The trial by hand
  on P8's route stopped in the detailed router instead (DRT-1231). No eco,
  GDS or sign-off step ran.
