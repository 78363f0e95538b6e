Comacchio-BRX integration notes
===============================

``brx`` is the burst ranging receiver of the positioning chip, delivered as
one hard block in sky130hd with eight SRAM banks inside. It runs at 75 MHz
on clk_core from the chip PLL, makes its slower clocks itself, and
forwards the sample clock to the front-end converters as ``adc_clk``. Settings
arrive over the register ring on clk_ring, and the peak list leaves on a
valid/ready port. The ports and protocols are specified in *Comacchio-BRX
interface*. This page gives what the chip needs to place, connect and time
the block from its views alone.

The measured figures on this page come from run P38's final database,
and each is marked with its run. On that database the sign-off command
reads SIGNOFF PASS, and the project's GDS antenna check reads no net over
the technology LEF's antenna rules on its GDS. The block is not signed
off: the project's clock report misses three targets at the slow corner
(clk_core insertion 4.483 ns against 3.5 ns, clk_mem insertion 4.839 ns
against 4.0 ns, clk_mem skew 0.854 ns against 0.6 ns; *Clocks* below, and
the project's README).


Views
-----

``make handoff`` builds the views from the final database into
``build/brx/handoff/``. Its ``manifest.txt`` names the commit, whether the
tree had changes, the run and a checksum of every file. P38's views were
built with ``make handoff RUN=P38`` in the run's own clone at commit
7113e6f, with a clean tree.

=================  ===========================================================================
File               Contents
=================  ===========================================================================
``brx.gds``        the final layout, with the standard cells and the SRAM banks merged in
``brx.lef``        abstract: outline, signal and supply pins, obstructions
``brx_ss.lib``     timing model at ss, 1.60 V, 100 C, functional mode
``brx_tt.lib``     timing model at tt, 1.80 V, 25 C, functional mode
``brx_ff.lib``     timing model at ff, 1.95 V, -40 C, functional mode
``brx.v``          final netlist
``brx_power.v``    final netlist with the ``VPWR`` and ``VGND`` connections, for LVS
``brx_ss.spef``    parasitics with the maximum RC rules, for ss
``brx_tt.spef``    parasitics with the nominal RC rules, for tt
``brx_ff.spef``    parasitics with the minimum RC rules, for ff
``brx_func.sdc``   functional mode constraints, for the final netlist
``brx_shift.sdc``  scan shift constraints, for the final netlist
=================  ===========================================================================

The SPEF files come from the same extraction as the block's sign-off. The
two SDC files are written by the timer from the block's constraints on the
final database, so they need nothing else and name the final netlist's
instances. Their port budgets count from the mean clock arrival at the
block's registers, through a ``-reference_pin`` on the register nearest
that mean.


Outline and pins
----------------

The die is 2,989.3 x 2,310.24 um (run P38, the LEF's SIZE). Signal pins are
1.0 um long on the die edge, at the layer's minimum width, ten routing
tracks apart. Their exact positions are in the LEF.

=======  =====  ==========================================================================
Edge     Layer  Ports
=======  =====  ==========================================================================
south    met2   ``clk_core``, ``rst_core_n``, starting 10 um east of the PLL keep-out
west     met3   ``adc_clk``, ``adc_data[63:0]``, above the keep-out
north    met2   ``rpt_data[47:0]``, ``rpt_valid``, ``rpt_ready``, ``burst_start``
east     met3   ``clk_ring``, ``rst_ring_n``, ``ring_data_in[7:0]``, ``ring_frame_in``,
                ``ring_data_out[7:0]``, ``ring_frame_out``, ``clk_scan``, ``scan_mode``,
                ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
=======  =====  ==========================================================================

The block assumes that every input is driven by ``sky130_fd_sc_hd__buf_4``
and that every output drives 20 fF. Minimum delays not listed are 0 ns.

==========================================  ===  ========  =======================
Port                                        Dir  Clock     Budget at the pin
==========================================  ===  ========  =======================
``adc_data[63:0]``                          in   clk_smp   4.0 ns min, 24.0 ns max
``burst_start``, ``rpt_ready``              in   clk_core  5.3 ns max
``rpt_data[47:0]``, ``rpt_valid``           out  clk_core  6.0 ns max
``ring_data_in[7:0]``, ``ring_frame_in``    in   clk_ring  40 ns max
``ring_data_out[7:0]``, ``ring_frame_out``  out  clk_ring  40 ns max
``scan_in[7:0]``, ``scan_en``               in   clk_scan  8.0 ns max
``scan_out[7:0]``                           out  clk_scan  8.0 ns max
==========================================  ===  ========  =======================

``rpt_data[5:0]`` are tied low.


Clocks
------

clk_core (75 MHz, 13.333 ns) comes from the chip PLL and enters on the
south edge just east of the keep-out, so the chip's clock route from the
PLL is short. clk_ring (10 MHz) comes from the housekeeping controller and
has no phase relation to clk_core. clk_scan (25 MHz) is the tester's clock
and is used only in shift mode. In the functional mode ``clk_scan`` must be
held low, and in shift mode ``clk_core`` and ``clk_ring`` must be held low.

The block makes clk_mem (37.5 MHz, for the banks) by passing every other
clk_core pulse through clock gates, and divides clk_core by 4 for clk_smp
(sample capture). The three are timed as synchronous inside the block.
Neither clk_mem nor clk_smp crosses the boundary except as ``adc_clk``.

The chip clock tree must allow for the block's insertion delay, which is
the latency from the clock pin to the block's registers. The timing models
carry it as the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs.

===========  ===========================================  ===========================================  ==================================
Clock        Insertion at ss (earliest to latest)         Insertion at ff (earliest to latest)         Skew at ss / ff
===========  ===========================================  ===========================================  ==================================
clk_core     4.132 to 4.484 ns                            1.515 to 1.659 ns                            0.352 / 0.144 ns
clk_ring     4.382 to 4.482 ns                            1.671 to 1.709 ns                            0.100 / 0.038 ns
===========  ===========================================  ===========================================  ==================================

These figures come from ``make clock-report`` on run P38's final
database with the extracted parasitics. At tt, sign-off's mean arrival at
the port registers in the same run is 2.388 ns on clk_core and 2.553 ns on
clk_ring (4.295 and 4.438 ns at ss, 1.590 and 1.695 ns at ff). The block's target is 3.5 ns of
insertion on clk_core, which is missed at ss, so the chip clock tree must
allow for the figures above, not for the target. The skew within
clk_core, clk_smp and clk_ring is met; within clk_mem, which does not
cross the boundary, it is 0.854 ns at ss against 0.6 ns, a miss.

Forwarded converter clock
~~~~~~~~~~~~~~~~~~~~~~~~~

``adc_clk`` is clk_smp driven out on the west edge. It rises at every
fourth rising edge of clk_core (where the block's phase counter enters
phase 0) and stays high for two clk_core cycles. In a core reset it can
still start one pulse at the first rising clk_core edge, finishes every
pulse in full and then stays low until the fourth rising edge after the
release, so the converters never see a short pulse. The converters launch
``adc_data`` on its rising edge, and the block captures the word at the
next rising edge of clk_smp, one sample period later.

The block's budget counts from the mean clk_smp arrival at its capture
registers, not from the ``adc_clk`` pin. With ``o`` the time by which
``adc_clk`` at its pin follows that arrival, the path from the ``adc_clk``
pin out to the converter and back to the ``adc_data`` pins must take
between ``4.0 - o`` and ``24.0 - o`` ns. The offset ``o`` is 0.689 ns
at ss, 0.412 ns at tt and 0.278 ns at ff (run P38, printed by ``make
handoff`` for each corner, without derates).

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

The models are written from the routed block in the functional mode, each
corner in a session of its own with only that corner loaded. Every port
that the functional mode times has its arcs, related to ``clk_core``,
``clk_ring`` or, for the forwarded clock, ``clk_core`` as the block drives
it. The scan ports other than the chain ends, ``scan_mode``, ``scan_en``
and ``clk_scan`` are held constant in this mode and have no arcs.

A Liberty model has no pin for the block's inner clocks, so two sets of
arcs are related to ``clk_core`` instead of clk_smp:

* ``adc_clk`` has a ``rising_edge`` arc from ``clk_core``. Its rise is the
  delay from the clk_core edge that starts phase 0, and its fall the delay
  from the edge that starts phase 2.
* The setup and hold checks of ``adc_data`` are taken at the clk_core edge
  where clk_smp rises. The chip defines ``adc_clk`` at the block's pin as a
  clock generated from ``clk_core`` divided by 4 and times the converter
  path with a multicycle path of 4 for setup and 3 for hold from that clock
  to the ``adc_data`` pins, which puts the check on the clk_smp edge that
  the block uses. The same holds for a scan chain end whose last flop is on
  a divided clock.

The models hold the block's own delays, with no derate and no clock
uncertainty, so the chip's on-chip variation derate and uncertainty apply
to them as to any cell. The input arcs assume no driving cell, so the
chip's own driver sets the slew at each pin. For shift-mode timing and for
a flat analysis the chip uses the netlist with the SPEF and the SDC files.


Resets
------

Both resets are active low and may be asserted asynchronously. The block
releases each through a two-flop synchronizer in its own clock domain, so
the chip needs no synchronizer of its own. In shift mode ``scan_mode``
holds both resets inactive.

==============  ==================================  ================================================================
Reset           Minimum low time                    What it does alone
==============  ==================================  ================================================================
``rst_core_n``  8 clk_core cycles (107 ns)          Clears every register on clk_core, clk_mem and clk_smp and the
                                                    whole configuration on both sides. A burst in progress is
                                                    dropped without a report, ``rpt_valid`` falls at once and a
                                                    partly sent list is lost. ``adc_clk`` stops low. A strobe is
                                                    accepted from the third rising clk_core edge after release.
                                                    The ring keeps passing beats, drops writes (and flags them)
                                                    and reads back defaults (status its current value) until two
                                                    clk_ring edges after release.
``rst_ring_n``  2 clk_ring cycles (200 ns)          Clears the ring node and the whole configuration on both sides.
                                                    The ring outputs are 0 and incoming beats are ignored. The
                                                    node takes a frame whose first beat is sampled at the third
                                                    clk_ring edge after release or later. The core's copies of
                                                    the settings return to their defaults at the second or third
                                                    clk_core edge after the reset falls. A burst in progress
                                                    completes with a well-formed list that uses the default
                                                    settings from then on.
==============  ==================================  ================================================================

Either reset returns the whole configuration to its defaults, so the
housekeeping controller must write the settings again after either one.
The SRAM contents are not cleared.


Scan
----

Every flop is a scan flop, the divider flops included, on eight chains from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 and 4 hold 1,544 flops and the
others 1,543; chains 1, 5, 6 and 7 hold 14 lockup latches between them
(three, one, one and nine), from ``build/brx/scan/chains.txt`` of run P38.

To shift, the tester holds ``scan_mode`` at 1, which selects clk_scan in
every clock mux, opens the clock gates and holds both resets inactive, and
holds ``scan_en`` at 1 so that every flop takes its scan input. The mission
clocks stay low. clk_scan runs at 25 MHz (40 ns), and the tester drives
``scan_in`` and strobes ``scan_out`` 8 ns from the scan clock edge. Where a
chain passes from one clock branch to another it goes through a lockup
latch (``sky130_fd_sc_hd__dlxtn_1``), which is transparent while the
launching branch's clock is low, so a hop between branches gains half a
scan clock period of hold margin. In the functional mode
``scan_mode`` and ``scan_en`` must be held at 0.


Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``. Its grid is met1
rails, vertical met4 straps and horizontal met5 straps, with the met5 straps
over the banks joined to the banks' met4 supply stripes. The chip grid
connects at the met5 strap ends on the east and west edges, which the LEF
gives as ``VPWR`` and ``VGND`` pins. The met4 strap ends on the north and
south edges are pins too, but the block's drop figure assumes the feed at
the met5 ends only.

The block's own static drop, fed at its met5 strap ends, is
0.28% (4.99 mV) on VPWR and 0.27% (4.95 mV) on VGND (run P38) with
each SRAM taken at 5 mW at 37.5 MHz and the logic at the power of the
workload run. The chip grid's drop from the supply to those strap ends adds
to it, and the sum must stay within 3% per rail (48 mV at 1.60 V), so the
chip's share is 3% less the block's figure.

The block takes 104.9 mW (run P38: banks 56.7 mW, clock-tree cells
19.1 mW, leakage 0.14 mW) on the testbench's sustained workload, which keeps one burst
every 150 us.


PLL keep-out
------------

The 250 um square at the block's south-west corner is kept for the chip
PLL. Below met5 it holds no cells, pins, routing or grid, and the LEF
leaves li1, met1 to met4 and the wells free there. The block's met5 straps
cross the square, so the LEF obstructs met5 over the whole outline, the
keep-out included. ``clk_core`` and ``rst_core_n`` are the nearest pins,
on the south edge just east of it.


Estimates
---------

The SRAM has only a typical view (tt, 1.8 V, 25 C), which the block's
analysis loads at every corner with 10% more derate on the banks. The
figures that rest on it are estimates: the banks' share of power, the
static drop that follows from it (the SRAMs are taken at 5 mW each rather
than from a model of their own), and the block's internal slack on the
paths into and out of the banks. No port arc passes through a bank, since
every port is registered, so the port arcs of the timing models do not rest
on the SRAM view.
