P15: make signoff from a clean clone (in progress at the end of the session)
===========================================================================

P15 is ``make cts`` and then ``make signoff`` (eight threads, empty HOME)
in a clean clone of commit e086d62, with later flow commits pulled in
before the stage that reads them, so that every stage ran on the files
that ``main`` holds for it. Its stages up to detailed routing, and each
stage's commit:

================================  =========  ==============================
Stage                             Commit     Time (eight threads)
================================  =========  ==============================
1 synthesis (two passes)          e086d62    84 s
2 floorplan                       e086d62    23 s
3 placement                       e086d62    1,251 s
4 scan stitching                  e086d62    105 s
5 clock trees and repair          e086d62    595 s
6_1 global route, repair          edad2cd    238 s
6_2 detailed route                ead8525    5,011 s
6_3 antenna rounds, fill          ead8525    6,487 s
7 routed repair                   e79e999    running when the session ended
================================  =========  ==============================

Synthesis, floorplan, placement and the trees are those of P12 (the same
cell counts, the trees' balanced means at ss of 6.939, 6.682, 6.740 and
6.874 ns); the tree stage's electrical repair now lifts the case analysis
of ``scan_mode`` and ``scan_en``, and its setup after repair was -0.482 ns
(P12: -0.481 ns). Global route: no overflow, -0.312 ns after its repair
(P12: -0.376 ns).

Detailed route
--------------

83 minutes to no violation (P12: 175 minutes). The router's report every
four iterations shows where its tail sat: from iteration 12 on, every
violation lay in one window of the Doppler 1 dechirp, the placement's
densest square of pins (run record P16p).

Antenna rounds
--------------

228 nets broke the antenna rule after detailed routing. The first round's
reroute stopped at once on a pin without access point (DRT-1231,
``u_beamspace.s1_re[44]_reg/RESET_B``, next to a new diode). The flow's
retry removed the wires of the six nets on that flop and routed again, but
the stopped router had already taken every wire out of the database, so
the retry was a detailed route of the whole block (52,201 violations in its
first iteration) and the stage took 108 minutes. The rounds then left 64,
9 and 1 nets. Checking pin access before the reroute (OpenROAD's
``pin_access``), so that the router never starts on such a pin, is the
fix to make; it is not made, since it would change this stage's inputs.

Routed repair (commit e79e999)
------------------------------

Its sessions' own figures, each on sign-off's extraction of its input:

* slow: read setup -0.720 ns, 465 slew and 41 capacitance pins over;
  electrical repair to a 20% margin and setup repair, 381 new or resized
  cells, 1,052 nets left unrouted, setup +0.034 ns.
* fast: read hold -0.075 ns; 90 hold cells.
* typ: 69 clock pins over 140 ps on 44 nets; 69 leaf clock buffers.
* shift: read hold -0.132 ns (P12e: -0.867 ns, with the scan clock's
  branch upset by that run's electrical repair); 180 hold cells.

When this record was written (09:28), the shift session's reroute had 80
violations left after 75 minutes. The routed repair was not finished, and
GDS, sign-off and the own checks of P15 have not run; the stamps of its
finished stages are kept in its build folder.
