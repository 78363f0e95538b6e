P16p: where the detailed router's tail sits, and a routability-driven placement
===============================================================================

Run P12's detailed route took 2 h 55 min, of which about two hours went to
the last hundred violations, and each reroute of the routed repair on P12's
database ran into a tail of the same kind (run P12e: 70 minutes for the
shift-mode session's reroute, then again for its antenna round). Run P15
(commit ead8525 for routing) writes the router's violation report every four
iterations (``-drc_report_iter_step 4``), so the tail could be located.

Where the violations are
------------------------

Violations in P15's reports, counted in 50 um squares of the die by
``scripts/pin_density.py`` (which stops on a report whose violations and
boxes do not pair up, as it did on a broken copy):

=========  ==========  =======================================
Iteration  Violations  In the square x 1,800, y 1,400 um
=========  ==========  =======================================
4          1,615       576 (the next square: 213)
8          618         575
12         317         317
16         118         118
20         43          43
=========  ==========  =======================================

From iteration 12 on every violation lies in one window of about 25 x 40 um
(x 1,800 to 1,825 um, y 1,400 to 1,441 um), met1 shorts and spacing for
the most part, on the nets of the Doppler 1 dechirp's phase logic
(``g_doppler[1].u_doppler.u_dechirp.angle[3]`` and ``[4]``, which have 22 and
19 pins inside it, and their buffers). The window holds 181 instances (72%
of its area, taps included) under three met4 straps.

The placed database shows the cause. Counted in 25 um squares (standard
cells without taps, by the same script), P15's placement has a median of 81 signal pins, a
99.9th percentile of 237 and a peak of 281; the two squares over that window
hold 246 and 237 pins. GRT reports no overflow there, since its grid is far
coarser than the window.

P15's detailed route ended with no violation after 5,011 s (83 minutes);
the window's tail was shorter than in P12 (the trees' repair differed), but
it was again the last part to clear.

Probe: routability-driven global placement
------------------------------------------

P15's floorplan database placed again with ``global_placement
-timing_driven -routability_driven`` and the flow's other settings
(``flow/place.tcl``, eight threads, 25 minutes):

==================================  ================  =========================
Placed database                     P15               P16p (routability)
==================================  ================  =========================
Pins in a 25 um square: median      81                77
99th / 99.9th percentile            160 / 237         150 / 174
Peak                                281               181
The two squares over the window     246, 237          at most 181
Placer's inflation                  none              +7.02% (1,754 iterations)
Placement WNS / TNS (estimate, ns)  -4.845 / -47.874  -4.875 / -66.001
Utilization less the keep-out       47%               47.5%
==================================  ================  =========================

The peaks are gone at a slightly worse placement TNS. Whether the detailed
route then ends sooner was not measured: a run from this placement
(P16, commit ff519e2) was stopped during synthesis, because it would not
have reached sign-off within the working session and would have competed
with P15 for the cores. The change is kept on the branch ``place-routability``
(commit ff519e2) and is not in ``main``, whose flow is the one that built
P15.
