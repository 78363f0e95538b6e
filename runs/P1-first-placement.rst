P1: first placement of the full netlist
=======================================

The netlist was synthesized at ``LANES`` = 10 after the Doppler adder fix
(commit e6c86f2, 58,760 cells with the flow's tie and port cells, 0.735 mm2
of cells), and taken through floorplan, power grid, scan replacement and
timing-driven global and detailed placement on eight threads. Synthesis
took 93 s, the floorplan 45 s and placement 1,951 s.

What failed
-----------

The timing step stopped the stage::

   unconstrained endpoints 24744
   FLOW-FAIL: unconstrained endpoints or unclocked registers

``scan_replace`` leaves the scan data and scan enable pins of the 12,372
new scan flops unconnected, so each flop gave two endpoints with no path.
The chains are stitched only after the clock tree, so until then each scan
flop now takes the ``scan_en`` port on SCE and its own Q on SCD: a flop
holds its value during shift, and every pin is timed. The hookup was tried
on the placed database before it went into ``flow/place.tcl``.

That exposed the next problem. Both modes hold ``scan_en`` by case
analysis, so ``repair_design`` treated its net as constant and left 12,372
loads on one unbuffered port (339 ns of slew on every SCE pin). The place
stage now lifts the case analysis around ``repair_design``. Placement also
spends most of its time in the timing-driven step's repair of very large
nets, the reset trees among them, which is why it takes half an hour.

Figures
-------

Timing from ``flow/timing.tcl`` on the placed database with the scan
hookup, placement-estimated parasitics, ideal clocks, one corner per
session:

.. table::

   ==========  ==========================  ==========================
   Clock       Setup WNS / TNS, ss 100 C   Hold WNS, ff -40 C
   ==========  ==========================  ==========================
   clk_core    +0.127 / 0 ns               +0.125 ns
   clk_mem     +4.179 / 0 ns               +0.194 ns
   clk_smp     +7.851 / 0 ns               +0.261 ns
   clk_ring    +7.257 / 0 ns               +0.141 ns
   clk_scan    +9.032 / 0 ns (shift)       +0.061 ns (shift)
   ==========  ==========================  ==========================

No endpoint is unconstrained in either mode, and ``check_setup`` gives no
warning. Utilization less the keep-out is 44.9% at the floorplan and 47.6%
after placement. The floorplan check passes all seven items and reports
the chains as not yet stitched. Its self-test, which turns bank 0 upright
in a copy, fails as it must::

   FAIL macros: bank 0 orientation R90; bank 0 long side vertical; ... banks 0 and 1 overlap

Not checked here: slew and capacitance (the scan enable tree was missing),
global route overflow, and anything after the clock tree.
