P12e: the routed repair on P12's database, and its sign-off
===========================================================

P12e is the routed repair (``flow/eco.sh``) on run P12's routed and filled
database (``6_final.odb``, built by the flow commits that the P12 record
names), in P12's clone, run outside ``make`` with the flow's exported
settings on six threads, then GDS, ``signoff run signoff/brx.toml`` and the
project's own checks on its final database. It is not a ``make signoff`` of
one commit; it gave the first sign-off of a database that went through the
whole routed repair.

Commits: the repair's driver and sessions at bc27b2d; ``flow/eco.tcl`` of
b6c3d78 was copied into the clone during the typ session, and differs from
bc27b2d's only in the check session (electrical repair there too). GDS and
sign-off with the configuration of bc27b2d, whose ``signoff/brx.toml``
lists the banks' address and write-mask pins as macro pins.

Two earlier starts of the slow session were stopped and are part of the
record, since they decided the electrical repair:

=====================  ==============================  =======================
Slow session           Electrical repair               Slew / capacitance pins
                                                       over after it (SPEF)
=====================  ==============================  =======================
first (e086d62)        ``repair_design`` on the SPEF   79 / 5 of 448 / 40
second (3f34bc2)       on placement estimates, SPEF    344 / 32
                       read again after it
P12e (bc27b2d)         on the SPEF, as the first       79 / 5
=====================  ==============================  =======================

``repair_design`` finds the violations on the SPEF's slews but sizes its
buffers without wire (EST-0027); on placement estimates it saw only ten
nets.

Sessions
--------

The slow, fast and typ sessions leave the nets that they change without
wires; the shift session routes all of them, and the check session routes
what it changes (commit e086d62 on). Figures are each session's own, on
sign-off's extraction of its input; the unrouted nets carry no parasitics.

* slow: read setup -0.655 ns, hold +0.036 ns, 448 slew and 40
  capacitance pins over; electrical repair (31 buffers, 33 resized), setup
  repair to +0.007 ns; 189 nets left unrouted.
* fast: read hold -0.001 ns; 72 hold cells.
* typ: read hold +0.099 ns and 70 clock pins over 140 ps on 45 nets; 70
  leaf clock buffers.
* shift: read hold -0.867 ns (757 endpoints); 769 hold cells; detailed
  route of its 1,538 changed nets and the 570 left unrouted, 70 minutes,
  then three antenna rounds (48, 2 and 1 nets, 73 minutes), none left.
* check: read setup -0.955 ns, 214 slew and 20 capacitance pins over;
  electrical repair (7 buffers, 24 resized), 3 cells resized for setup;
  reroute of 67 nets with no violation left.

Sign-off (``signoff run``, six threads, 28 minutes)
----------------------------------------------------

**SIGNOFF FAIL**: 24 checks pass, among them DRC (0 markers), LVS,
antenna, routing, IR drop, power, crossings, equivalence, gate simulation
and RTL match; clocks and record fail; slack, electrical and mutants are
open.

=====================================  ================================================
Figure                                 P12e
=====================================  ================================================
func setup WNS, ss / tt / ff           **+0.006** / +2.245 / +3.007 ns
func hold WNS, ss / tt / ff            +0.222 / +0.056 / +0.051 ns
shift setup WNS, ss / tt / ff          +13.600 / +12.118 / +11.584 ns
shift hold WNS, ss / tt / ff           **-3.170 / -1.521 / -0.947 ns** (688 / 687 / 674
                                       endpoints; bank 3 ``rd_data[24]`` to
                                       ``u_peak.sample[120]``), output hold clk_scan to
                                       ``adc_clk`` -2.407 ns at ss
Slew pins over, ss / tt / ff           **59** / 0 / 0 (bank ``din0`` up to 1.89 ns,
                                       write-register resets 1.75 ns, wire buffers
                                       2.52 ns)
Capacitance pins over (ss)             **2** (``wire8721``, ``wire8723``, clkbuf_1 wire
                                       buffers, up to 138 fF against 81 fF)
Clock slew at tt                       140.0 ps (limit 150 ps): passes, so the pending
                                       row for it is stale and was removed
Clock port skew, shift mode            **3.86 ns** at ss, 1.82 ns at tt (limit 1.2 ns)
Mean clock arrival at ss               clk_core 6.503, clk_mem 6.336, clk_smp 6.323,
                                       clk_ring 7.282 ns
Placed cells, cell area, utilization   66,965; 899,201 um2; 48.5%
Wire, vias                             3.399 m; 549,742
Power on the workload                  105.30 mW (macros 56.71, clock 19.79, leakage
                                       0.14)
Static drop                            0.29% (5.14 mV)
=====================================  ================================================

The shift-mode misses have one cause. With the scan clock's case analysis
lifted (commit 3f34bc2 on), the electrical repair treated ``clk_scan`` as a
data net and put a chain of six wire buffers (``wire7762``, ``wire8727``,
``wire7761``, ``wire8726``, ``wire7760``, ``wire8725``) between the port
and the core clock mux's scan input only, so the clk_core registers'
branch arrives late in the shift mode and the shift-mode branch matching of
the tree stage no longer holds. The repair's database before it
(``6_final.odb``) has ``clk_scan`` straight on the mux. Commit e79e999 no
longer lifts the scan clock's case analysis; the port's own load (430 fF in
P12r, against 353 fF) is therefore back as an open item for the tree stage.

The capacitance misses are the two clkbuf_1 wire buffers on that chain,
and one setup path of the check session's input shows the same fault
elsewhere: a clkbuf_1 (``wire7738``) that the slow session sized without
wire drove 256 fF once routed (4.6 ns of slew, -0.955 ns). Commit f58cdbd
repairs to a 20% margin and runs the check session twice.

The record check fails because ``runs/signoff.csv`` still holds P10's
figures and lacks twelve that sign-off now records; the release run's
``make signoff`` writes them (``--record``).

Own checks on the final database
--------------------------------

Scan shift simulation and four-state simulation of ``final.v`` pass, each
self-test fails on its broken copy; the routed floorplan check and its
self-test pass; the clock report fails (``runs/P12e-clock-report.txt``):

* insertion at ss 6.730 ns (clk_core), 6.864 ns (clk_mem), 6.330 ns
  (clk_smp), against 3.5 and 4.0 ns; skew at ss 0.720 (clk_core), 0.814
  (clk_mem), 0.800 ns (clk_ring), against 0.6 ns;
* every ratio-path skew passes at ss and ff: clk_core to clk_mem -0.582 to
  0.211 ns, clk_mem to clk_core -0.441 to 0.451 ns, clk_core to clk_smp
  -0.079 to -0.065 ns, clk_smp to clk_core 0.025 to 0.356 ns at ss;
* every ff figure passes (insertion 2.531 ns, skew at most 0.363 ns).

The worst path of each path group is in ``runs/P12e-worst-paths.txt``.

Hand-off views of the final database
------------------------------------

``make handoff RUN=P12e`` (commit e79e999's hand-off scripts, with the
GDS stage taken as built) wrote every view into ``build/brx/handoff/``:
``brx.gds``, ``brx.lef`` (SIZE 2989.3 BY 2310.24; 159 signal pins on the
edges, 166 met5 strap ends each for VPWR and VGND on the east and west
edges, the 250 um keep-out clear below met5), ``brx_ss.lib``,
``brx_tt.lib``, ``brx_ff.lib``, ``brx.v``, ``brx_power.v``, ``brx_ss.spef``,
``brx_tt.spef``, ``brx_ff.spef``, ``brx_func.sdc``, ``brx_shift.sdc`` and
``manifest.txt``. The manifest names the run and commit, and a dirty tree
(two stray files that a diagnostic session had left in the clone's root;
no tracked file differed). The LEF and Liberty checks failed on the stock views, as they
must. Each corner's timing session printed the converter offset: the
``adc_clk`` rise at its pin follows the clk_smp registers' mean arrival by
1.505 ns at ss, 0.892 ns at tt and 0.598 ns at ff.

Closure by class, before and after
----------------------------------

=============================  ==================  ==================  ==================
Class (sign-off, ss unless     P10 (4728cfc)       P12r (P12's route,  P12e (after the
named)                                             no repair)          routed repair)
=============================  ==================  ==================  ==================
Slew pins over, ss / tt / ff   935 / 403 / 301     561 / 165 / 159     59 / 0 / 0
Capacitance pins over          48                  38                  2
Clock slew at tt               512.7 ps            721.4 ps            140.0 ps (met)
func setup WNS                 -0.114 ns           -0.690 ns           +0.006 ns (met)
func hold WNS, ff              +0.065 ns           -0.001 ns           +0.051 ns (met)
shift hold WNS, ss             -0.045 ns           -0.407 ns           -3.170 ns
Insertion at ss, clk_core      6.882 ns            6.726 ns            6.730 ns
Skew at ss, clk_core           0.911 ns            0.705 ns            0.720 ns
Worst ratio-path skew at ss    0.667 ns            0.913 ns            0.582 ns (met)
=============================  ==================  ==================  ==================

P10's insertion and skew were read on placement estimates, the later ones
on extracted parasitics. The shift-hold figure of P12e is the one fault
described above; P15's shift session read -0.132 ns before its repair.
