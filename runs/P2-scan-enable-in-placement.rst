P2: scan pins hooked before global placement (stopped)
======================================================

After P1 the scan pins were hooked right after scan replacement, ahead of
global placement, so that every stage saw them (commit 1430643). Synthesis
and the floorplan ran as before (55,611 cells, 103 s and 35 s), but global
placement printed nothing after its first Nesterov header for 49 minutes
while openroad ran on little more than one core::

   [INFO GPL-0007] ---- Execute Nesterov Global Placement.
   [INFO GPL-0031] HPWL: Half-Perimeter Wirelength
   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty | Group

A stack sample showed the resizer's rebuffering at work
(``rsz::Rebuffer::insertBufferOptions``), which the timing-driven step of the
placer runs. The only new net of that size was the scan enable with its
12,372 loads. The run was stopped.

The hookup now follows global placement, as the placer never needed those
pins. We tried the rest of the sequence on P1's placed database first: the
hookup, then ``repair_design`` with the case analysis on ``scan_en`` lifted,
took 52 s and inserted 372 buffers into 7 nets, the scan enable tree among
them. Run P3 takes the flow with that order from a clean checkout.

Not checked: whether the placer's time would have ended on its own.
