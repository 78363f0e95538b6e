P38: the antenna-mended flow from an empty build folder
=======================================================

P38 is ``make gds`` (eight threads) in a clean clone of ``main`` from an
empty build folder, followed by ``signoff run signoff/brx.toml``, the
project's own checks, the GDS antenna check and the hand-off views on its
final database. It is the first run of the flow whose antenna model and
repair are described in ``runs/P37-antenna-model.rst`` to reach a final
database; P37's build folder was not at hand.

The clone was at commit 386a0fe for synthesis and placement and at 5accc62
from the scan stage on; the two differ only in ``flow/route_common.tcl``,
which no stage before global route reads. Every stage from synthesis to
the antenna stage therefore ran once, from an empty folder, with the flow
of 5accc62. The routed repair ran three times, each on the same antenna
stage output, at 5accc62, 1fe6912 and 7113e6f (see *Routed repair*
below); each later start reused the sessions completed before it by their
keys.

Stage times
-----------

=====================  ========  ========  ====================================
Stage                  P38 (s)   P37 (s)   Note
=====================  ========  ========  ====================================
synthesis              64        127       50,230 cells
floorplan              21        35
placement              981       1,798     setup +0.222 ns at ss, as P36 and P37
placement timing       31        --
scan                   84        --
tree                   341       643
global route           760       1,391
detailed route         1,736     3,153     0 violations
antenna stage          3,020     5,495     two stops on DRT-1231 included
routed repair          7,136     --        twenty-two sessions at 5accc62
routed repair, tail    739       --        the tail's new sessions at 1fe6912
routed repair, margin  474       --        the margin step at 7113e6f
GDS                    16        --
=====================  ========  ========  ====================================

P38 ran alone on the machine (eight cores, CI's run beside it on seven for
30 minutes); P37 ran on a slower machine beside P36r. The placement's and
the global route's figures repeat P37's line for line: 788 nets over the
antenna rule before the global route's repair, 24 after it with 10,195
diodes, 28 at its end, setup 0.000 ns and hold +0.100 ns.

Pin access
----------

Every reroute runs a pin access pass over the whole block to find pins
without access point, and the detailed router then ran its own pass again
(2 min 30 s at eight threads in P38's detailed route). Since 5accc62 the
router reuses the access points of the check just before it
(``detailed_route -no_pin_access``). On the ORFS gcd example the two ways
wrote identical DEFs. In P38 each routed session saved one such pass; the
routed sessions took 467 to 1,158 s.

Antenna stage
-------------

As in P37, by check_antennas with the run-time LEF copies: 174 nets over
the rule on the detailed route, then 50, 30 and 21 after the three rounds
of diodes. The first round stopped twice on DRT-1231, on
``g_doppler[1].u_doppler.u_stage2.g_twiddle.u_twiddle.u_multiply.im_carry_q[24]_reg/RESET_B``
and then ``u_correlator.lane[5].lane.waiting_i[8]_reg/RESET_B``, and the
third attempt routed with both pins freed.

Routed repair
-------------

At 5accc62, twenty-two sessions (7,136 s). Nets over the antenna rule by
check_antennas after each session's reroute:

=========================  ======  ===========================================
Session                    nets    Note
=========================  ======  ===========================================
antenna                    0       25 buffers on the 21 nets of its input
clock_slew                 1       two leaf nets split
clock, clock               2, 2    15 branches and trees changed, then none
tidy                       21      14 slew pins repaired at ss
typ, fast, shift_typ       --      not routed
shift_fast                 30      routed the 182 nets left without wires
check, check, check        32, 33  the third had nothing to repair
fast, shift_fast           --      nothing to repair
antenna                    0       31 buffers, then two rounds of diodes
                                   (33, 8, 4, 0 nets); three clock nets got
                                   diodes, since clock nets get no buffer
check                      0       9 slew pins repaired at ss
fast, shift_fast           --      nothing to repair
=========================  ======  ===========================================

The last antenna session's timing line before extraction read setup
-30.126 ns at ss, on the input's extraction with the new nets unextracted;
the check session after it, on its own extraction of the same database,
read 0.000 ns (the lockup latch). The cause of that estimate was not
traced.

Sign-off of that final database (stopped once its verdict was known) failed
two items of 25 groups read:

- clock slew at tt: 151.48 ps against 150 ps at
  ``u_cube.g_bank[7].u_bank.wr_data_q[26]_reg/CLK``, on ``clk_leaf_595``,
  which had a diode of the last antenna session (``ANTENNA_11860``);
- slew at ss: ``place6087/A`` 1.502 ns and ``ANTENNA_11867/DIODE``
  1.501 ns against 1.5 ns, on ``net8590`` (0.37 pF of wire, 1.3 mm across,
  behind the ``buf_6`` ``wire8591``), which the last check session had
  repaired and routed again, with no session after it at ss.

At 1fe6912 the list ends with a clock_slew session and three checks after
the last antenna session's check. The clock_slew session put a series
buffer on ``clk_leaf_595`` (a split would have left the copy 472 um from
its pins) and split ``clk_leaf_644`` (467 s); the three checks found
nothing to repair. Sign-off of that database still failed the slew item
at ss on the same two pins, at 1.5 ns against 1.5 ns; its clock slew item
passed. The flow's own timer read 1.4969 ns there, on the same extraction
rules, so the check sessions saw no pin over.

At 7113e6f a last step (``flow/eco_margin.tcl``) holds the maximum
transition at ss at 1.485 ns and sizes up the driver of each net with a
load pin over it, twice. Its first pass read four pins over 1.485 ns, all
on ``net8590``, sized ``wire8591`` from ``buf_6`` to ``buf_12`` and routed
the two changed nets again (0 violations, no net over the antenna rule,
404 s); on its own extraction the second pass found no pin over (56 s). In
a probe before it, repair_design with the same limit changed nothing on
that net, and the larger driver brought its loads to 1.10 ns.

Final database
--------------

Sign-off (``signoff run signoff/brx.toml -j 8 --record``, in the clone at
7113e6f, about 20 minutes) reads SIGNOFF PASS on all 28 checks:

======================================  =====================================
Item                                    P38
======================================  =====================================
func setup WNS, ss / tt / ff            0.000 / +2.507 / +3.611 ns
func hold WNS, ss / tt / ff             +0.390 / +0.175 / +0.074 ns
shift setup WNS, ss / tt / ff           +9.929 / +10.208 / +10.445 ns
shift hold WNS, ss / tt / ff            +0.390 / +0.153 / +0.049 ns
worst register path at ss               +0.052 ns, ``u_clocks.phase[0]_reg``
                                        to ``u_peak.wr_data[123]_reg``
slew, capacitance, fanout               no pin over (worst slew at ss 1.18 ns)
clock slew at tt                        138.16 ps
port skew                               0.571 ns (clk_scan, shift, ss);
                                        func at most 0.109 ns
IR drop                                 VPWR 0.277% (4.99 mV),
                                        VGND 0.275% (4.95 mV)
power                                   104.92 mW
mutants                                 27 of 30 caught
routing, DRC, LVS, antennas             clean
placed cells                            69,817
cell area                               884,625 um2
wire                                    3.494 m
======================================  =====================================

At ss the 0.000 ns is the scan lockup latch ``scan_lockup_1_0``, which
borrows time. The power is the workload run's at tt; of it, the banks
take 56.70 mW (16.70 mW by their Liberty and 5 mW each by the
configuration) and the clock-tree cells (clock buffers, inverters, gates
and delay buffers) 19.07 mW, summed from sign-off's instance table.

Own checks on the same database, each run by its ``make`` target in the
clone: the scan shift and four-state simulations pass with their
self-tests, the floorplan and routed checks pass (12 items; 48.8% of the
core routed without fill) with their self-test, the clock report's
self-test passes, and the clock report passes 19 items and fails 3
(``runs/P38-clock-report.txt``): clk_core insertion 4.483 ns against
3.5 ns, clk_mem insertion 4.839 ns against 4.0 ns, and clk_mem skew
0.854 ns against 0.6 ns, all at ss. clk_mem's latest sink is the one
behind the series clock buffer of the 1fe6912 clock_slew session
(``clock_slew_buffer_08592``, 0.28 ns).

The GDS antenna check (``make antenna-gds``, four threads) read 0 nets
over their limit on the final GDS, in 1,560 s for the layers and a few
minutes for the names; its self-test passed. On the first final database
(5accc62) it had reached met2 with 0 pieces over when it was stopped.

The hand-off views were built with ``make handoff RUN=P38`` in the clone
at 7113e6f, with the sign-off record's change to ``runs/signoff.csv``
taken back first, so the manifest records a clean tree
(``runs/P38-handoff-manifest.txt``).

Worst paths of every group at every mode and corner:
``runs/P38-worst-paths.txt``.
