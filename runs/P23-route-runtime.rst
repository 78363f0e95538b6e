P23: routing and routed repair in less time
===========================================

P23 reruns the block from global route on, on run P20's tree database, to
bring ``make signoff`` from an empty build folder under five hours at
eight threads. P15's clean clone took about 9.5 hours, and 8.1 of them
were spent after global route:

====================================  ==========================
Stage (P15, eight threads)            Time
====================================  ==========================
6_1 global route and its repair       238 s
6_2 detailed route                    5,011 s
6_3 antenna rounds and fill           6,487 s
7 routed repair, first pass           15,914 s
7 routed repair, second pass (P20)    2,068 s
====================================  ==========================

The build folder was a copy of P20's (``5_cts.odb`` and every stage before
it, whose stamps match ``main`` at 4b30ff9), and the routing stages ran
with the changes below at four threads on four cores of a shared machine
(``make -o cts route-global`` and ``make -o route-global route``, both
with ``THREADS=4``). Figures are the sessions' own reports unless a line
says otherwise.

Causes
------

Antennas. The route stage already put diodes on antenna nets at global
route (five iterations, 50% ratio margin), yet 228 nets broke the rule
after detailed routing. 212 of them held no diode at all. The global
router's repair mends most nets with jumpers (layer changes on its own
route: 1,877 jumpers on 1,420 nets in P20's first iteration), and the
detailed router does not keep them. A fresh global route of P20's
``6_1_grt.odb``, which has no jumpers, flags 100 of those 212 nets with
``check_antennas`` even without margin. Each round that mended them was
a detailed route of its own (22 and 10 minutes for the second and third).

Pin access. The first antenna round stopped on
``u_beamspace.s1_re[44]_reg/RESET_B`` (DRT-1231), beside a new diode.
The router's own pin access had counted no pin without access point
(``#stdCellPinNoAp = 0``): the failure is in the wires of an untouched
net, which end on a point that the new neighbour took away. The stopped
router had taken every wire out of the database, so the flow's retry was a
detailed route of the whole block (52,201 violations in its first
iteration, 108 minutes).

Hold. The tree stage's shift-mode hold session loads ss, tt and ff
together, which reads ff hold too optimistic (run P19), and global route
repaired no hold at all. The routed repair then added the hold cells after
routing: 90 in the functional mode at ff and 180 in the shift mode, whose
reroute took 3 h 23 min with its antenna rounds.

Routed repair. Its first pass repaired 465 slew and 41 capacitance pins
and -0.720 ns of setup on the routed database, with the small buffers and
the delay cells free (a clkdlybuf4s15_2 of 0.917 ns served as a buffer on
the worst path), then needed a second pass of six sessions to mend what
the first had left.

Changes
-------

* Global route (``flow/route_global.tcl``) runs in six sessions of one
  corner and one mode each: setup and electrical repair at ss, hold at ff
  and tt in the functional mode (constraints for func and scan) and in the
  shift mode, then setup again and the antenna diodes at ss. Each session
  routes its input globally again: parasitics estimated from the guides
  that the database keeps missed the routes to more than a thousand pins
  (EST-0026). The functional session at tt also gives slow register clock
  pins (over 140 ps) their own leaf buffers.
* Antenna repair at global route uses diodes only (``-diode_only``).
  Electrical and setup repair follow the diodes, which load their nets.
* The setup and electrical repairs of every stage hold back the delay
  cells, and the electrical repairs the small buffers (buf_1, buf_2,
  clkbuf_1, clkbuf_2); setup repair after the hold sessions removes no
  buffer.
* Every reroute of a routed database (antenna rounds, routed repair)
  removes the wires of the changed nets and of the nets of every cell that
  abuts a new or moved cell in its row, checks pin access (OpenROAD's
  ``pin_access``) and moves the changed neighbours of any pin without
  access point before the router starts. A router that stops anyway stops
  the stage. The check runs outside the global router's incremental
  route: inside it, ``global_route -end_incremental`` took every net as
  changed and removed all 57,395 wires (a trial on P20's ``6_2_route.odb``).
* The routed repair (``flow/eco.sh``, ``flow/eco.tcl``) is one pass of six
  sessions, one corner and one mode each: tidy (ss: repeaters on
  ``clk_scan`` to the core clock mux, slew and capacitance with the small
  buffers held back, drivers of load pins still over slew sized up, setup),
  hold at ff and tt in both modes, then a check at ss on the rerouted
  wires. Only the last shift session and the check session route. The
  clk_scan chain is a procedure of its own (``flow/scan_clock.tcl``).
  ``flow/eco_tidy.tcl`` and ``flow/eco_hold.tcl`` are gone, and the reroute
  steps live once in ``flow/route_common.tcl``.

Global route
------------

The stage took 891 s at four threads, against 238 s at eight in P15, and
every one of its seven global routes ended without overflow. The
functional session at tt was run twice by hand after its first attempt
stopped in ``insert_buffer`` (a floating-point exception in the detailed
placer, which had not yet run in the session), and the antenna session
once more after the diodes were found to load their nets; the times below
are those of the runs that wrote the stage's databases.

===================  ==============================  ==============================  =======  ======
Session              Before its repair               After                           Cells    Time
===================  ==============================  ==============================  =======  ======
setup (ss, func)     setup -0.600 ns, 127 slew and   setup +0.016 ns, 5 slew pins    76       133 s
                     26 capacitance pins over
hold, func, ff       hold +0.043 ns                  hold +0.100 ns                  34       81 s
hold, func, tt       hold +0.093 ns, 74 clock pins   hold -0.007 ns                  177      about
                     over 140 ps                                                              150 s
hold, shift, ff      hold -0.473 ns (838 endpoints)  hold -0.063 ns                  923      219 s
hold, shift, tt      hold -0.007 ns                  hold +0.101 ns                  19       100 s
antennas (ss, func)  setup -0.296 ns, 29 slew and 6  setup -0.007 ns, 19 slew pins   12,377   208 s
                     capacitance pins over           and no capacitance pin over
===================  ==============================  ==============================  =======  ======

Shift-mode hold at ff was the largest repair, as the tree stage's
three-corner session suggested it would be. Two endpoints were left under
the margin: the leaf buffers at tt moved hold at tt to -0.007 ns after
legalization, and at ff in the shift mode
``u_cube.g_bank[2].u_bank.u_sram.u_macro/addr0[0]`` stayed at -0.063 ns
(the hold repair reported RSZ-0064 on it at tt as well). The hold
buffers cost 0.312 ns of setup at ss, which the antenna session's own
setup repair recovered (+0.003 ns, 18 cells) before the diodes.

The antenna repair with diodes only found 1,900 nets over the rule at its
first iteration and 318, 148, 121 and 117 at the next four, and placed
12,314 diodes (P20: 6,660 diodes and 2,345 jumpers, 74 nets left). The
diodes put 431 slew and 38 capacitance pins over at ss and cost 10 ps of
setup; the electrical repair that follows them left 19 slew pins (45
cells), and setup at -0.007 ns on ``u_peak.hold_value[85]_reg/D``.

Detailed route
--------------

The detailed route of ``6_1_grt.odb`` (about 5,700 more cells than P15's:
more diodes and the hold buffers) followed P15's closely. It had not ended
when this record was written: after 2 h 45 min at four threads it was in
its 42nd iteration, with one violation left since the 38th, a met1 short of net
``_03724_`` to VPWR at x 1,810, y 1,428 um. From the 12th iteration on,
every violation lay in the Doppler 1 dechirp window that runs P15 and P16p
found (x 1,800 to 1,821, y 1,407 to 1,440 um at the 24th).

=========  ===============  ===============
Iteration  P15 violations   P23 violations
=========  ===============  ===============
0          50,900           46,516
1          26,803           23,134
3          4,994            4,501
7          670              740
40         (done at 32)     1
=========  ===============  ===============

The antenna count after detailed routing, the antenna rounds, the filler
cells and the routed repair on this route were not reached.

Routed repair, tried on P20's route
-----------------------------------

The new tidy session ran once on P20's ``6_final.odb`` with P20's ss
extraction and without routing (one thread, while the detailed route ran):
it read setup -0.720 ns and 465 slew and 41 capacitance pins over, as
P15's slow session did, put six clkbuf_16 repeaters on ``clk_scan``'s
3,731 um to ``u_clocks.u_core_mux.u_cell/A1``, inserted 107 buffers on 153
nets, sized up three drivers, and ended at setup +0.044 ns with 27 slew and
5 capacitance pins over on nets still without wires (386 cells and 1,057
nets changed). P15's slow session reached +0.034 ns with the delay cells
free.

The antenna round's reroute steps ran on P20's ``6_2_route.odb`` up to the
router, with the detailed route left out: the round put 1,045 diodes on
the 228 nets, the changed nets and those of the abutting cells came to
1,287, pin access found no pin without access point, and those 1,287 were
the only nets left without wires. The same trial with pin access run
inside the incremental global route left all 57,395 nets without wires.

Before and after
----------------

Times at eight threads for P15 and P20, at four for P23.

====================================  ==============  ====================
Stage                                 P15 and P20     P23
====================================  ==============  ====================
6_1 global route and its repair       238 s           891 s
6_2 detailed route                    5,011 s         over 9,900 s, not
                                                      ended
6_3 antenna rounds and fill           6,487 s         not reached
7 routed repair                       15,914 s and    not reached
                                      2,068 s
Hold cells added after routing        90 + 180 (P15)  not reached
Antenna nets after detailed route     228             not reached
Global route overflow                 0               0 (every session)
Setup at ss after global route        -0.312 ns       -0.007 ns
====================================  ==============  ====================

Not checked
-----------

* The detailed route's end, the antenna count after it, the antenna rounds
  with the pin access check, the filler cells, the routed repair on this
  route and its time, and so the whole of ``make signoff`` at eight
  threads.
* The pin access check has not been seen to find a pin: no trial
  produced one, and P15's failure is not reproduced by pin access alone.
  Moving a pin's changed neighbours (``free_pin_access``) has never run.
* Whether the routed repair's shift session at ff still reads
  ``u_cube.g_bank[2].u_bank.u_sram.u_macro/addr0[0]`` under 0 ns, and why
  the hold repair leaves it.
* The detailed route's time rests on the Doppler 1 dechirp window, which
  placement owns. At four threads the stubborn-tile iterations took most of
  the last hour.
* The ``clk_scan`` chain to the core clock mux is still added in the
  routed repair, after the global route's shift-mode hold repair; added
  before it (in the tree stage, as planned), the shift sessions would see
  it.
