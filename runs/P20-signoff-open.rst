P20: the routed repair's second pass with driver sizing, SIGNOFF OPEN
=====================================================================

P20 is ``make -o route signoff`` (eight threads, own HOME) in a clone of
commit 4488d24, pulled to 1fa1bd7 (``signoff/pending`` only) before its
sign-off began. Its build folder was a copy of run P15's stages up to the
first pass of the routed repair (synthesis to the antenna rounds, and the
six first-pass sessions), without P19's second-pass results. The stamps of
those stages match their inputs and settings at this commit (run P19's
record gives the comparison), and the first pass was reused by its session
keys, so the run is what ``make signoff`` from a clean clone of 1fa1bd7
gives at eight threads.

Second pass (flow/eco.sh, 2,068 s)
----------------------------------

Each session on sign-off's extraction of its input for its corner:

* tidy: read setup +0.025 ns, 24 slew and 7 capacitance pins at ss (the
  counts that sign-off gave P15); six clkbuf_16 repeaters on ``clk_scan``'s
  3,731 um to the core clock mux's scan input; ``repair_design`` resized
  the seven wire buffers; the new sizing step took ``wire7779`` from buf_2
  to buf_4; 14 cells and 23 nets changed, rerouted to no violation, one
  antenna round for two nets.
* fast: hold +0.016 ns, nothing to do.
* typ: hold +0.005 ns and one clock pin over 140 ps; one leaf buffer and 16
  hold buffers, nets left unrouted.
* shift at ff: hold -0.011 ns; 25 hold buffers to +0.101 ns, nets left
  unrouted.
* shift at tt: hold +0.135 ns, nothing to repair; routed the 84 nets left
  unrouted, no violation, one antenna round for 8 nets.
* tidy: setup +0.025 ns, hold +0.266 ns, no slew or capacitance pin over:
  nothing to do.

Sign-off (checks at commit 1fa1bd7)
-----------------------------------

Verdict **SIGNOFF OPEN**: 27 checks pass and only mutants stays open, on
its pending row. Clocks, electrical, slack, DRC (no marker, 2,011 s), LVS
(1,104 s), antennas, routing, IR drop, power, crossings, equivalence, gate
simulation, coverage, the bench and the RTL match pass. The record check
does not apply in a run with ``--record``, which wrote the figures that
``runs/signoff.csv`` now holds.

==============================  =========  =========  =========
WNS (ns); TNS is 0 throughout   ss         tt         ff
==============================  =========  =========  =========
func setup                      +0.025     +2.820     +3.429
func hold                       +0.268     +0.138     +0.099
shift setup                     +10.299    +10.449    +10.629
shift hold                      +0.268     +0.138     +0.099
==============================  =========  =========  =========

* The worst ss setup path is still in the Doppler 1 dechirp
  (``g_doppler[1].u_doppler.u_dechirp.angle[2]_reg`` to
  ``u_multiply.im_carry_q[10]_reg``), as in P15; ``runs/P20-worst-paths.txt``
  has each path group's worst path in both modes at every corner.
* No slew, capacitance or fanout pin over its limit at any corner in
  either mode (P15: 24 and 7 at ss; P19: one).
* Clock slew 139.3 ps at tt (limit 150 ps), port skew 0.673 ns.
* Static drop 0.28% (5.01 mV) on VPWR and 0.29% (5.15 mV) on VGND.
* Power 105.32 mW on the workload: banks 56.71, clock 19.81, leakage
  0.14 mW.
* 66,746 placed cells, cell area 895,951 um2 (48.5% of the core), wire
  3.394 m, 548,649 vias; die 2,989.3 x 2,310.24 um.
* Mutants 25 of 30 (26 needed), 95% of the 20 in control logic.

Own checks
----------

``make signoff`` then ran the project's own checks on the final netlist and
database, and exited non-zero because the clock report failed:

* scan shift simulation: PASS (8 chains of 1,543 flops); its self-test
  passes (it fails a short chain list and a chain that skips a flop);
* four-state reset simulation: PASS; its self-test passes (it fails on
  ``adc_clk``);
* floorplan and routed checks: 11 of 11 pass (keep-out clear below met5,
  every signal net of two or more pins routed on met1 to met5, chains
  traced); their self-test passes;
* clock report (``runs/P20-clock-report.txt``): 16 pass, 6 fail. Every
  ratio-path skew passes at ss and ff (at ss clk_mem to clk_core -0.569
  to 0.367 ns, P15: -0.603 ns). Insertion delay and skew fail at ss only:

  ========  =============  ==========  =============  ==========
  Clock     Insertion ss   Skew ss     Insertion ff   Skew ff
  ========  =============  ==========  =============  ==========
  clk_core  6.732 (3.5)    0.683       2.547          0.286
  clk_mem   6.757 (4.0)    0.627       2.482          0.289
  clk_smp   6.343 (4.0)    0.013       2.340          0.005
  clk_ring  --             0.739       --             0.266
  ========  =============  ==========  =============  ==========

  Targets in brackets; skew target 0.6 ns. The self-test fails on a
  delayed register, as it must.

What stays open, and what the next run should change
------------------------------------------------------

* Mutants 25 of 30, on the pending row.
* Insertion delay and domain skew at ss (three designed attempts missed:
  P8, P13, P14; the README gives the limits).
* The tree stage's shift-mode hold (``flow/cts_shift.tcl``) and the first
  pass's shift session (``flow/eco.tcl``) load ss, tt and ff in one
  session, which reads ff hold too optimistic (run P19); the second pass
  mends it after routing, and the earlier stages should judge one corner a
  session too. ``flow/eco.tcl`` still says that three corners in one shift
  session do not mix; it is left unchanged here, since any change to it
  would run the first pass (3 h 23 min in P15) again.
* ``flow/eco_tidy.tcl`` and ``flow/eco_hold.tcl`` repeat ``flow/eco.tcl``'s
  legalization, reroute, antenna and fill steps instead of sharing them,
  for the same reason.
* The other findings of run P15's record (delay cells as data buffers in
  the first pass, the Doppler 1 dechirp window, antenna diodes before the
  reroutes, pin access before a reroute) stand.
