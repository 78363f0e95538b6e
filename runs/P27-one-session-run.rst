P27: make signoff from an empty build folder in one session, SIGNOFF FAIL
=========================================================================

P27 is ``make signoff`` (eight threads, ``THREADS`` pinned in
``flow/config.mk``) in a clean clone of ``main`` whose build folder was
empty when it started, all within one working session. It began at commit
bbd7e92 at 06:28 UTC. Four times the flow was corrected while the run went
on (run record P26 and the faults below); each time make was stopped, the
clone pulled to the new commit with a clean tree, and ``make signoff``
started again in the same build folder. Every stage whose inputs' content
and settings were unchanged was then reused by its stamp, and every other
stage ran again, so the final stages are those that ``make signoff`` at
commit fc581a6 gives from an empty build folder.

Stage times
-----------

=================================  ========  ==============================
Stage                              Commit    Time (eight threads)
=================================  ========  ==============================
1 synthesis (two passes)           bbd7e92   70 s
2 floorplan                        bbd7e92   21 s
3 placement                        bbd7e92   924 s
3 placement timing report          bbd7e92   20 s
4 scan stitching                   bbd7e92   75 s
5 clock trees and repair           b1d2666   353 s
6_1 global route (six sessions)    fc581a6   539 s
6_2 detailed route                 5dd731a   1,755 s
6_3 antenna rounds and fill        fc581a6   3,440 s (three stopped
                                             attempts, DRT-1231)
7 routed repair (six sessions)     fc581a6   6,951 s
7 GDS                              fc581a6   13 s
sign-off and own checks            fc581a6   2,094 s (sign-off), 625 s (own checks)
=================================  ========  ==============================

The stages sum to 16,880 s (4 h 41 min). The detailed route's stamp, written at
5dd731a, matched at fc581a6, since global route gave the same database
there. The run's wall time from the empty build folder to the last check
was 5 h 23 min (06:28:18 to 11:51:44 UTC); the difference is the work of the stopped attempts below.

Detailed routing took 29 minutes (P15: 83 minutes; P23's rework on release
1.0's tree: 10,779 s at four threads) and ended with no violation and 86
nets over the antenna rule, after global route had put in 13,460 diodes.
Global route took 9 minutes with no overflow in any session.

What stopped the run, and what was changed
------------------------------------------

* At bbd7e92 the tree stage ran the tree of run P25. Run P26 found, while
  it ran, why P25's tap arms were long and that global route's clock slew
  repair would add a stage to most of clk_core; make was stopped in the
  tree stage and restarted at 6815426 (taps outside the bank columns,
  leaves filled to 85% of the load, leaves split in parallel, clk_smp and
  ring trees brought to the registers that take their data).
* At 6815426 the tree stage stopped in its balancing session: OpenSTA here
  has no ``all_fanout``. Mended at b1d2666 (the crossing paths from the
  timer).
* At b1d2666 make was stopped in global route's first session, because
  probe P26b had shown the split as first written (the copy at its half's
  centre) put 1.7 ns on one clk_mem branch. Restarted at 5dd731a (the copy
  beside its driver).
* At 5dd731a the first antenna round after detailed routing stopped with
  DRT-1231 on two register reset pins that the pin access check had
  passed. At fc581a6 such a stop runs the session again from its input,
  with the pins named in the log freed as the pin access check frees its
  own (``flow/route_retry.sh``); global route ran again because its shared
  script had changed, and gave the same database. The antenna stage then
  stopped three times on four reset pins before it passed, and the routed
  repair once in each of its two routing sessions, always on a
  ``RESET_B`` pin of a scan flop next to cells that the repair had just
  placed (``u_config.staging_rates[81]_reg`` in both repair sessions).

The routed repair
-----------------

On sign-off's extraction of each input:

* tidy at ss: setup -0.476 ns with 439 slew and 34 capacitance pins over
  (global route's estimate had read -0.015 ns and none); 325 cells
  changed, 894 nets left unrouted, setup 0.000 ns on those nets'
  estimate.
* ff hold -0.072 ns to +0.100 ns (20 cells); tt hold +0.157 ns, 20 clock
  pins over 140 ps on four nets, given series buffers (9); shift hold at ff
  -0.132 ns to +0.100 ns (80 cells).
* shift hold at tt +0.190 ns, nothing to repair; it routed the 1,859 nets
  left unrouted and their neighbours' (12,467 violations in the first
  iteration, none at the end, two antenna rounds), 3,846 s.
* check at ss on the new wires: setup -1.058 ns, 113 slew and 8
  capacitance pins over; 42 cells changed and 187 nets rerouted, 2,711 s.
  Its result was not extracted again before sign-off.

Leaving a quarter of the repair's nets unrouted until one late reroute
made that reroute the run's longest step, and its wires read a nanosecond
worse than the estimate that the tidy session had repaired against.

Figures
-------

Sign-off (``signoff run signoff/brx.toml -j 8 --record``, checks at
fc581a6, in the clone at ``/var/cache``): **SIGNOFF FAIL**. 24 checks pass
(among them DRC with no marker, LVS, antennas, routing, IR drop, power,
crossings, equivalence, gate simulation, coverage, the bench and the RTL
match); slack, clocks and electrical fail; mutants stay open on their
pending row. The lock check read N/A, since the clone's parent folder holds
no locked limits; ``signoff run --only lock`` from the project's own
checkout passes.

==============================  ===========  ===========  ===========
WNS (ns)                        ss           tt           ff
==============================  ===========  ===========  ===========
func setup                      **-0.399**   +2.362       +3.374
func hold                       +0.267       +0.029       **-0.013**
shift setup                     +8.776       +9.480       +9.966
shift hold                      +0.267       +0.029       **-0.013**
==============================  ===========  ===========  ===========

* Setup at ss: 7 of 25,474 endpoints miss, by 1.01 ns in all, in the
  Doppler 1 dechirp (``u_dechirp.angle[0]_reg`` to
  ``u_multiply.im_carry_q[13]_reg``), the window that set P15's and P20's
  worst paths too. The routed repair's last session read -1.058 ns on its
  input, repaired to 0.000 ns on its estimate, rerouted and was not
  judged again.
* Hold at ff: one scan hop in bank 5 (``wr_data_q[21]_reg`` to
  ``wr_data_q[22]_reg/SCD``), -0.013 ns in both modes.
* Electrical: one net, ``g_doppler[1].u_doppler.u_stage1.line[784]_reg/Q``,
  at 405.8 fF (163 fF at ss), with 3.968 ns of slew at its load and the
  diode on it; it is over at every corner in both modes.
* Clock slew 136.9 ps at tt (limit 150 ps). Port skew in the shift mode at
  ss: 1.603 ns (limit 1.2 ns), the 64 clk_smp registers at 7.868 ns
  against a mean of 6.265 ns. Their clk_scan path passes three repeaters
  and four clkdlybuf4s50_1 cells (3.26 ns at ss) that the tree stage's
  shift-mode balancing put ahead of the clk_smp mux's scan input; the
  functional figures of the same registers are met. At the tree stage
  the branch read 3.383 ns against the core registers' 6.380 ns (mean,
  ss), and the four cells brought it to 6.544 ns; at sign-off the core
  mean is 6.265 ns, and the second clk_scan repeater on the way to the
  clk_smp mux alone takes 1.370 ns (0.226 pF of load). The tree stage
  estimates every clock net with the rule wire's resistance, though only
  the trunk has the rule; whether that explains the 1.3 ns is not yet
  checked.
* IR drop: VPWR 0.273% (4.91 mV), VGND 0.277% (4.98 mV). Power 107.30 mW
  (banks 56.70, clock 20.87, leakage 0.14 mW).
* 50,260 synthesized cells, 71,738 placed (fill aside), cell area
  888,548 um2, die 2,988.84 x 2,310.24 um. Mutants 24 of 30 (26 needed).

Own checks on the final database: four-state simulation, floorplan and
routed checks and every self-test pass. The scan shift simulation fails:
chains 6 and 7 shift 1,540 and 1,541 bits for 1,543 flops. Not yet traced;
the shift-mode clock skew above is the first suspect.

Clock report on the final database (``runs/P27-clock-report.txt``, ss /
ff, insertion and skew in ns), against run P20's (release 1.0):

==============================  ====================  ====================
Figure                          P20                   P27
==============================  ====================  ====================
clk_core insertion              6.732 / 2.547         4.681 / 1.729
clk_mem insertion               6.757 / 2.482         4.902 / 1.805
clk_smp insertion               6.343 / 2.340         4.075 / 1.455
clk_core skew                   0.683 / 0.286         0.723 / 0.280
clk_mem skew                    0.627 / 0.289         **0.983** / 0.368
clk_ring skew                   0.739 / 0.266         0.467 / 0.168
clk_core to clk_mem (ss)        -0.511 to 0.299       -0.432 to **0.617**
clk_mem to clk_core (ss)        -0.569 to 0.367       -0.550 to 0.589
clk_core to clk_smp (ss)        -0.098 to -0.085      -0.244 to -0.229
clk_smp to clk_core (ss)        0.039 to 0.384        -0.023 to 0.322
==============================  ====================  ====================

Every fast-corner figure passes. The latest clk_core register,
``u_peak.sample[207]_reg`` in a bank channel beyond the 3.6 mm reach, has
11 stages: its tap arm ``clk_tap_15_arm_2`` ran 1,711 um for 773 um
between its pins (0.306 pF, 0.583 ns), and a balancing clkbuf_8 (0.379 ns)
sat on the same branch, put there when the branch was early at the
placement estimate. The latest clk_mem register,
``u_cube.g_bank[5].u_bank.rd_data[13]_reg``, is behind a leaf split at
global route whose copy drives 0.235 pF over 995 um (the bank's read-data
registers line the bank's edge) and a series buffer that the routed
repair added for clock slew: 12 stages.

Against release 1.0, insertion fell by about 2 ns at ss on every clock,
clk_ring's skew by 0.27 ns and the run from an empty build folder from
about 9.5 h to 4 h 41 min of stages; clk_mem's skew and one clk_core to
clk_mem crossing, setup at ss, hold at ff, one net's capacitance and the
shift-mode port skew are worse. Release 1.1 was therefore not tagged.

What the figures point to
-------------------------

Each item is a cause read from this run's logs and reports; none has been
tried yet.

* The routed repair leaves the nets of its first four sessions unrouted
  until the shift session at tt, so one reroute of 1,859 nets took over an
  hour, and the last session repairs on the estimate of its own new nets
  and is never judged on extracted wires. Routing each session's changes
  in that session, and extracting once more after the last reroute, would
  show setup and the one overloaded net before sign-off does.
* The tree stage estimates every clock net with the rule wire's
  resistance and capacitance, but only the trunk gets the rule. The tap
  arms, the clk_scan repeaters and the shift-mode balancing all rest on
  that estimate, and each came out slower once routed.
* Balancing is decided at the placement estimate only; two of the latest
  paths carry a balancing cell put on a branch that the route then made
  the latest. A second balancing on global-route parasitics, or none below
  about 0.2 ns, would avoid it.
* The bank leaves hold registers spread along a bank's edge (995 um of
  wire on one split leaf), and the split at global route kept the copy
  beside the driver; those leaves need clustering by the bank's pins at
  the tree stage.
* Every stop on a pin without access point was a scan flop's reset pin
  next to cells placed by the repair just before; the pins named by a stop
  are also freed again in every later antenna round of the session, where
  they need not be.
