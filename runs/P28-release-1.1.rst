P28: make signoff from an empty build folder in one session, release 1.1
========================================================================

P28 is ``make signoff`` (eight threads, ``THREADS`` pinned in
``flow/config.mk``) in a clean clone of ``main`` whose build folder was
empty when it started, at commit 562535f at 12:59 UTC. It carries the
three fixes that run P27's figures pointed to: clk_scan's repeater chains
routed on the clock layers, setup (0.3 ns) and electrical (20%) repair
margins at global route, and a routed repair that routes each session's
changes where they are judged. Three times make was stopped, the clone
pulled to a new commit with a clean tree and ``make signoff`` started
again in the same build folder; every stage whose inputs' content and
settings were unchanged was reused by its stamp.

* 13:38, a1f63ae: global route's first session stopped in its setup
  repair (RSZ-1008, a delay out of range). The cause was taken to be the
  20% electrical margin, which was removed.
* 13:59, 2600200: the same stop without the margin. Probes on the tree
  database at four and eight threads showed the cause: ``delete_clock``
  on the register-less clock that global route puts on clk_scan left the
  timer's state broken, and the repair after it read arrival times of
  1e26 ns. The clock is now kept and the port held at 0 again after the
  route; the margin was restored.
* 16:27, 1e64d22: the sign-off run was stopped after five minutes and run
  again, to take in the bench's new tests (commit 6a8c9f2) and CI's
  parallel checks. Every stage was up to date; only sign-off and the own
  checks ran again.

The final stages are therefore those that ``make signoff`` at 1e64d22
gives from an empty build folder. Every later commit up to the tag
``v1.1`` changes only records and documents.

Stage times
-----------

=================================  ========  ====================================
Stage                              Commit    Time (eight threads)
=================================  ========  ====================================
1 synthesis (two passes)           562535f   81 s
2 floorplan                        562535f   21 s
3 placement                        562535f   978 s
3 placement timing report          562535f   26 s
4 scan stitching                   562535f   81 s
5 clock trees and repair           562535f   392 s
6_1 global route (six sessions)    2600200   734 s
6_2 detailed route                 2600200   1,774 s
6_3 antenna rounds and fill        2600200   3,122 s (three stopped attempts,
                                             DRT-1231)
7 routed repair (ten sessions)     2600200   3,039 s
7 GDS                              2600200   11 s
sign-off                           1e64d22   1,762 s
own checks                         1e64d22   661 s
=================================  ========  ====================================

The stages sum to 10,259 s and, with sign-off and the own checks, to
12,682 s (3 h 31 min); P27 took 16,880 s. The wall time from the empty
build folder to the last check was 4 h 08 min (12:59:21 to 17:07:49 UTC),
which includes the two stopped global routes and the stopped sign-off.

The routed repair took 51 minutes (P27: 116). Its sessions, each on
sign-off's extraction of its input:

==========  ======  ====================================================  ======
Session     Corner  Before and after                                      Time
==========  ======  ====================================================  ======
tidy        ss      setup -0.037 ns, 17 slew and 2 capacitance pins;      1,510 s
                    117 cells, 580 nets rerouted, one antenna round
typ         tt      9 clock pins over 140 ps, 7 series buffers; hold      93 s
                    +0.161 ns
fast        ff      hold +0.035 ns, nothing to repair                     47 s
shift_typ   tt      shift hold -0.160 ns to +0.100 ns, 6 cells            73 s
shift_fast  ff      shift hold +0.021 ns; routes the 65 nets left         547 s
check       ss      33 slew pins (1.513 to 1.534 ns), 7 cells, 28 nets    598 s
check       ss      nothing to repair                                     54 s
check       ss      nothing to repair                                     31 s
fast        ff      hold +0.027 ns, nothing to repair                     52 s
shift_fast  ff      shift hold +0.023 ns, nothing to repair               25 s
==========  ======  ====================================================  ======

Global route's margins did most of the work: the tidy session's input read
-0.037 ns and 19 pins over a limit (P27: -0.476 ns and 473), and global
route ended with setup met on its estimate and no overflow in any session.
Each of the three stops of the antenna stage (9 to 10 minutes each) was
again a register's ``RESET_B`` beside a diode that the round had just
placed, although the pin access check found a point for it.

Figures
-------

Sign-off (``signoff run signoff/brx.toml -j 8 --record``, checks at
1e64d22): **SIGNOFF OPEN**. 27 checks pass, mutants is open on its pending
row (25 of 30 caught, 26 needed). The lock check read N/A, since the
clone's parent folder holds no locked limits.

==============================  ===========  ===========  ===========
WNS (ns), TNS 0 everywhere      ss           tt           ff
==============================  ===========  ===========  ===========
func setup                      +0.027       +2.350       +3.440
func hold                       +0.382       +0.097       +0.029
shift setup                     +9.564       +10.025      +10.332
shift hold                      +0.382       +0.097       +0.025
==============================  ===========  ===========  ===========

* Setup at ss: the worst register path is +0.027 ns in the Doppler 1
  dechirp (``u_dechirp.angle[2]_reg`` to ``u_multiply.im_carry_q[13]_reg``).
  The lockup latch ``scan_lockup_1_0`` reads 0.000 ns, because it borrows
  time; sign-off reports that 0.000 ns as the figure.
* No slew, capacitance or fanout pin over at any corner in either mode.
  Clock slew 135.4 ps at tt. Port skew 0.930 ns (limit 1.2 ns); P27's
  shift-mode 1.603 ns is gone with clk_scan's chains on met3 and met4.
* DRC no marker, router violations 0, antennas 0, LVS passes.
* IR drop: VPWR 0.27% (4.91 mV), VGND 0.28% (4.97 mV). Power 107.18 mW
  (banks 56.70 mW, clock 20.84 mW, leakage 0.14 mW).
* 50,260 synthesized cells, 71,248 placed (fill aside), cell area
  888,432 um2, die 2,988.84 x 2,310.24 um. Mutants 25 of 30.

Own checks on the final database: the scan shift simulation (eight chains,
1,543 or 1,544 flops each), four-state simulation, floorplan and routed
checks and every self-test pass. The clock report fails on insertion at ss
and on clk_core's and clk_mem's skew at ss (``runs/P28-clock-report.txt``),
so ``make signoff`` exits with an error, as it did for releases before.

Clock report (ss / ff, ns), against releases 1.0 (P20) and the last run
(P27):

==============================  ================  ================  ================
Figure                          P20               P27               P28
==============================  ================  ================  ================
clk_core insertion              6.732 / 2.547     4.681 / 1.729     4.772 / 1.757
clk_mem insertion               6.757 / 2.482     4.902 / 1.805     4.866 / 1.794
clk_smp insertion               6.343 / 2.340     4.075 / 1.455     4.142 / 1.472
clk_core skew                   0.683 / 0.286     0.723 / 0.280     0.810 / 0.305
clk_mem skew                    0.627 / 0.289     0.983 / 0.368     0.936 / 0.349
clk_ring skew                   0.739 / 0.266     0.467 / 0.168     0.483 / 0.173
clk_core to clk_mem (ss)        -0.511 to 0.299   -0.432 to 0.617   -0.423 to 0.587
clk_mem to clk_core (ss)        -0.569 to 0.367   -0.550 to 0.589   -0.529 to 0.570
==============================  ================  ================  ================

Every ratio-path skew passes at both corners. The latest clk_core register
(``u_peak.sample[207]_reg``, 4.773 ns, 11 stages) passes a tap arm of
1,644 um (0.360 pF, 0.624 ns) and a balancing clkbuf_8 (0.415 ns) put
there when its branch was early at the placement estimate; the earliest
(3.962 ns) has two balancing cells. The latest clk_mem register
(``u_cube.g_bank[5].u_bank.rd_data[13]_reg``, 4.867 ns, 12 stages) sits
behind a leaf split at global route whose copy drives 0.240 pF over
1,004 um and a series buffer that the routed repair added for clock slew.
At global route the same structure read 4.939 ns and 0.742 ns for clk_core
and 0.767 ns of skew for clk_mem (``runs/P28-grt-clock-report.txt``).

Against release 1.0, insertion is about 2 ns lower on every clock at ss,
clk_ring's skew 0.26 ns lower, the run from an empty build folder takes
3 h 31 min of stages and checks instead of about 9.5 h, and sign-off's
verdict is the same (open on mutants alone). clk_core's skew is 0.13 ns
and clk_mem's 0.31 ns higher, hold at ff has 0.029 ns to spare instead of
0.099 ns, and the block has 4,500 more cells (the tree's clones and
balancing cells and the routed repair). Release 1.1 was tagged on these
figures.

What is left
------------

* The balancing cells are chosen at the placement estimate and stay when
  the route makes their branch the latest; a second balancing on the
  global route's parasitics, or none below about 0.2 ns, would take up to
  0.4 ns off the latest paths.
* The bank leaves follow the registers along a bank's edge, so a split at
  global route leaves a copy with a 1 mm net; those leaves need clustering
  by the bank's pins at the tree stage.
* The antenna and repair rounds stopped three times on a ``RESET_B`` pin
  beside a newly placed cell. Padding every cell that a routed repair
  places would avoid the stops (about 28 minutes here); it was written
  after this run and has not run yet.

Hand-off
--------

``make handoff RUN=P28`` in the clone, checked out at tag ``v1.1`` with a
clean tree (commit 2c15624), reused every stage by its stamp and built every
view from the final database (sha256 75e87f24cc0fd05b): GDS, LEF (SIZE
2988.84 BY 2310.24, 159 edge pins, met5 strap ends, keep-out clear below
met5), Liberty at ss, tt and ff one corner a session, both netlists, SPEF
at each corner and the SDC of both modes. The adc_clk offset it printed
is 0.690 ns at ss, 0.413 ns at tt and 0.280 ns at ff (release 1.0: 1.501,
0.890 and 0.597 ns).
