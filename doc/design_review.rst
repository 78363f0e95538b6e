Comacchio-BRX design review
===========================

The plan was reviewed before design work by working concrete cases through
it: ordinary bursts, limits and mode changes, and the area, timing, clock
and power budgets. Each finding below comes with the case that fails, and
the plan was changed as stated. No requirement was eased. Findings R1 to
R10 come from that review, S1 and S2 from a second reading of the plan, and
C1 to C3 from the review of the revised clock structure that followed run
P10, which missed the insertion and skew targets, and Q1 to Q5 from the
review of the designed top of the tree that followed run P20. V1 to V8
come from a second reading of the plan's clock sections alone, after run
P25, and W1 to W10 from a reading of the revised clocking section (balance
on routed parasitics) against the requirements alone, after run P28 and
before the first routed run of that revision (P30). X1 to X8 come from a
reading of that section's second revision (clock slew split ahead of the
routed balance, routed tolerances, clk_smp's partner window) against the
requirements alone, while run P33 was in its routed repair; the figures
that cover them are run P33's.

Tests are named by the testbench plusargs that run them. All twelve
testbench runs pass on the RTL, and the RTL assertions (phase counter in
step with the gate enable and the clk_smp divider, whole clk_mem pulses in
phase, bank port addresses) are active in every run. The
floorplan check and the flow's supply check run on every placement. The
ratio-path skew report (R10) runs on the database after the clock tree and
on the routed one; on run P20's final database it passes at both corners. The reference model
also checks its own cases: the tied cells of the ties case are equal in the
model's cube, the two-pass search agrees with the direct 3x3x3 rule on
every burst, a seed written as 0 gives the same list as ``16'hACE1``, and
writes during a burst reach only the next one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Two beams of equal magnitude at one delay and bin were both
       reported, so one target took two slots. A silent burst with
       threshold 0 made all 4,096 cells candidates and the list left near
       7,400 cycles, with eight zero peaks.
     - high
     - Cells are ordered by bin, delay and beam. A candidate is strictly
       above threshold, strictly greater than lower-order neighbours and at
       least higher-order ones. Pass 1 clears cells that fail the in-bin
       part. At most 512 candidates per burst, inside the latency budget.
     - ``+test=peaks`` (ties, plateau, silent, dense), ``+test=dense`` for
       the latency figure
   * - R2
     - Two ring writes during a burst toggled the crossing twice, so at
       idle neither was taken while ring reads showed both. Copying the
       whole held register file at idle could also tear a value being
       written.
     - high
     - Every write reaches a clk_core staging copy within three cycles. The
       working copy loads from it in the hand-over cycle and while idle, and
       never in the cycle that accepts a strobe.
     - ``+test=ringburst``, ``+test=backpressure``
   * - R3
     - After an even number of writes a core reset alone returned the core
       to default thresholds while ring reads still gave the written ones
       (and the mirror case for a ring reset). The outcome hung on the
       parity of the write count.
     - high
     - Either reset returns the configuration to its defaults in both
       domains, a ring reset on the core side at a clk_core edge. The node
       drops writes while the configuration is in reset and flags them.
     - ``+test=reset_core``, ``+test=reset_ring``
   * - R4
     - Banks turned 90 degrees had their met4 stripes parallel to the met5
       straps, leaving the macros with few or no supply vias.
     - high
     - Banks keep the long side horizontal (N, S, FN, FS) in two columns of
       four around a central corridor, with 100 um channels.
     - floorplan check script (orientation), the flow's supply check
   * - R5
     - The root-clocked divider flops doubled as the logic's phase count.
       Their loads sat about 3 ns later on the balanced tree, so every
       phase path carried about 3 ns of skew.
     - high
     - The dividers drive only the clock muxes. The logic has its own phase
       counter on the balanced tree.
     - RTL assertion that ``phase`` stays in step with the dividers
   * - R6
     - A core reset 5 ns after a clk_smp edge stopped the dividers at once,
       giving the converters a 5 ns adc_clk pulse and the SRAMs a possible
       runt clk_mem pulse mid-write.
     - medium
     - The dividers clear only when their count wraps from phase 3 to 0, so
       every divided clock stops low after a full pulse.
     - ``+test=divider``
   * - R7
     - The plan had the Doppler read and write of one bank on the wrong
       rows. With about 100 cycles of pipeline, row ``d`` is written while
       row ``d+1`` is read.
     - low
     - Restated. Addresses are at least 32 apart and the ports have
       separate address paths.
     - RTL assertion on the bank port addresses
   * - R8
     - A seed of 0 held the LFSR at zero, so every chip had one sign and a
       one-LSB offset gave a false plateau at every delay.
     - low
     - The seed resets to ``16'hACE1``, and a written 0 is stored as
       ``16'hACE1`` and flagged.
     - ``+test=seed0``
   * - R9
     - With the long side vertical, the end banks had a 32-bit bus facing
       the die edge in a 25 um strip, and a row needed 1,966 um of a
       1,900 um span.
     - medium
     - Superseded by the columns of R4, which give every bank a 100 um
       channel on both long sides.
     - floorplan check script (channels, halos), the flow's supply check,
       global route overflow. Run P6's global route did not converge
       (15,239 after two iterations, almost all over the banks, from cells
       placed in the channels). With the channels kept free of cells and the
       corridor, run P8a's global route reached no overflow, and run P10
       routed in detail without a violation, with DRC and LVS clean at
       sign-off. Closed (P10).
   * - R10
     - The 0.6 ns crossing skew budget ignored the 5% derate, which alone
       accounts for 0.35 ns on two 3.5 ns trees.
     - medium
     - Skew is the difference of propagated arrivals at each corner in one
       analysis, since the derate is in every setup and hold check. Trees
       aim at 0.3 ns at crossings, and the report also gives the derated
       figure.
     - ratio-path skew report at both corners (``make clock-report``).
       After the tree of run P6 it failed at the slow corner (clk_mem to
       clk_core up to +1.16 ns). On run P10's final database it still fails
       there: clk_core to clk_mem -0.829 to 0.547 ns and clk_mem to
       clk_core -0.522 to 0.667 ns, with every crossing at the fast corner
       within 0.365 ns. On run P12e's final database (parasitics extracted
       with sign-off's rules) every crossing passes at both corners: at ss
       clk_core to clk_mem -0.582 to 0.211 ns, clk_mem to clk_core -0.441
       to 0.451 ns and the clk_smp crossings within 0.356 ns, at ff every
       crossing within 0.297 ns. At ss the 0.3 ns aim is missed on 465
       pairs, and the derated figure reaches -1.233 to 1.104 ns. Met on
       P12e's database as the resolution measures it. On run P15s (P15's
       database before its last setup repair) clk_mem to clk_core reaches
       -0.603 ns at ss, 3 ps over. On run P20's final database (the
       routed repair's second pass, SIGNOFF OPEN) every crossing passes at
       both corners: at ss clk_core to clk_mem -0.511 to 0.299 ns, clk_mem
       to clk_core -0.569 to 0.367 ns, clk_core to clk_smp -0.098 to
       -0.085 ns and clk_smp to clk_core 0.039 to 0.384 ns; at ff every
       crossing within 0.277 ns (``runs/P20-clock-report.txt``). The
       0.3 ns aim is missed on 322 pairs at ss. Met.
   * - S1
     - A core reset alone could replay the last ring write. The clk_ring
       toggle and held data survived it while the core's synchronizer and
       last-seen value were cleared, so after an odd number of writes the
       core saw a toggle change on release and copied the stale write.
     - high
     - The whole configuration crossing, on both sides, is reset by either
       reset.
     - ``+test=reset_core``, ``+test=reset_ring``
   * - S2
     - No rule said which converter word is sample 0 for a strobe in each
       of the four clk_core phases. Each sample of difference moves the
       reported delay by one lane (53.3 ns, about 16 m).
     - high
     - The sample-0 rule fixes it for every phase (*Comacchio-BRX
       interface*, section *Burst start*).
     - ``+test=phases``
   * - C1
     - The first clock budget took typical-corner figures. At the slow
       corner the kit's Liberty gives 0.36 to 0.51 ns for a mux2, 0.76 to
       0.84 ns for a flop's clock-to-output and 0.41 to 0.59 ns for a
       clkbuf_16 stage, and the farthest sinks are about 4.5 mm from the
       pin, so a flop-divided clk_mem cannot meet 4.0 ns. Run P10 measured
       6.88 ns on clk_core and clk_mem, 6.83 ns on clk_smp.
     - high
     - clk_mem from a clock gate at each bank and one at the beamspace on
       the clk_core tree (commit d9babae), every clock gate cloned by
       register group, and the top of the tree designed and built by the
       flow's script from the slew-limited stage loads (rows Q1 to Q5).
     - clock report at ss and ff on the tree database. Branch
       ``clocks-gated`` (run P13): clk_core 7.836 ns and clk_mem 7.818 ns
       at ss, later than main's tree. Gate clones on main's structure (run
       P14): 7.059 ns, against 7.086 ns without. On the final database
       of run P12e (extracted): clk_core 6.730 ns, clk_mem 6.864 ns at ss,
       every fast-corner figure met. Run P20's final database: clk_core
       6.732 ns, clk_mem 6.757 ns and clk_smp 6.343 ns at ss, every
       fast-corner figure met. Run P25, with clk_mem gated in the RTL and
       the designed top of the tree (rows Q1 to Q5), on the tree stage's
       database: clk_core 4.185 ns, clk_mem 4.161 ns, clk_smp 3.904 ns at
       ss, with every skew met. Run P27, this flow's first final database
       (extracted): clk_core 4.681 ns, clk_mem 4.902 ns and clk_smp 4.075
       ns at ss, skew 0.723 ns on clk_core and 0.983 ns on clk_mem, every
       fast-corner figure met. Run P28, release 1.1 (extracted): clk_core
       4.772 ns, clk_mem 4.866 ns and clk_smp 4.142 ns at ss, skew 0.810 ns
       on clk_core and 0.936 ns on clk_mem, every ratio-path skew and every
       fast-corner figure met. Run P36, the head's flow with the balance on
       routed parasitics (extracted): clk_core 4.573 ns, clk_mem 4.512 ns and
       clk_smp 4.090 ns at ss, skew 0.362 ns on clk_core and 0.389 ns on
       clk_mem, every ratio-path skew and every fast-corner figure met.
       Run P38, the head's flow with the antenna repair (extracted):
       clk_core 4.483 ns, clk_mem 4.839 ns and clk_smp 3.903 ns at ss, skew
       0.352 ns on clk_core and 0.854 ns on clk_mem (a series clock slew
       buffer on one clk_mem leaf after the last antenna session's diode),
       every ratio-path skew and every fast-corner figure met.
       Open: insertion misses at ss, and the clk_mem skew miss at ss.
   * - C2
     - A reset that fell inside the divider flops' setup window could leave
       one metastable and send a runt edge to the SRAM clocks or, through
       ``adc_clk``, to the converters.
     - medium
     - With gated clk_mem, the gate enable is cleared through its data input
       and changes only while the gate latches are closed; the clk_smp
       divider's clear is retimed on its own clock node and acts only at the
       wrap from phase 3 to 0.
     - ``+test=divider`` asserts ``rst_core_n`` at eight points of each
       clk_core phase (0.1 and 0.3 ns after the rising edge that enters it, at
       2.0, 4.5 and 9.0 ns, 50 ps after the falling edge, and 0.3 and 0.1 ns
       before the next rising edge) and at 16 random points, each at least
       50 ps from an edge. Each reset is held for the minimum eight cycles,
       and the bench checks that ``adc_clk`` finishes a pulse that has
       started (it may still rise at E1), is low from E3 and rises again at
       R4. Every ``adc_clk`` pulse of the run is held to two clk_core cycles
       high and at least two low. ``reset_in_traffic`` asserts a core reset
       in each clk_core phase once with bank writes in flight and once during
       the Doppler or search phase, and checks the next burst's list word for
       word. The RTL assertions hold every clk_mem gate output to whole
       pulses (rising only while clk_core is high, falling only while it is
       low) that start only where ``phase`` enters 0 or 2, in all twelve runs;
       a bank clock ANDed with the reset and an inverted beamspace enable
       each failed them, and an enable left uncleared in reset failed the
       list checks with the assertions removed. An RTL simulation has no
       metastability, and the crossings check does not judge reset-domain
       crossings, so what a metastable flop would send is argued from the
       structure above, not tested. Runs P27 and P28 checked the gated
       structure: gate simulation of the final netlist passes every run,
       and P28 meets setup and hold on every clk_mem path at ss, tt and ff.
       Met in the RTL and the netlist; the metastable case stays argued.
   * - C3
     - In the shift mode clk_scan enters the divided clocks' muxes directly,
       so the divided branches lose the delay that they are matched on in
       the functional mode. In run P12a they arrived 6.2 ns (clk_mem) and
       4.9 ns (clk_smp) ahead of the clk_core registers at ss, and the shift
       hold repair put delay cells on functional paths.
     - medium
     - The shift-mode hold session first delays each divided branch at its
       mux's scan input to the clk_core registers' mean (commit 80d1c3a).
       Lockup latches at both ends of the chain segment through the divider
       flops (branch ``clocks-gated``).
     - shift hold at ss, tt and ff in sign-off, and the scan shift
       simulation on the final netlist. On P12a's tree the worst shift hold
       before repair went from -5.762 to -1.395 ns. Run P12e's sign-off:
       shift hold -3.170 ns at ss, because its routed repair buffered
       ``clk_scan`` on the clk_core branch alone (mended in commit e79e999,
       after which P15's shift session read -0.132 ns before repair); the
       scan shift simulation of its final netlist passes. Run P15: -0.034
       and -0.047 ns at tt and ff, because its shift repair judged the
       three corners in one session, which read ff hold too optimistic
       (run P19). Run P20, with shift hold repaired one corner a session:
       +0.268, +0.138 and +0.099 ns at ss, tt and ff, and the scan shift
       simulation of its final netlist passes. Run P27: port skew 1.603 ns,
       clk_scan's chains to the muxes routed on met1 and met2 as signal
       nets; run P28, with those chains routed as clock nets: port skew
       0.930 ns, shift hold +0.382, +0.097 and +0.025 ns. Met.
   * - Q1
     - One clkbuf_16 at the root driving an H-tree to four quarter centres
       carries about 0.58 pF, and one tap driving eight matched arms about
       0.54 pF: both break the 150 ps clock slew at tt, and the chain from
       the mux to a leaf grows from 2.76 to 4.08 ns at ss.
     - high
     - The root and each tap are groups of cells side by side, one cell for
       each arm. A tap group is limited to 12 cells (0.09 pF of inputs), and
       the root group uses clkbuf_8 cells so that up to 24 fit on the
       trunk's last net. An arm too long for one stage is moved to a tap of
       its own rather than given a repeater, so no branch passes an extra
       stage.
     - Stage breakdown in the clock report on the tree-stage and
       global-route databases (run P25) and on the final database at ss
       and ff; sign-off's clock slew at tt (not run yet on this structure).
       Open.
   * - Q2
     - A 1.2 mm span of rule wire with the next clkbuf_16 is 0.19 pF (0.205
       ns of slew at tt); the slew-limited span is about 0.84 mm for a
       clkbuf_16 and 0.48 mm for a mux2_8. The farthest registers lie 4.1
       to 4.6 mm from the pin, beyond what the mux and six stages reach, so
       every register lands at 3.6 to 3.8 ns.
     - high
     - Every trunk and arm segment is spaced from the extracted rule wire
       (met5 across at 0.118 fF/um, met4 up at 0.177 fF/um at tt) and the
       next stage's input; each driver below the trunk is sized to its
       load. The root group stands where the trunk's and the arms'
       repeaters add up to the fewest stages. The corridor's north-east
       corner beyond 3.6 mm of the pin has no rows, and the floorplan check
       fails on a clk_core register there (and lists those in the bank
       channels beyond the reach: 56 in run P25).
     - Clock report insertion at ss (run P25: 4.185 ns for clk_core at the
       tree stage, against 7.086 ns for run P20's tree) and the floorplan
       check with its self-test. Open: insertion misses 3.5 ns.
   * - Q3
     - A gate clone loaded to 0.095 pF has 0.28 ns of slew at tt, and one
       for 400 registers (0.18 pF) 0.52 ns. The 32 branch places of four
       taps of eight cannot hold the 42 to 58 clones that the limit needs.
     - high
     - A gate clone drives at most three leaf drivers within 0.047 pF, and
       the light ones are sdlclkp_2. The taps hold as many arms as their
       regions need (304 branch drivers on 20 taps in run P25).
     - Sign-off's clock slew at tt; the clock report's skew per domain at
       ss and ff (run P25: 0.337 and 0.185 ns for clk_core); the bench and
       the equivalence check see the gates as the RTL's nine and two. Open
       until the structure's first sign-off run.
   * - Q4
     - A bank's two SRAM clock pins sit 1.03 mm apart, so one gate per bank
       drives 0.14 to 0.22 pF of wire, and about 800 beamspace clk_mem
       registers in the corridor have no bank gate within reach.
     - medium
     - Each gate is cloned: an SRAM clock pin is a leaf of its own, with its
       own leaf driver beside it and a clone of its bank's gate close by,
       and the beamspace's registers get 22 clones of their gate (run P25). Every
       clone takes its gate's enable, and clk_mem is defined at every clone
       output.
     - Clock report for clk_mem with its 16 SRAM clock pins (run P25:
       4.161 ns, skew 0.295 ns at ss), the ratio-path skew report (every
       crossing within 0.26 ns at ss), the crossings and SDC checks (not run
       yet on this structure). Open.
   * - Q5
     - The clk_smp divider node must arrive by about 2.5 ns to meet 4.0 ns,
       about 1 ns ahead of the balanced registers, so the flop that retimes
       its clear sees about 0.9 ns of skew, and a domain skew taken over
       every register fails although setup and hold pass.
     - medium
     - The divider flops, their clear's retiming flop and the lockup
       latches next to them stay on the core mux's own net. They only make
       a clock: the clock report leaves them out of the domain skew and
       lists their own worst setup and hold by name at ss and ff.
     - Clock report (run P25 lists the three flops with their setup and
       hold at both corners); sign-off's setup and hold in both modes. Met
       in the report; open until sign-off.
   * - V1
     - With every stage at its slew-limited load and equal stage counts for
       every register, each lands near the gated path's 3.64 ns of the
       budget, with no room left for detours or for the 5% derate if
       latency were read with it.
     - high
     - Not fixed. The clock report reads insertion without derates, as the
       plan states. Running the upper stages below their limit (0.32 to
       0.37 ns each) is the next step.
     - Clock report per stage (run P25: 4.185 ns at the tree stage, ten
       stages). Open.
   * - V2
     - The arms route on the default rule after GRT-0183 and GRT-0232, but
       their spans assume the rule wire's 0.188 fF/um on met4; with
       minimum-spaced neighbours an arm can carry about 0.21 pF, over the
       slew limit, and the arrival moves with crosstalk.
     - high
     - Partly fixed. The long arms were detours round the bank columns from
       taps that stood in the channels between banks (run P26: 2,332 um of
       route for 776 um between the pins); taps now stay outside a column
       when most of their branch drivers do. The rule is still not on the
       arms.
     - Run P25's global route: a tap arm read 0.362 pF, 0.612 ns; run P26a:
       the worst 0.319 pF, 55 of 186 top-of-tree nets still over 1.6 times
       their pins' span. Sign-off's clock slew at tt in run P27: 136.9 ps.
       Open.
   * - V3
     - Sizing to the next cell's 85% point leaves 0.05 to 0.1 ns per stage,
       and only branches more than 0.3 ns early get a buffer, so the 0.3 ns
       aim at the crossings can be used up before routing.
     - medium
     - Not fixed. An ungated branch driver as a gate clone with its enable
       tied high, and finer balancing steps.
     - Ratio-path skew at ss and ff (run P25: within 0.26 ns at the tree
       stage, 0.673 ns at global route; run P27's final database: clk_core
       to clk_mem up to 0.617 ns at ss, over the 0.6 ns limit, with a
       balancing clkbuf_8 of 0.379 ns on the branch of the latest clk_core
       register, early at the placement estimate and latest once routed).
       Open.
   * - V4
     - The clk_smp branch (flop clock-to-output and a mux) is balanced at ss
       alone, and does not scale with the buffer chain to ff.
     - medium
     - The clock report gives the clk_smp crossings at ss and ff and the
       divider flops' own setup and hold by name.
     - Run P25 at the tree stage: clk_core to clk_smp -0.017 to -0.005 ns
       at ss and -0.101 to -0.096 ns at ff. Met there; open until the final
       database.
   * - V5
     - clk_scan enters on the east edge and crosses about 2.7 mm to the core
       mux with no budget in the plan, and the ring and clk_smp muxes take
       it by other paths, so the branches differ in the shift mode.
     - medium
     - The tree stage puts clkbuf_16 repeaters on each mux's clk_scan input
       and brings the clk_smp and ring branches to the clk_core registers'
       mean at their muxes' scan inputs in the shift mode; lockup latches
       at branch changes.
     - Shift-mode hold at ss, tt and ff in sign-off (not run on this
       structure). Open.
   * - V6
     - Within the core branch a chain crosses taps, where up to 0.6 ns of
       skew meets a short scan hop at ff.
     - medium
     - Shift-mode hold is repaired after the tree at ss, ff and tt, one
       corner a session (run P25: +0.121 ns at tt after its session), and
       in the routed repair.
     - Sign-off's shift hold at every corner and the scan shift simulation
       (not run on this structure). Open.
   * - V7
     - A clk_mem pulse may still start at E1, after the synchronized reset
       has fallen; a bank request register cleared by it could change
       inside the SRAM's setup window.
     - low
     - Not checked against the RTL yet. The specification states the
       clocks in reset (E1 to E3, R4).
     - ``reset_in_traffic`` (a core reset in every phase with bank writes
       in flight, then an exact list check) passes; the SRAM model's own
       setup checks are not run. Open.
   * - V8
     - If clk_mem were defined only on the nine RTL gates, the clones' sinks
       would be timed on clk_core.
     - low
     - The SDC defines clk_mem on every output matching the gates' names
       with the clones' suffix (``u_cell*``).
     - Run P25's clock report counts 1,497 clk_mem sinks with the 16 SRAM
       clock pins, behind 101 clk_mem gates (the nine of the RTL and 92
       clones). Met in the report; sign-off's
       SDC check not run on this structure.
   * - W1
     - The latest clk_core register cannot arrive within 3.5 ns: the
       budget at the slew limit gives 3.56 and 3.64 ns at full reach, and
       the balance only adds delay below the latest bare branch.
     - high
     - None in this revision. The target stays listed as missed, with the
       best figure and its cause (stage count above the gates).
     - Clock report at ss (run P30 after its routed clock sessions:
       4.799 ns). Open.
   * - W2
     - Putting clk_smp's partners 0.3 ns early either makes every other
       branch later or leaves the partners' branches as the earliest of
       clk_core, with the domain skew at risk.
     - medium
     - The partners' branches arrive bare 0.5 ns before the latest bare
       branch at global route, so they are left short rather than the
       others made later. The balance judges the whole window each round.
     - Probe P30's clock session at global route (spread of all clk_core
       and clk_mem sinks 0.584 ns, partners 4.241 to 4.483 ns against a
       target of 4.750 ns). After P30's routed clock sessions the finding
       holds: clk_core's skew is 0.727 ns, from a partner branch left bare
       at 4.073 ns to a branch at 4.800 ns. Open.
   * - W3
     - In the shift mode the divider is bypassed, so clk_smp arrives
       earlier than the balance, made in the functional mode, assumes.
     - medium
     - Shift-mode hold is repaired at ff and tt at global route and on the
       routed database, one corner a session.
     - Sign-off's shift-mode hold at ff.
   * - W4
     - The ring's delay cells are chosen against clk_core from its pin, but
       in the shift mode the ring and the core both take clk_scan over
       different routes.
     - medium
     - As W3; the cells keep the ring tree near the core registers that
       take its data, which is what the shift-mode hold of those paths
       needs (plan, *Clock structure*).
     - Sign-off's shift-mode hold at ff.
   * - W5
     - The ladder's steps are coarse against a band of 0.17 ns, and a late
       branch can oscillate between rounds.
     - medium
     - Steps between 0.26 and 0.95 ns (measured) are 0.03 to 0.15 ns apart,
       two-cell chains fill in above, each branch's own measured ratio
       corrects its next choice, and a change must gain 0.08 ns (0.05 ns
       late) on the measured error.
     - Probe P30's clock session at global route: four rounds, the last
       with no change. On the routed database the finding holds: P30's
       first routed session changed 203 branches on pin-to-pin delays and
       took the spread from 0.618 to 0.738 ns; the second brought clk_mem
       to 0.500 ns. Open.
   * - W6
     - Three split leaves under one gate clone put six clkbuf_16 inputs on
       it, over the sdlclkp_4's load, and the copies then stay beside
       their drivers.
     - medium
     - A copy moves only as far as its input net's driver carries; no
       larger gate exists. Listed.
     - Sign-off's clock slew check and the clock report's leaf stages.
       Open.
   * - W7
     - Balance is decided at ss only, and delay cells scale from ss to ff
       unlike clock buffers.
     - low
     - The skew target holds at each corner, and ff reads about half the
       ss skew (run P28: 0.305 and 0.349 ns).
     - Clock report at ff on the final database.
   * - W8
     - The routed balance's last reroute is not measured before the routed
       repair, and a leaf near the slew limit can grow past it.
     - low
     - The routed repair's tt session repairs clock slew at register pins
       on its own extracted wires, and the clock report reads the final
       database.
     - Clock report and sign-off's clock slew on the final database.
   * - W9
     - The root cells are clkbuf_8 while the budget's spans are a
       clkbuf_16's.
     - low
     - The root arms are spaced for the clkbuf_8's own load, and a root
       cell over it at global route is resized to clkbuf_16 (seven in
       probe P30).
     - Probe P30's clock session log (CLOCK-ARM lines).
   * - W10
     - The reference of the adc_data input delays is not stated.
     - low
     - The constraints count them from the mean clk_smp arrival at the
       capture registers; the adc_clk offset from that mean is given per
       corner in the integration guide.
     - Sign-off's port budgets on adc_data and the hand-off's offset
       figure.
   * - X1
     - The partner lead of 0.4 ns, a bare partner up to 0.1 ns short and a
       branch left 0.15 ns late reach 0.64 ns of clk_core skew before any
       branch's own spread.
     - high
     - None in this revision; the case is measured, not designed out.
     - Clock report at ss after P33's routed clock sessions: clk_core skew
       0.488 ns (``runs/P33-clock-report-balanced.txt``); final database
       in the run record.
   * - X2
     - Clock pins that the routed rounds leave over 140 ps are mended
       after the balance, with no balance after them.
     - high
     - The later tt session splits such a leaf (no buffer in series) and
       the plan says that no balance follows. In P33 it split 4 leaf nets
       with one pin over each.
     - P33's tt session log; P33x's final clock report (no shift of the
       balance: clk_core skew 0.477 ns) and sign-off's clock slew, which
       fails at the ring lockup latch (313.4 ps at tt), where the split's
       copy could not leave its driver. Open.
   * - X3
     - Partners keep the narrow tolerances where a routed chain is judged
       pin to pin and can run 0.1 to 0.18 ns past its estimate, so the
       0.1 ns margin on the clk_smp ratio path is used up.
     - high
     - Confirmed by P33: partners aimed at 4.407 ns landed up to 0.12 ns
       later, and smp to core read 0.615 ns at ss after the routed clock
       sessions. The aim is 0.4 ns on the head (probe P33f).
     - Clock report's ratio-path skew at ss
       (``runs/P33-clock-report-balanced.txt``). Open.
   * - X4
     - clk_core's skew and the clk_smp ratio paths cannot both hold once
       the latest clk_core sink is about 1 ns after clk_smp's latest sink,
       and the plan does not say which gives way.
     - medium
     - The window is stated in the run record (about 0.2 ns wide at
       global route); it follows from clk_core's insertion, listed as
       missed (W1).
     - Clock report at ss: clk_core insertion and skew, core to smp and
       smp to core.
   * - X5
     - The routed tolerances leave up to 0.35 ns between branches'
       latest sinks, and the rounds stop on tolerance, not on the measured
       skew.
     - medium
     - None in this revision.
     - Clock report at ss and ff after the routed clock sessions and on
       the final database; hold at ff.
   * - X6
     - The partner offset is set at ss only; at ff it is a hold
       requirement on the clk_smp to clk_core paths that no budget gives.
     - medium
     - Hold at ff is repaired in both modes and judged by sign-off; the
       clock report gives the ff ratio-path skew.
     - Sign-off's hold at ff; the clock report at ff (P33 after the routed
       clock sessions: smp to core 0.211 to 0.287 ns).
   * - X7
     - The routed split's trigger, legalization and extraction before
       the balance are not stated.
     - low
     - Stated in the plan: 140 ps at tt on extracted wires, two free
       sites, routed and extracted before the balance reads it.
     - P33's clock_slew session log.
   * - X8
     - A partner 0.06 ns short is to change, but no chain under 0.1 ns is
       ever inserted.
     - low
     - Stated in the plan: a bare partner up to 0.1 ns short stays bare.
     - P33's routed clock session logs (clk_branch_buffer_4).
