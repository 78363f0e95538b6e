P37: antennas judged as the GDS holds them
==========================================

The layout of run P36 passed sign-off's antenna check, but its GDS breaks
the technology LEF's antenna rules. This record gives the cause, the
project's own measurement on the GDS, the flow's changes, and how far run
P37, the flow with those changes, has come.

P36r and P37
------------

P36r is ``make gds`` (eight threads) in a clean clone at commit 6994831,
whose stages are those of P36, from an empty build folder. Its placement
timing and every figure up to global route repeat P36's, and it was
stopped in its antenna stage once its detailed route had been measured.

P37 is ``make gds`` (eight threads) in a clean clone from an empty build
folder, with the run-time cell LEF of commit 27cf7aa. Synthesis through
the tree stage ran at 27cf7aa; global route ran four times, at 27cf7aa,
c40eff3, 080dd12 and 08427b7 (see *Global route* below); every stage
before it was up to date by its stamp at each restart. Its placement
timing report is that of P36r, line for line: the LEF copies differ only
in antenna values, which nothing before global route reads.
The antenna stage ran at 08427b7 too. The routed repair and the GDS ran
with ``flow/eco.sh``, ``flow/eco.tcl``, ``flow/config.mk`` and the
``Makefile`` of later commits (see *Routed repair*), checked out into the
clone; the clone's other flow files are those of 08427b7, whose global
route and common routing scripts differ from the head's in comments only,
so every earlier stage stayed up to date by its stamp.

What the GDS shows
------------------

``make antenna-gds`` (``scripts/antenna_gds.drc``) joins the layers of a
GDS one at a time from poly upwards, in the order of processing, and
judges every net piece that holds a gate: at each metal, its side area
(perimeter times the LEF's THICKNESS) over the gate area, against
ANTENNADIFFSIDEAREARATIO; at each cut, its area over the gate area,
against ANTENNADIFFAREARATIO; both limits in the diffusion joined to that
piece so far. It reads every cell's and macro's own drawing, so the
SRAMs' inner metal and gates count, and a driver or a diode counts only
from the metal that joins it.

On P36r's detailed route, streamed to GDS as the GDS stage does, it read
148 nets over their limit (150 pieces: 28 on met1, 19 on met2, 56 on met3,
43 on met4, 4 on met5), in 33 minutes. The worst by their excess:

======================================================  ============  ======  ======  =========
Gate (net)                                              layer         ratio   limit   diffusion
======================================================  ============  ======  ======  =========
``u_cube.g_bank[2].u_bank.wr_data_q[10]_reg/SCD``       met3          2,207   400     0
``_62430_/A1`` (``net4511``)                            met3          2,022   400     0
``_53048_/A1`` (``net6411``)                            met3          10,806  2,948   0.869
``_53638_/A0`` (``net6128``)                            met3          12,898  4,895   5.738
``u_cube.g_bank[0].u_bank.rd_addr_q[0]_reg/SCD``        met3          13,106  5,938   8.346
``_50791_/A1`` (``net4789``)                            met4          10,246  4,513   4.782
======================================================  ============  ======  ======  =========

Gate areas and diffusion in um2. The antenna stage after the detailed
route puts diodes on the nets that check_antennas flags (90 nets in P36),
so P36's final GDS has fewer nets over than this database.

The cause
---------

The kit's cell LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` an
ANTENNAGATEAREA of 0.4347 um2, equal to its ANTENNADIFFAREA. The kit's
cell GDS has no poly over diffusion in that cell (0 um2 of gate, 0.4347
um2 of diffusion; ``sky130_fd_sc_hd__inv_1`` reads 0.2475 um2 of gate,
as its LEF states). check_antennas adds the gate area of every pin of a
net piece to the piece's gates, so each diode lowered the ratio that it
was put there to mend. A gate of 0.126 um2 with two diodes at the end of
a long met3 piece (``_53048_/A1``) was judged on 0.996 um2 of gate, an
eighth of its ratio, and passed; on the GDS, the two diodes raise the met3 limit from 2,609 to
2,948 and leave the ratio at 10,806.

On P36r's detailed route, check_antennas read:

- 90 nets over the rule with the kit's LEFs (the flow's own count);
- 180 nets with the run-time copies of ``flow/kit_lef.py`` (the diode
  without a gate area), read from the route's DEF. They hold every one of
  the 135 nets that the GDS check named. Of the 45 others, 31 have an
  SRAM input pin over the rule, judged on the copy's stand-in gate of
  0.06 um2, where the GDS check sees the SRAM's own gates.

A diode raises a metal's limit by about 174 (0.4347 um2 at 400 per um2)
and leaves the ratio as it is, so the gate of 0.126 um2 above would need
about 47 diodes. A jumper, a hop to the metal two levels up beside the
gate, breaks the piece instead.

The flow's change
-----------------

- ``flow/kit_lef.py`` writes the run-time copies of both LEFs: every input
  pin without a gate area gets 0.06 um2 (the SRAM's 59 input pins; no
  cell pin lacks one), and the antenna cell's pin loses its gate area and
  keeps its diffusion. ``CELL_LEF`` is the copy, and sign-off reads the
  copies too (``[platform]`` and ``[[macro]]`` in ``signoff/brx.toml``).
- The global route's antenna repair inserts jumpers before diodes (it was
  diodes only). repair_antennas places its diodes on legal sites and
  routes its nets again, so the session legalizes and routes again only
  when check_placement finds a fault.
- After a jumpered net is routed again incrementally, one edge's usage
  wraps below zero and the congestion table reads 65,534 on met5. The
  overflow check reads a table whose total is exactly that one edge on one
  layer as the wrap; any other overflow counts as before.
- ``make signoff`` runs ``make antenna-gds`` on the final GDS and its
  self-test.

Global route
------------

=====================================  ================  ================
At global route (ss)                   P36r              P37
=====================================  ================  ================
nets over the rule before the repair   not counted       788
jumpers                                none              2,828
diodes                                 12,439            10,195
nets over the rule after the repair    not counted       24
setup after the diodes                 -0.070 ns         -0.127 ns
slew and capacitance after the diodes  235 and 10        367 and 10
setup, slew and cap. at the end        0.000 ns, 0, 0    0.000 ns, 0, 0
placement setup (ss)                   +0.222 ns         +0.222 ns
nets over the rule at the end          not counted       28
hold at ff, func and shift             +0.100, +0.118    +0.100, +0.118 ns
=====================================  ================  ================

P36r's counts are by the kit's model, P37's by the run-time copies. The
database holds 1,286 jumper guides and no guide marked congested.

Global route ran four times in P37:

1. At 27cf7aa the incremental route after the diodes read the wrapped
   met5 edge (65,534), the flow routed again in full, which dropped every
   jumper, and the repair after it stopped with EST-0104.
2. At c40eff3 (legalize only on a fault, the wrap read as such) the session
   went through; its last pass of jumpers alone (28 nets over, then 22)
   left the router without the state that the final parasitics estimate
   needs (EST-0005).
3. At 080dd12 the pass ran after the timing report, and the detailed route
   stopped on reading its guides (DRT-0352): the 17 nets that the pass had
   routed again carried 968 guides marked congested.
4. At 08427b7 the pass is dropped; the session ends with 28 nets over the
   rule at the global route's estimate.

Detailed route
--------------

P37's detailed route reached 0 violations (47,480 after the first
iteration and 23,930 after the second; P36r: 45,584 and 22,152 in P36).
On its database:

==========================================  =============================  =============================
Over the rule after the detailed route      P36r                           P37
==========================================  =============================  =============================
check_antennas, kit's LEFs                  90 nets                        --
check_antennas, run-time copies             180 nets (31 at an SRAM pin)   174 nets (31 at an SRAM pin)
GDS antenna check                           148 nets (150 pieces)          143 nets (145 pieces)
GDS check pieces on met1, 2, 3, 4, 5        28, 19, 56, 43, 4              22, 27, 91, 5, 0
GDS check pieces with no diffusion joined   71                             86
==========================================  =============================  =============================

Only 21 of the nets that the GDS check names are in both runs. The
jumpers of the global route did not carry through: P37's global route
read 28 nets over at its estimate, and its detailed route 174, of which 91
had jumper guides (1,070 nets had them). What the
run-time model changes is what the antenna stage sees: 174 nets where
P36's flow saw 90, including every net that the GDS check names. A net
whose gate has no diffusion joined is held to 400, and one diode joined at
a low metal raises its limit to about 2,774; a long piece over that needs
more diodes than the stage's three rounds of ten give, or a jumper. P37's
worst are two mux inputs (``_53929_``, ``_53940_``) at 12,098 and 11,876
on met3 with no diffusion joined.

Antenna stage
-------------

The antenna stage's rounds of diodes (ten at most for each gate and
round, to a margin of 10%) read, by check_antennas with the run-time
copies:

=======  ==========  ======
Round    nets over   diodes
=======  ==========  ======
1        174         933
2        50          440
3        30          277
end      21          --
=======  ==========  ======

Of the 21 nets left, 15 end at an SRAM data input (``din0``) of bank 0
or bank 4, at 1.02 to 2.56 times their limit on met4, judged on the 0.06
um2 stand-in gate. On the detailed route, ``net5095`` (bank 0,
``din0[15]``) ran 826 um of met4 from a ``buf_4`` in the corridor. The
others are three mux inputs and two repeater inputs on met3, a scan input
on met5 and the enable net of two clock gates on met1.
A diode raises a piece's limit by about 174 and leaves its ratio alone,
so these gain little from more rounds.

The stage was first run in the last session and stopped in its third
round, where its first round had stopped twice on a pin without access
point (DRT-1231). It was run again from the detailed route's database
with the two pins that those stops named already in the file that the
retry fills, which is what the flow's third attempt starts from, and took
5,495 s.

Antenna buffers
---------------

The routed repair (``flow/eco.sh``) now starts and ends with an antenna
session. It puts a buffer beside each gate that check_antennas flags:
the long piece then ends at the buffer's input, whose larger gate lowers
the ratio, and the buffer drives the gate over a short wire. The buffer
(``buf_4`` to ``buf_16``, 0.25 to 1.49 um2 of gate) is sized so that the
reported ratio, scaled by the gates, falls 30% under the lower of the
piece's limit and 2,774, the limit of a piece with one diode joined,
because the reroute can leave the buffer's input without the diffusion
that the piece had. Violating pins within 40 um share a buffer. Clock
nets, and pins with less than 0.3 ns of setup slack at ss, are left to
the diode rounds that follow. What the later repairs change is judged
by the antenna session at the end of the repair.

Two trials, in a scratch folder at six threads, each with the two pins
above in the retry's file:

================================  ==================  ==================
Antenna session on                P37's detailed      P37's antenna
                                  route               stage output
================================  ==================  ==================
nets over on entry                174                 21
buffers                           179                 25
nets over after the reroute       41                  0
after one round of diodes         10                  --
setup at ss after (estimate)      --                  0.000 ns
================================  ==================  ==================

The first trial sized each buffer on the piece's present limit; 20 of
its 41 nets were then at a buffer's input held to 400, and 11 were clock
nets, which get no buffer. It was stopped in its second round of diodes.
The second is the sizing of the flow.

Routed repair
-------------

The routed repair was started three times on the antenna stage's output:

1. With the repair of 08427b7, whose first session (clock_slew) rerouted
   the 21 nets into 22 and ran three rounds of diodes, each about 15
   minutes, that could not mend the SRAM inputs (22, then 17 nets). It
   was stopped there, and the antenna session was made to run first as
   well (27ae52e).
2. At 27ae52e the first antenna session placed the same 25 buffers as
   the second trial and left 0 nets over, in 1,500 s. Streamed to GDS as
   the GDS stage does, its database read 0 nets over by the GDS antenna
   check as well (2,884 s at four threads). The clock_slew
   session's reroute then added one net over the rules, and its first
   round of diodes made it two. It was stopped, and a session that an
   antenna session follows now leaves what its reroute adds to that
   session (0033df9).
3. At 0033df9, from the antenna stage's output again. The first antenna
   session wrote a database identical to that of the second start
   (sha256 4476c1a6...), in 1,489 s. clock_slew (1,191 s) and the two
   clock sessions (1,171 s and 203 s) followed, each leaving what its
   reroute added (2 nets over at the end) to the last antenna session.
   The tidy session then stopped: repair_design would not insert a
   buffer ahead of ``antenna_buffer8430/A`` because the antenna session
   had marked that buffer dont_touch (ODB-1211, then RSZ-3006 on net
   ``_20138_``). The buffers are no longer marked (commit 61527c9), and
   P37's repair was started a fourth time at that commit, and was stopped
   in its clock_slew session at the end of a session. Its build folder was
   not kept; run P38 is the same flow from an empty build folder to a final
   database (``runs/P38-antenna-flow-signoff.rst``).

Stage times
-----------

=====================  ========  =========
Stage                  P37 (s)   P36r (s)
=====================  ========  =========
synthesis              127       108
floorplan              35        33
placement              1,798     1,801
tree                   643       683
global route           1,391     1,181
detailed route         3,153     3,666
antenna stage          5,495     stopped
=====================  ========  =========

P36r ran on six cores beside P37, which had nine (eight from the antenna
stage on).
