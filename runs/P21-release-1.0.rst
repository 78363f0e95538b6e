P21: the release run of release 1.0
====================================

P21 is ``make signoff`` and then ``make handoff RUN=P21`` (eight threads,
own HOME) in run P20's clone, checked out at tag ``v1.0`` (commit e7dea03),
with a clean tree before and after the sign-off. Every stage printed "up to
date": synthesis, floorplan, placement, scan, trees, global and detailed
route, the antenna rounds, the routed repair (both passes) and the GDS
each had a stamp equal to the hash of its inputs' content and settings at
the release commit, so the final database is run P20's, and the run
consisted of ``signoff run signoff/brx.toml -j 8 --record``, the project's
own checks and the hand-off views. The lock check was not applicable in
this clone (its folder has no locked limits beside it); it passes in the
project's own checkout.

Verdict
-------

**SIGNOFF OPEN** (``not signed off``): 27 checks pass, and mutants (25 of
30 caught, 26 needed) is open on its pending row. Not applicable: lock,
frozen, rebuilt, levels, faults and record (the run records). Because the
mutants check is open, ``signoff run signoff/brx.toml --release`` was not
run: the release bars admit nothing open.

The recorded figures that ``--record`` wrote are identical to those of run
P20 in ``runs/signoff.csv`` (compared line by line), and so are:

* setup WNS +0.025 ns at ss (func), hold WNS +0.099 ns at ff (both modes),
  TNS 0 in both modes at every corner;
* no slew, capacitance or fanout pin over its limit; clock slew 139.3 ps;
* DRC 0 markers, LVS and antennas pass, no router violation;
* IR drop 0.28% (5.01 mV) on VPWR and 0.29% (5.15 mV) on VGND; power
  105.32 mW;
* cell area 895,951 um2, die 2,989.3 x 2,310.24 um.

Own checks: the scan shift simulation, the four-state simulation, the
floorplan and routed checks (11 of 11) and each one's self-test pass. The
clock report is identical to ``runs/P20-clock-report.txt`` (compared
line by line): every ratio-path skew passes at ss and ff, and insertion
delay and skew fail at ss (6 of 22 lines). ``make signoff`` therefore
exits non-zero.

Hand-off views
--------------

``make handoff RUN=P21`` built every view from the final database (its
manifest: run P21, commit e7dea03, clean tree, database sha256
d3f4c7d417e5b518, extracted parasitics), none committed:

=================  =====================================  ===========
View               Contents                               Bytes
=================  =====================================  ===========
``brx.gds``        GDS                                    148,036,686
``brx.lef``        abstract                               56,890
``brx_ss.lib``     Liberty ss 1.60 V 100 C                115,559
``brx_tt.lib``     Liberty tt 1.80 V 25 C                 115,445
``brx_ff.lib``     Liberty ff 1.95 V -40 C                115,447
``brx.v``          netlist                                37,193,718
``brx_power.v``    netlist with supply pins               69,656,912
``brx_ss.spef``    SPEF, max RC                           98,491,988
``brx_tt.spef``    SPEF, nominal RC                       97,518,388
``brx_ff.spef``    SPEF, min RC                           96,676,955
``brx_func.sdc``   SDC, func                              69,851
``brx_shift.sdc``  SDC, shift                             66,624
=================  =====================================  ===========

* LEF: 159 pins on the edge, the met5 strap ends on the east and west
  edges (166 VPWR, 166 VGND), the 250 um keep-out clear below met5; the
  abstract check fails on the stock abstract, as it must.
* Liberty: each corner written in a session of its own; the arc check
  fails on the stock model (67 timed ports without an arc), as it must.
* ``adc_clk`` offset: 1.501 ns at ss, 0.890 ns at tt, 0.597 ns at ff, as in
  ``doc/integration.rst``.
