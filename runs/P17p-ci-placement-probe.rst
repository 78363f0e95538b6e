P17p: where CI's placement spends its time
===========================================

CI's run at commit 98ade2d took 49 minutes, 2,436 s of them in placement,
although CI placed without timing to save time. We placed P15's floorplan
(its stamp equals the one CI built) twice with ``flow/place.tcl`` on six
threads: once as CI did (``PLACE_TIMING_DRIVEN=0``) and once with the
flow's setting. A copy of the script, not committed, wrote the time before
each command to a file. Both ran beside P15's routed repair on the same
machine.

============================  ================  ==================
Step                          Without timing    Timing-driven
============================  ================  ==================
Global placement              26 s              843 s
Electrical repair after it    2,196 s           19 s
Everything else               about 40 s        about 40 s
Whole stage                   about 38 min      about 15 min
============================  ================  ==================

The timing-driven placement runs a real ``repair_design`` inside global
placement at 30% overflow, before the scan pins are connected, and keeps its
buffers (1,382 slew and 501 capacitance violations, 2,186 buffers). The
repair after the scan enable net is joined then has little left (48 slew and
95 capacitance violations, 581 buffers, mostly the scan enable tree). Without
timing, that last repair meets all of it (1,496 slew and 618 capacitance
violations, 2,785 buffers) on a database whose 12,000-pin scan enable net
is connected, and stack samples showed it in the incremental parasitics and
delay updates of each net it repairs.

The timing-driven database is identical to P15's (``3_place.def`` has the
same checksum), so six threads and eight give one result here. Its placement
timing at ideal clocks, -4.845 ns and -47.9 ns of TNS, is the known figure of
P15 and P16p.

Fix: ``make ci`` now places with the flow's own settings. It gets the faster
stage, and CI now checks the very placement that the flow builds. The
comment in ``flow/place.tcl`` that says CI places without timing is out of
date. It is left as it is for now, since that file is an input of every
placement stamp and run P15 is being signed off with it.
