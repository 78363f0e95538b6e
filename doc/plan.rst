Comacchio-BRX block specification
==================================

Comacchio-BRX (top module ``brx``) is the burst ranging receiver of the
positioning chip. It takes bursts of 1,024 samples from an eight-element
antenna array, correlates every element against a ranging-code replica at
``LANES`` delays half a chip apart, forms eight beams, and stores the
beam-delay-segment cube in eight SRAM banks. A Doppler transform and a peak
search then run over the cube, and the eight strongest beam-delay-Doppler
peaks of the burst leave on a 48-bit valid/ready report port. A byte-wide
register ring on its own clock sets beam rates, thresholds, the code seed and
the window start.

The block is one flat level in sky130hd at 75 MHz (ss, 1.60 V, 100 C), about
39,000 cells and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. We keep
it flat so that one clock tree build sees every sink of the three related
clocks, which matters for the 0.6 ns skew at the crossings.

What is seen at the ports and registers, and every ordering rule between
requests, is given in *Comacchio-BRX interface*. This document covers the
inside of the block. The reference model (``model/brx_model.py``) follows it
bit for bit, and the testbench cases under ``tests/cases`` are generated from
that model.


Data flow
---------

A burst moves through the block in four steps:

1. Capture and correlation run while the samples arrive (clk_smp, clk_core).
   Every lane dumps eight element sums per segment.
2. The beamspace turns each dump into eight beam words and writes one word to
   each bank (clk_mem).
3. After the last dump, two Doppler engines dechirp and transform every
   delay series of every beam and write magnitudes back in place (gated
   clk_core).
4. The peak search reads all eight banks in two passes, and the sorted list
   goes to the report port (gated clk_core, then clk_core).

.. table:: Units

   ======================  =====================================  ==========================================================
   Unit                    Module                                 Clock
   ======================  =====================================  ==========================================================
   Clock and reset         ``brx_clocks``                         clk_core root
   Capture                 ``brx_capture``                        clk_smp, clk_core
   Code replica            ``brx_code``                           clk_core
   Correlators             ``brx_correlator``, ``brx_corr_lane``  clk_core
   Beamspace               ``brx_beamspace``                      clk_mem
   Cube banks              ``brx_cube``, ``brx_bank`` (x8)        clk_mem
   Doppler                 ``brx_doppler`` (x2)                   gated clk_core
   Peak search             ``brx_peak``                           gated clk_core
   Sequencer and report    ``brx_sequencer``, ``brx_report``      clk_core
   Register ring           ``brx_ring``, ``brx_config_sync``      clk_ring, clk_core
   ======================  =====================================  ==========================================================

The SRAM, clock gate, clock mux and synchronizer cells sit behind the
wrappers ``brx_sram``, ``brx_clock_gate``, ``brx_clock_mux``,
``brx_sync`` and ``brx_reset_sync``.


Clocks and the phase counter
----------------------------

clk_core (75 MHz, 13.333 ns) enters on the south edge. clk_mem (37.5 MHz)
is clk_core itself, passed by clock gates in every other cycle, and clk_smp
(18.75 MHz) is clk_core divided by four in two flops. All three are timed as
synchronous, with no false path and no multicycle path among them.

The logic has its own two-bit phase counter ``phase`` on the balanced
clk_core tree. In the zero-delay view the two slower clocks relate to
``phase`` as follows.

======  =======================  ===============  ==============================
phase   clk_mem                  clk_smp          what happens at the edge that
                                                  enters this phase
======  =======================  ===============  ==============================
0       high for the first half  high             clk_mem and clk_smp rise
1       low                      high
2       high for the first half  low              clk_mem rises, clk_smp falls
3       low                      low
======  =======================  ===============  ==============================

clk_mem falls at the falling clk_core edge in phases 0 and 2, so it is high
for 6.667 ns and low for 20 ns. clk_smp is high and low for 26.667 ns each.
An edge where ``phase`` becomes 1 or 3 is called odd, and one where it
becomes 0 or 2 even. Every crossing follows two rules:

* A clk_core register that a clk_mem or clk_smp register samples changes
  only at odd edges and holds for at least two clk_core cycles. The slow
  register samples it at the next even edge, half a slow cycle later.
* A slow-clock register that clk_core samples is read at the odd edge one
  clk_core cycle after the slow edge that launched it, once per slow cycle.

Both rules keep every crossing path at one full clk_core period, so no
multicycle path is needed.

clk_mem comes from nine clock gates (``sky130_fd_sc_hd__sdlclkp_4`` behind
``brx_clock_gate``) on ``clk_core_root``: one for each bank wrapper
(``clk_mem_bank[7:0]``) and one for the beamspace (``clk_mem_beamspace``).
A bank's gate clocks its SRAM and its request and read data registers, and
the beamspace's gate its pipeline of about 800 flops in the corridor. In
the layout each gate is cloned, one clone for every few leaf drivers of its
registers and one beside each SRAM clock pin (see *Clock structure*), and
every clone takes its gate's enable and test enable, so the logic sees nine
gates. The SRAM takes its requests at the rising edge of clk_mem, its read
data follows the falling edge 6.667 ns later, and the read data register
has the 20 ns low time to the next rising edge.

Every gate is opened by the one register ``mem_enable``, which is high in
phases 1 and 3. A gate's latch is transparent while clk_core is low, so the
enable of phase 1 or 3 passes the clk_core pulse that starts at the next
edge. The clk_smp divider, its mux and the flop that retimes its clear sit on
a branch of their own, taken off the trunk near the pin (see *Clock
structure*).

.. table:: Clock registers in ``brx_clocks``

   ================  =====================================  ==================  ==========================
   Register          Next value                             Reset               Value when running
   ================  =====================================  ==================  ==========================
   ``phase``         ``phase + 1``                          2, asynchronous     (reference)
   ``mem_enable``    ``~mem_enable & rst_core_sync_n``      through its input   equal to ``phase[0]``
   ``divider_run``   ``rst_core_sync_n``                    none                high
   ``divider_half``  ``~divider_half & divider_run``        none                ``~divider_half`` equals
                                                                                ``phase[0]``
   ``divider_smp``   held while ``divider_half`` is 1,      none                ``~divider_smp`` equals
                     else ``~divider_smp & divider_run``                        ``phase[1]``
   ================  =====================================  ==================  ==========================

Two assertions in ``brx_clocks`` check at every clk_core edge out of reset
that ``mem_enable`` equals ``phase[0]`` and, once ``divider_run`` is high,
that ``phase`` equals the divider count ``{~divider_smp, ~divider_half}``.

Resets
~~~~~~

A reset must never cut a pulse of clk_mem or clk_smp, because a runt edge
reaches the SRAMs and, through ``adc_clk``, the converters. The synchronized
core reset ``rst_core_sync_n`` is asserted asynchronously, so no flop whose
output is a clock samples it, and the gate enable samples it only with a
latch between it and the clock:

* ``mem_enable`` is cleared through its data input. It changes only just
  after a rising edge, while every gate latch is closed, and the latch has
  the whole high half cycle before it opens.
* The divider flops have no reset. Their clear is retimed by ``divider_run``,
  a flop on the divider's own clock branch, so they never sample an
  asynchronous edge. ``divider_smp`` is cleared only at the wrap from phase 3
  to phase 0, after a whole pulse. ``divider_half`` is cleared at once, which
  does not change clk_smp but lets both flops leave an unknown start within
  three edges, also in a four-state netlist simulation.

In reset ``phase`` stands at 2, ``mem_enable`` at 0 and the divider count at
3, with both slower clocks low. Counting the rising clk_core edges after
``rst_core_n`` falls as E1, E2 and so on, a pulse under way runs its full
length, and a clk_mem pulse and a clk_smp pulse can still start at E1, from
the enable and the count of the cycle before. From E3 on both clocks are
low. After the release, with R1 the first rising edge after ``rst_core_n``
rises:

====  ============================================================
Edge  What changes
====  ============================================================
R1    the synchronizer's first stage rises
R2    ``rst_core_sync_n`` rises, and the logic runs from R3
R3    ``phase`` steps from 2 to 3, ``mem_enable`` and
      ``divider_run`` rise
R4    ``phase`` enters 0, clk_smp (``adc_clk``) rises and the first
      clk_mem pulse starts
====  ============================================================

So ``phase``, the gate enable and the divider all leave reset in step, and
the first clk_mem and clk_smp edges come at the edge where ``phase`` enters
0, as in running operation. The clocks need three clk_core cycles of reset
to stop, which the minimum core reset of 8 clk_core cycles covers.

In scan shift (``scan_mode`` = 1) the root mux and the clk_smp mux select
clk_scan and every gate is held open by its test enable, so every flop runs
on clk_scan. ``scan_mode`` holds both resets inactive.


Capture and code replica
------------------------

The capture register loads ``adc_data`` at every rising edge of clk_smp
beside the west pins. Element ``e`` sits at bits ``[8e+7:8e]``, with I in
the upper and Q in the lower nibble, both 4-bit two's complement. The
element register (clk_core, 32 bits) takes elements 0 to 3 at the edge where
``phase`` becomes 1 and elements 4 to 7 at the edge where it becomes 2.

Sample 0 of a burst is fixed relative to the strobe by the sample-0 rule in
*Comacchio-BRX interface*, section *Burst start*. Capture then runs for
``NSAMP = 1024 + 2(LANES - 1)`` samples (1,054 for 16 lanes). The burst's
last sample in the sense of the latency budget is sample 1023.

The replica comes from a 16-bit Galois LFSR. With ``s_0`` the code seed,
chip ``i`` is bit 0 of ``s_i``, and the next state is ``s_i >> 1``, XORed
with ``16'hB400`` when bit 0 of ``s_i`` is 1. There is one chip per two
samples. For a chip offset ``m`` we use ``c(m) = chip[m >> 1]`` for
``m >= 0`` and ``c(m) = 0`` for ``m < 0``. ``brx_code`` keeps a delay line
of ``LANES`` taps at the sample rate, cleared at burst start, whose tap
``k`` is ``c(n - W - k)`` for sample ``n`` and window start ``W``.
For example, seed ``16'hACE1`` starts with the chips 1, 0, 0, 0, 0, 1, 1, 1.


Correlators, lane stagger and window
------------------------------------

Each of the ``LANES`` lanes has four element slots, and slot ``j`` holds the
10-bit I and Q accumulators of elements ``j`` and ``j + 4``. Elements 0 to 3
are added at the edge where ``phase`` becomes 2, elements 4 to 7 at the edge
where it becomes 3. The accumulate loop (element select, sign flip by the
chip, 10-bit adds) closes in one clk_core cycle and is not pipelined.

Lane ``k`` multiplies sample ``n`` of each element by +1 when
``c(n - W - k)`` is 0 and by -1 when it is 1, so lane ``k`` looks for a
target ``k`` samples (``k/2`` chips) behind the window start ``W``. Its
segment ``s`` (0 to 31) covers samples ``32s + 2k`` to ``32s + 2k + 31``.
The first sample of a segment loads the accumulator and the other 31 add,
so a segment sum lies within -256 to +256 and never overflows.

The segments of neighbouring lanes start two samples apart. Lane ``k``
finishes segment ``s`` at the odd sample ``32s + 2k + 31``, so at most one
lane dumps in any two samples. After that sample the lane's eight I/Q
pairs, with the lane and segment number, are copied into the 160-bit dump
register at the edge where the phase becomes 1 in the next sample. The
elements 4 to 7 take their last term at the edge where the phase becomes 3,
so that is the first odd edge at which all eight sums are final, and the
lane keeps them until the next sample's first term at the edge where the
phase becomes 2. It holds them for the beamspace for two samples.
As an example with 16 lanes, lane 0 dumps after samples 31, 63 and so on,
lane 15 after samples 61, 93 and so on, and lane 15's last segment ends at
sample 1053.


Beamspace
---------

The beamspace takes each dump into its clk_mem input register (the 160-bit
element-to-beam bus) and forms eight beams with an 8-point DFT over the
elements. With ``x_e = I_e + jQ_e`` and ``p = e*b mod 8``, beam ``b`` is

.. math::

   X_b = \sum_{p\ \mathrm{even}} x_e W^{p} + R\Big(\sum_{p\ \mathrm{odd}} x_e V_{p}\Big)

where ``W^0 = 1``, ``W^2 = -j``, ``W^4 = -1``, ``W^6 = j``, and
``V_1 = 1 - j``, ``V_3 = -1 - j``, ``V_5 = -1 + j``, ``V_7 = 1 + j``
(the odd powers scaled by the square root of two). ``R`` applies
``(181 z + 128) >>> 8`` to the real and to the imaginary part. This is the
only rounding in the beamspace. The results are 13-bit signed (the
magnitude never exceeds 2,896) and are sign-extended to 16 bits. All eight
beams are written in one clk_mem cycle, beam ``b`` to bank ``b``. A dump
arrives every four clk_mem cycles.


Cube address map
----------------

Each bank is one 512 x 32 SRAM. Port 0 is write-only with a full mask,
port 1 is read-only. Only the first ``LANES x 32`` words are used.

=========================  =========================  ================================================
Phase of the burst         Word at ``d x 32 + i``     Contents
=========================  =========================  ================================================
after capture              ``i`` = segment ``s``      I in [31:16], Q in [15:0], 16-bit signed
after Doppler              ``i`` = Doppler bin ``v``  magnitude in [15:0], [31:16] zero
after search pass 1        ``i`` = Doppler bin ``v``  3x3 beam-delay maximum in [31:16],
                                                      kept magnitude (or 0) in [15:0]
=========================  =========================  ================================================

``brx_bank`` registers the port 0 and port 1 requests on clk_mem. The SRAM
takes them at the next rising edge of clk_mem, its read data follows the
falling edge, and the read data register loads at the following rising edge,
half a cycle later. For a requester on clk_core, a read request changed at
odd edge ``T`` is in the bank's input register at ``T+1``, in the SRAM at
``T+3``, in the read data register at ``T+5``, and is sampled at ``T+6``.
A write changed at ``T`` is written at the falling edge of clk_mem at
``T+4``. ``brx_cube`` switches both ports between the beamspace, the Doppler
engines and the search. The eight read data registers form the 256-bit read
bus, bank ``b`` at ``[32b+31:32b]``. The ports keep separate address paths,
and an assertion in ``brx_bank`` checks that they never address one word in
the same cycle.


Doppler
-------

Two engines run on gated clk_core. Engine ``g`` serves banks ``4g`` to
``4g+3``, first the pair (``4g``, ``4g+1``) and then (``4g+2``, ``4g+3``),
and within a pair delay rows 0 to ``LANES-1``. It reads both banks of the
pair at one address, one word each per clk_mem cycle, and handles the two
series interleaved at one point per clk_core cycle.

Each point ``y[s]`` of beam ``b`` first has the beam's chirp removed. The
phase is ``phi(s) = rate_b s^2 mod 2^16``, with ``rate_b`` the beam's 16-bit
two's complement rate. It is made by a second-order accumulator:
``phi(0) = 0``, ``f(0) = rate_b``, then ``phi(s+1) = phi(s) + f(s)`` and
``f(s+1) = f(s) + 2 rate_b``, all modulo ``2^16``. The table index is
``i = phi[15:10]``, and the table holds ``C[i] = round(511 cos(2 pi i/64))``
and ``S[i] = round(511 sin(2 pi i/64))``, rounded half away from zero. The
dechirped point is

.. math::

   u_I = (y_I C + y_Q S + 256) >>> 9, \qquad u_Q = (y_Q C - y_I S + 256) >>> 9

kept as 14-bit signed. For example, rate ``16'h8000`` gives index 0 for even
``s`` and index 32 (``C = -511``) for odd ``s``, which moves a steady target
to bin 16.

The 32-point FFT is radix-2 decimation in frequency, input in natural order.
Stage ``m`` (1 to 5) has span ``h = 32 >> m``. For each pair ``(i, i+h)``
with ``j = i mod 2h < h`` it forms ``x[i] + x[i+h]`` and
``(x[i] - x[i+h]) W32^p`` with ``p = j 2^(m-1)``. Sums are exact, so stage
``m`` outputs ``14 + m`` bits. The twiddle multiply of ``a + jb`` is the
identity for ``p = 0`` and ``b - ja`` for ``p = 8``. Otherwise, with
``Cr = round(2047 cos(2 pi p/32))`` and ``Ci = round(2047 sin(2 pi p/32))``,

.. math::

   re = (a Cr + b Ci + 1024) >>> 11, \qquad im = (b Cr - a Ci + 1024) >>> 11

Position ``k`` of the output holds bin ``bitrev5(k)``, and bin ``v`` is the
DFT index ``v`` (bin 0 is zero Doppler, bin 31 is one bin below).

The magnitude of a 19-bit bin value uses ``A = |re|``, ``B = |im|``:

.. math::

   mag = \min\big((\max(A,B) + (\min(A,B) >> 2)) >> 2,\ 65535\big)

The engine writes ``{16'h0000, mag}`` to ``d x 32 + v`` through port 0.
With about 100 clk_core cycles of pipeline, a bank is read at row ``d+1``
while row ``d`` is written, so the two addresses differ by at least 32.


Peak search
-----------

Cells ``(b, d, v)`` are ordered by bin ``v``, then delay ``d``, then beam
``b``. Beams and bins wrap, delays do not, and a neighbour across a wrap is
ordered by its own index. A cell is a candidate when its magnitude is
strictly above its beam's threshold, strictly greater than every lower-order
neighbour in the 3x3x3 cube around it, and at least every higher-order one.
Two neighbours can never both be candidates, so a plateau gives exactly one
candidate, its lowest-order cell. For example, if beams 0 and 1 tie at one
delay and bin, beam 0 is the candidate. Beam 7 is a higher-order neighbour
of beam 0, so beam 0 must only match it. At most four of the eight beams of
one read can be candidates, and a burst gives at most
``4 x ceil(LANES/2) x 16`` (512 for 16 lanes). A silent burst with
threshold 0 gives none.

The search reads all eight banks at once, in two passes.

Pass 1 runs bin by bin (``v`` = 0 to 31) and, within a bin, over ``d`` = 0
to ``LANES-1``, holding a window of three delay rows of original magnitudes.
For each cell it writes back the maximum of the original magnitudes over
beams ``b-1`` to ``b+1`` and delays ``d-1`` to ``d+1`` in range (the cell
included) into the upper half-word, and in the lower half-word either the
magnitude, when the cell passes the in-bin part of the rule, or 0.

Pass 2 runs in address order. For each row ``d`` it reads bins
31, 0, 1, ..., 31, 0 (34 reads), so each bin is seen with both neighbours.
A cell with kept magnitude ``r`` is a candidate when ``r`` is above the
threshold, and for each neighbouring bin ``v'`` it is strictly greater than
that bin's stored maximum if ``v'`` is of lower order (``v' < v``) and at
least that maximum otherwise. Note that for ``v = 0`` both neighbours (31
and 1) are of higher order, and for ``v = 31`` both are of lower order.
The two passes give exactly the candidates of the direct rule, and the
model checks this on every burst.

Pass 2 sends candidates to the sorter in address order. The sorter keeps
the eight largest, and equal magnitudes are ranked in cell order, so it
compares (magnitude, bin, delay, beam) and not arrival time. A list is cut
when more than eight candidates were found, and the report marks it.

The sorter takes one candidate per clk_core cycle, and pass 2 never has to
wait for it. Pass 1 leaves at most one kept cell in each beam pair
(``2k``, ``2k+1``), so a read carries at most four values to judge, and two
neighbouring cells can never both be candidates. Two consecutive centre bins
therefore give at most four candidates in the four cycles that their two
reads take, and two candidate buffers in front of the sorter are enough.
The plan's stall term is kept in the budget below as a bound, but the
design does not stall.

Pass 2 only starts after the last pass 1 write has been taken by the banks,
and pass 1 only after the last Doppler write, so writes and reads of the
search never meet on one word.


Sequencer and report
--------------------

The sequencer runs IDLE, CAPTURE (until the last dump is in the banks),
DOPPLER (Doppler clock gate open), SEARCH (search clock gate open), an
optional WAIT while the report still holds the previous list, and back to
IDLE after handing the list to the report. A unit behind a gate gets a
one-cycle ``start`` at least one cycle after its gate opens and answers with
a ``done`` level held until the next ``start``. The gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind ``brx_clock_gate``, with the test
enable tied to ``scan_mode``.

The report word and handshake are specified in *Comacchio-BRX interface*,
section *Report*.


Register ring and configuration crossing
----------------------------------------

The ring node runs on clk_ring and passes every beat on with one cycle of
delay, replacing the data beats on reads addressed to it. Each write
updates the ring-side copy and a held address and data, and flips a toggle.
The core synchronizes the toggle with two flops, and on a change copies the
held write into a clk_core staging copy within three cycles, whatever the
sequencer is doing. The working copy, which the burst uses, is loaded from
the staging copy in the cycle that hands a list to the report and on every
cycle while the sequencer is idle, except the cycle that accepts a strobe.
So a strobe sampled at the hand-over edge already meets the settings
written during the burst before. Writes are at least four clk_ring cycles
(30 clk_core cycles) apart, so the held data is stable when the core takes
it. The status register crosses back through synchronizers, with the burst
count Gray-coded.

Every configuration register in both domains (ring copy, held write,
toggle, the core's toggle synchronizer and last-seen value, staging and
working copies, zero-seed flag) is reset by either reset. The ring side's
reset synchronizer is cleared by the AND of ``rst_core_n`` and
``rst_ring_n``. The core side's is cleared by ``rst_core_n`` and takes
``rst_ring_n`` at its first flop's data input, so a ring reset reaches the
working copy only at a clk_core edge. Otherwise the working copy's
``enable`` could change between edges while the sequencer's state, capture
start and burst count, which a ring reset does not clear, decide on it. The
ring side stays asynchronous because a core reset (eight clk_core cycles)
can be shorter than a clk_ring period. The reason for the shared reset is
given in *Comacchio-BRX interface*, section *Resets*.


Throughput and latency
----------------------

A burst is 1,024 samples (54.6 us, 4,096 clk_core cycles), and bursts are at
least 150 us (11,250 clk_core cycles) apart. The last report word must be
taken within 6,000 clk_core cycles of the edge at which the capture register
takes sample 1023, with ``rpt_ready`` high. The budget for 16 lanes:

.. table:: Latency after sample 1023, 16 lanes

   ==============================================================  ==============  =============
   Step                                                            clk_core        Running total
   ==============================================================  ==============  =============
   Lanes 1 to 15 finish their last segment (30 samples)            120             120
   Last dump through the beamspace into the banks                  12              132
   Doppler, 2 pairs x 16 rows x 2 series x 32 points per engine    2,048           2,180
   Doppler pipeline drain                                          100             2,280
   Search pass 1, 512 reads at one per clk_mem cycle               1,034           3,314
   Search pass 2, 16 rows x 34 reads                               1,100           4,414
   Sort and eight report words                                     20              4,434
   Pass 2 stalls for the sorter, 512 candidates worst case         up to 512       4,946
   ==============================================================  ==============  =============

This leaves 1,054 cycles (18%) in the worst case. For other lane counts the
terms scale as ``8(LANES-1)``, ``128 LANES``, ``64 LANES + 10``,
``68 LANES + 12`` and ``32 LANES``. From the strobe, a burst with 16 lanes
takes about 4,220 cycles of capture (1,054 samples) and 4,310 of
processing, about 8,530 cycles, or 9,050 with the worst sorter stalls. A
burst that keeps the 150 us spacing therefore never meets the one before.
With the chosen 10 lanes the same terms give 72, 1,280, 650 and 692
cycles for the lanes, Doppler, pass 1 and pass 2, about 2,830 cycles in
all, and the testbench measures 2,817 cycles from sample 1023 to the last
report word accepted (the largest over the workload and dense runs). The
dense run must give exactly that figure, so a change in the timing of any
step fails the bench until the figure here is measured again. The
dense case gives 146 to 182 candidates a burst, well short of the worst
case of 320 at 10 lanes, which pass 2 handles without stalling (see
*Peak search*).


Cell budget
-----------

``LANES`` is set once after the first synthesis to bring the block nearest
39,000 cells, never below 10 or above 16. The first synthesis, at 16 lanes,
gave 60,098 cells. The lane count moves only the correlator and the bank
depth, and every value from 10 to 16 stays above 39,000, so ``LANES`` is 10.
That still holds for the flat netlist below, which at 10 lanes is 50,219
cells.

The first estimate of 38,800 cells was low. The two Doppler engines take
30,800 cells against 16,000 (each keeps about 1,000 delay-line flops for its
two interleaved series, and the dechirp and the first two FFT stages use
general multipliers), and the peak search takes 9,057 against 6,000. The
budget is therefore corrected to the synthesized count of each unit, and
nothing was padded or cut to move a count.

Synthesis maps the flat design. We flatten after generic synthesis and
before technology mapping, so that a constant which a parent ties onto a
child's input is propagated through the child's logic, and abc then maps
each former instance in a call of its own. Mapped one module at a time,
such inputs stayed as gates with a tied input and needed thousands of tie
cells in placement, and run P10's worst slew pin was one of them, a nor2b
with one input tied low that drove 32 loads and that timing never checked.
Mapped in one abc call, the flat design's longest path relaxed every other
path, and a Doppler multiplier's final adder became a 14 ns ripple. The
count per unit comes from a second, hierarchical pass that maps each module
alone, as the units stand in the RTL, so it does not see the constants that
cross unit boundaries. The flat netlist is 5,361 cells and 10% of the area
smaller than the sum of the units.

.. table:: Cells per unit (Yosys on sky130_fd_sc_hd at ss, 1.60 V, 100 C)

   ======================================  ==========  =================  =================
   Unit                                    First       First synthesis,   Budget, LANES = 10
                                           estimate    LANES = 16         (hierarchical pass)
   ======================================  ==========  =================  =================
   Clock and reset                         150         30                 29
   Capture                                 500         187                180
   Code replica                            250         178                161
   Correlators                             9,000       10,980             7,185
   Beamspace                               3,500       3,569              3,553
   Cube banks (8 wrappers)                 1,200       1,439              1,439
   Doppler (2 engines)                     16,000      33,774             30,800
   Peak search                             6,000       8,932              9,057
   Sequencer and report                    1,000       180 (no report)    871
   Register ring and crossing              1,200       2,390              2,305
   Sum of units                            38,800      60,098             55,580
   Flat netlist                                                           50,219
   ======================================  ==========  =================  =================

The first synthesis ran before the report unit existed, so its total lacks
about 700 cells. The budget column is from ``flow/synth.tcl`` at commit
1cccaab. The flat netlist takes 638,455 um2 without the banks (708,040 um2
when each module was mapped alone). ``make synth`` writes the current
figures to ``build/brx/synth_cells.txt``.


RTL freeze
----------

The RTL is frozen at commit 8a78cee. Its last change, which the crossings
check called for, clears the burst strobe's input flop from the synchronized
core reset rather than the reset pin, so the first strobe accepted after a
core reset is the one sampled at the third rising clk_core edge. Later RTL
changes need a reason from a report, a review or a failing test, named in
their commit.


Floorplan
---------

Utilization here counts standard cells, taps and macros over the core area
less the PLL keep-out, which no cell can use. The eight banks take
8 x 683.1 x 416.54 um = 2.276 mm2. The plan started from an estimated
0.50 mm2 of cells, which gave a core of 2,850 x 2,190 um. The outline is
derived from the netlist by the floorplan script, which asks for 45% of the
usable core at an aspect of 1.3, with the taps counted. At the RTL freeze
(commit 8a78cee) the netlist took 708,040 um2 without the banks, which gave
a die of 3,024.7 x 2,337.4 um (7.07 mm2), and that outline is the
specification's limit on the die area. The flat mapping of commit 1cccaab
takes 638,455 um2, so the same rule gives a core of 2,949.1 x 2,268.5 um
(1.30:1) and, with the 20 um margin, a die of **2,989.3 x 2,310.2 um
(6.91 mm2)**. The width is within 15 um of the least that holds the bank
columns, the corridor and the east strip (2,934.2 um). The floorplan
measures 45% (2,986,435 um2 of cells, taps and banks, run P12).
The keep-out is a 250 um square at the die's south-west corner and covers
229.8 x 228.2 um (0.052 mm2) of the core.

The banks keep their long side horizontal (orientations N, S, FN and FS).
Their met4 supply stripes run vertically, and the horizontal met5 straps
can then cross and join them. They stand in two columns of four, banks 0
to 3 west of a central corridor and banks 4 to 7 east of it, with 100 um
channels between banks and above and below each column. The banks are
stacked at a pitch of 517.5 um (75 routing-grid steps of 6.9 um), which
leaves 100.96 um channels, and each bank's top edge sits 0.8 um above a
multiple of 6.9 um so that its pins line up with the routing grid. The west
column is mirrored so that port 0's control pins of both columns face the
corridor. Each channel carries one bank's port 0 pins and the next bank's
port 1 pins. A channel between two banks has a soft placement blockage
over its whole length, and the channels below and above each column over
their two 30 um ends, so that global placement puts no logic where its
nets could leave only through one mouth (run P34 and probe P35p: with only
the ends blocked, Doppler engine 1 filled the channel between banks 5 and
6 and its nets went round the bank column).

Across the core, the two columns take 1,366 um, the east strip 200 um, the
corridor 1,118 um and the west region the remaining 300 um. The west column
stands at x = 320.2 um and the east one at x = 2,121.5 um. The first layouts
had a 600 um corridor and an 820 um west region, as first
sized. With the Doppler engines at 1.93 times their cell budget, run P6
found a third of the Doppler registers placed west of the west column, and
its global route overflowed over banks 1 and 2, where their nets crossed the
column. The corridor was therefore widened to hold everything that talks to
the banks, and the west region narrowed to what capture and the correlators
need (about 130,000 um2 of cells after scan and repair); 300 um also keeps
bank 0 clear of the keep-out. The west region holds capture against the west pins, the
code replica and the correlator array, and its dump register drives the
160-bit bus through the west column's channels into the corridor. The
corridor holds the beamspace and sequencer in its south half, Doppler
engine 0 beside the west column and engine 1 beside the east column, the
peak search between them where the 256-bit read bus converges, and the
report registers at its north end beside the ``rpt_*`` pins. The east strip
holds the ring node and its synchronizers beside the east pins. Halos,
channel blockages and exact offsets are found by query in the
floorplan script.

The keep-out has no cells, pins, routing or grid below met5. Signal routing
uses met1 to met5.

::

                  north: rpt_*, burst_start over the corridor
   +-------------------------------------------------------------------+
   |                  | ch  |     report registers    | ch  |          |
   |  west region     | B3  |                         | B7  |          |
   |                  | ch  |  Doppler  peak  Doppler | ch  |  east:   |
   |  capture,        | B2  |  eng. 0  search eng. 1  | B6  |  ring_*, |
   |  code replica,   | ch  |                         | ch  |  scan_*  |
   |  correlators,    | B1  |  beamspace, sequencer   | B5  |          |
   |  dump register   | ch  |                         | ch  |          |
   |                  | B0  |                         | B4  |          |
   | PLL     | root,  | ch  |                         | ch  |          |
   | keep-out| divid. |     |                         |     |          |
   +-------------------------------------------------------------------+
     south: clk_core, rst_core_n just east of the keep-out


Clock structure
---------------

clk_core enters on the south edge just east of the keep-out. The core clock
mux (clk_core or clk_scan, a mux2_8) sits beside the pin, with the clk_smp
divider flops, the flop that retimes their clear and the clk_smp mux. Every
other clk_core and clk_mem sink hangs below one tree whose top is built by
the flow's own script (``flow/cts.tcl``), stage by stage, from the stage
loads of *Clock tree budget*:

=================  ============================================================
Stage              What it is
=================  ============================================================
Trunk              clkbuf_16 repeaters from the mux to the root group, spaced
                   for the rule wire of each leg (met5 across, met4 up)
Root group         one clkbuf_8 for each tap, side by side, each driving its
                   own arm; every arm gets the same number of repeaters
Tap                a group of at most 12 cells at the centre of a region of
                   branch drivers, one cell for each arm of up to four branch
                   drivers close together
Branch driver      a buffer for ungated registers, or a clone of the clock
                   gate for gated ones (Doppler, search, each bank and the
                   beamspace), at the centre of at most three leaf drivers
Leaf driver        a buffer at the centre of a register cluster of up to 45
                   registers, or beside an SRAM clock pin
=================  ============================================================

Every register is reached through the same kinds of stages, and the script
finds every object by query. Regions are first cut in even halves and then
refined so that each branch driver belongs to the nearest tap; the branch
drivers on arms that would be too long for one stage are grouped again, in
x order, into regions of at most 600 um half perimeter with taps of their
own instead of repeaters, and a tap that would need more than 12 cells is
split. A tap never stands inside a bank column (the banks of one x range
with the channels between them) when most of its branch drivers stand
outside it: it moves to their side, 10 um from the column's edge. A tap in
a channel sent its arms round the whole bank at global route, since the
channel's mouth is full of the bank's own nets (run P26: 2,332 um of route
for 776 um between the pins). The root
group stands where the trunk's and the longest root arm's repeaters add up
to the fewest stages. Every clone of a gate takes its gate's enable and
test enable. Each driver below the trunk is then sized to its load: the
smallest buffer (clkbuf_16, 8, 4 or 2) or gate (sdlclkp_4 or 2) that carries
its net within 85% of the slew-limited load. Each size at its limit takes
about the same delay at ss, so a lightly loaded branch is not early, and
the branches are balanced by construction. The tree stage then gives each
branch driver whose registers arrive more than 0.3 ns before the latest
branch's a clkbuf_8 ahead of its input (about 0.2 ns at ss), on the
placement estimate. That balance is provisional: global route and detailed
route move the arrivals (see *Balance on routed parasitics*). The trunk takes a non-default
rule of double width and spacing on met4 and met5. The plan puts every wire
from the pin to the branch drivers on it, but the global router stopped
both times that the arms had it too: with GRT-0183 (heap underflow in its
maze routing) on a tap arm, and with GRT-0232
(congestion too high) in the antenna repair's reroute when the root arms
had it (run P25). The arms therefore keep the default rule for now, and
the tree is spaced and timed for the rule wire's capacitance all the same.

The clk_smp divider flops only generate a clock: they are clocked on the
mux's own net, ahead of the trunk, so that their clock-to-output and the
clk_smp mux fit within 4.0 ns. The clk_smp tree (built by the tree builder
from its mux) is then delayed toward the mean arrival of the clk_core
registers that take its samples, but never beyond its insertion limit.
``adc_clk`` is the clk_smp mux output, driven to the west edge.

The ring tree starts at its own mux beside the east pins and is brought to
the mean arrival of the clk_core registers that take its data, by clock
delay cells at its mux output (two clkdlybuf4s50, about 1.7 ns at ss).
clk_ring has no phase relation to clk_core in the functional mode, so the
delay costs nothing there; but in the shift mode clk_scan reaches the ring
through its mux, and a ring tree 1.7 ns shorter than the core tree would put
every hop and every path from the ring into the core on a hold check
against that whole difference at ff.

A leaf whose register clock pins read over 140 ps at tt on global-route
parasitics is split between its driver and a copy of it, on the same input
net, each taking half of the pins. The split keeps the stage count of every
path, where a buffer in series would add one (run P26: 6,098 clock pins on
237 leaves were over when the leaves were filled to the full load). The
copy moves from beside its driver toward the centre of the pins that it
takes, as far as its input net's driver carries the longer input wire
within its slew-limited load: run P28's latest clk_mem sink sat behind a
copy beside its driver, on 1,004 um of wire, 0.483 ns at ss. The split
runs before the balance below, so that the balance measures the split
tree, and once more after it, since a delay cell's slower output edge
reaches the leaves.

Balance on routed parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage decides its balancing cells on the placement estimate, and
routing moves the arrivals: in run P28 the balancing cells sat on the
latest branches as well as on the earliest, and skew read 0.742 ns on
clk_core and 0.767 ns on clk_mem at global route. Balance is therefore
decided again twice, each time at the slow corner alone, with the gated
registers and the banks timed on clk_core from its port:

- At global route, ahead of every data repair: every balancing chain is
  taken out, each branch's latest sink is measured bare, and the latest
  bare branch, less 30 ps, sets the target. Each branch driver whose latest
  sink arrives more than 0.12 ns before the target, or more than 0.05 ns
  after it, gets the chain that comes nearest its shortfall, from a ladder
  of one or two cells (clkbuf_8 and clkdlybuf4s15, s18, s25 and s50, 0.30
  to 0.95 ns at ss from the Liberty, scaled by what the session measures for
  each and by what the branch's own chain gave). A net at the top of the
  tree over its driver's slew-limited load on its global-route parasitics
  gets the larger size that carries it, where there is one, and the
  clk_smp and ring muxes, which drive their trees' first nets once the
  chains are out, become mux2_8 like the core mux. Rounds repeat,
  each routed and estimated again, until no branch changes or four rounds
  have run.
- On the routed database, ahead of the routed repair: first the clock
  slew at the register clock pins is mended at tt on the detailed route's
  wires, by the same split of a leaf between two drivers, so that the
  balance sees it (in run P30 this repair came after the balance, with
  buffers in series, and put the latest clk_core sink 0.33 ns later). The
  trigger is the same 140 ps at any register clock pin on the extracted
  wires at tt; the copy is legalized with two free sites on each side, and
  its nets are routed in detail and extracted before the balance reads
  them. Each copy adds one buffer input to its branch net, which the
  balance then measures. Then
  two rounds of the same correction, each on the extracted wires of its
  input with sign-off's rules, with only the changed nets routed again. On
  the routed database a chain is judged by its delay from pin to pin, which
  leaves out the slower edge that a delay cell hands to its branch driver,
  so there only a branch more than 0.2 ns before its target, or 0.15 ns
  after it, is changed, while clk_smp's partners keep the tolerances
  above: run P30's first routed round, at the global route's tolerances,
  changed 203 of 338 branches, overshot by up to 0.18 ns and widened the
  spread from 0.618 to 0.738 ns. A clock pin that the routed rounds
  leave over 140 ps is split again in the routed repair's tt session, not
  given a buffer in series, and no balance follows that split: the
  final clock report is where it shows. Run P33x showed the limit of the
  split: where the copy cannot leave its driver's side (no load to spare
  on its input net), a pin far from the driver keeps its long wire (the
  ring leaf's lockup latch, 1,147 um away, 313.4 ps at tt). A leaf whose
  copy would stay more than 150 um from its pins' centre therefore gets
  the buffer in series at each group of its slow pins, at global route
  and on the routed database alike (probe P33y).

The branches that hold the clk_core registers exchanging data with
clk_smp are put 0.4 ns after clk_smp's latest sink, but no more than 0.4
ns before the latest branch's target, and the clk_smp tree is brought to
their mean, within 3.95 ns for its latest sink. With every branch at one
target, the first trial read clk_smp at 3.847 ns against its partners'
4.560 to 4.783 ns. The lead bounds the partners' share of clk_core's 0.6
ns of skew: in run P30 a partner branch left 0.17 ns short of its target
arrived 0.55 ns before the latest clk_core sink and set clk_core's skew.
The aim leaves the clk_smp ratio paths room for a routed chain's error:
at an aim of 0.5 ns run P33's routed clock sessions put partners up to
0.11 ns past their target and smp to core read 0.615 ns at ss, and at 0.4
ns (probe P33f, on the same database) 0.458 ns. Probe P33g, with a lead of
0.25 ns, put the partners at up to 4.53 ns with clk_smp at 3.85 ns, 0.68 ns
apart. A partner branch is judged against its target with
0.06 ns of tolerance (0.12 ns for the others at global route): at 0.12 ns
the same probe left clk_branch_buffer_2 0.11 ns short, clk_core's earliest
sink at global route. A chain shorter than 0.1 ns is never inserted, so a
bare partner up to 0.1 ns short stays bare; a partner with a chain that
is 0.06 ns off can get a different one. The ring tree
is brought to its partners' mean in the same rounds.

======================================  ==========================================
Target                                  Value
======================================  ==========================================
Insertion delay, clk_core               at most 3.5 ns
Insertion delay, clk_mem and clk_smp    at most 4.0 ns
Skew within each domain                 at most 0.6 ns
Skew at clk_core to clk_mem and         at most 0.6 ns, aim 0.3 ns
clk_core to clk_smp crossings
======================================  ==========================================

Skew is the difference of propagated clock arrivals at each corner, taken
in one analysis, because the 5% derate is already in every setup and hold
check. The clock generation flops are left out of the domain skew, since they
only make a clock, and their own setup and hold are listed by name in the
clock report. The ratio-path skew report also gives the derated difference.
Trees are balanced with the slow corner alone loaded, because with both
corners in one session a generated clock's latency mixes them.

Clock tree budget
-----------------

Every stage of the designed top of the tree is loaded so that its output
slew stays under the 150 ps clock slew limit at tt, and its delay is then
taken at ss. The figures below come from the kit's Liberty
(``sky130_fd_sc_hd__tt_025C_1v80.lib`` for slew,
``sky130_fd_sc_hd__ss_100C_1v60.lib`` for delay) through
``scripts/clock_budget.py``, and from a test wire of the clock rule drawn and
extracted with sign-off's rules by ``scripts/rule_wire.tcl``. The registers
take the rising edge, and every clock stage passes it as a rise, so the
budget uses the rise delay. The input slew is 120 ps at tt. At ss each stage
gets its own ss output slew at its input, as in a chain of equal stages.

Stages at their slew limit
~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  =========  ========  ========  ========  ========
Cell (arc)                      Input      Load at   Slew at   Rise at   Worse
                                pin (fF)   150 ps    ss (ns)   ss (ns)   edge at
                                           tt (pF)                       ss (ns)
==============================  =========  ========  ========  ========  ========
clkbuf_16 (A to X)              7.40       0.1334    0.227     0.424     0.434
clkbuf_8 (A to X)               3.92       0.0813    0.235     0.430     0.430
mux2_8 (A0 to X)                4.77       0.0790    0.240     0.494     0.772
sdlclkp_4 (CLK to GCLK)         4.28       0.0468    0.247     0.508     0.508
sdfrbp_1 (CLK to Q)             2.45       0.0155    0.246     0.875     0.971
sdfxtp_4 (CLK to Q)             1.78       0.0485    0.242     0.925     0.925
==============================  =========  ========  ========  ========  ========

The mux2_8's falling output is much slower than its rise (0.77 ns), which
matters only where a falling clock edge is used. sdfrbp_1 is the scan flop
of nearly every register (11,720 of run P20's 12,344 flops), and the two
divider flops are sdfxtp_4. A divider that drives only its mux over a short
wire (about 0.02 pF) takes 0.81 ns, which is where the earlier figure of
0.73 to 0.84 ns for a clock-to-output holds.

Rule wire
~~~~~~~~~

The clock rule doubles the width and the spacing on met4 (vertical) and
met5 (horizontal). A 1 mm wire of each, between two minimum-width
neighbours at twice the minimum spacing, extracts as follows with the rule
files that sign-off uses (max at ss, nominal at tt).

=======  ===========  ==========  ===========  ==========
Layer    ss ohm/um    ss fF/um    tt ohm/um    tt fF/um
=======  ===========  ==========  ===========  ==========
met4     0.2324       0.188       0.1710       0.177
met5     0.0242       0.131       0.0189       0.118
=======  ===========  ==========  ===========  ==========

Without neighbours the capacitance drops to 0.092 fF/um on met4 and
0.103 fF/um on met5 at ss, so the figures above are the ones to plan with.
Note that the met4 resistance is the rule file's one table value for that
layer, and a wider wire does not lower it in this extraction.

A span is the length of rule wire that a stage drives with the next
clkbuf_16's input and still meets 150 ps at tt. The wire's own resistance
adds almost nothing to the slew or the delay at these lengths.

=================  ==========  ==========  ==================  ==================
Driver             met4 span   met5 span   Elmore at ss,       Elmore at ss,
                   (um)        (um)        met4 span (ns)      met5 span (ns)
=================  ==========  ==========  ==================  ==================
clkbuf_16          712         1,068       0.012               0.002
mux2_8             404         607         0.004               0.001
sdlclkp_4          223         334         0.002               0.000
=================  ==========  ==========  ==================  ==================

The plan's 0.84 mm for a clkbuf_16 came from 0.15 fF/um. With the extracted
wire a vertical span on met4 is shorter (0.71 mm) and a horizontal span on
met5 longer (1.07 mm), so the trunk's repeaters must be spaced by the layer
of each leg.

Reach and stage count
~~~~~~~~~~~~~~~~~~~~~

The clk_core pin is on met2 at (260.1, 0.5) um on the south edge. In run
P20's placement the farthest registers by Manhattan distance are bank 7's
wrapper registers in the north-east corner
(``u_cube.g_bank[7].u_bank.rd_addr_q[0]_reg`` at 4,564 um, 2,410 um across
and 2,146 um up), and that bank's second SRAM clock pin is 4,619 um away.
86 registers lie beyond 3.6 mm and 41 beyond 4.0 mm. The horizontal leg
takes the mux's met5 span and two clkbuf_16 met5 spans. The vertical leg
takes three clkbuf_16 met4 spans and the branch driver's own span (223 um
for a gate on met4). So the farthest register needs the mux, five clkbuf_16
stages, the branch driver and the leaf driver. That is exactly the plan's
structure: mux, two trunk stages, the root group, one arm repeater and the
tap group, then the branch driver and the leaf driver. A register within
3.6 mm (for example 2.0 mm across and 1.6 mm up) needs one met4 span less.

Budget of the latest register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table puts every stage at its slew-limited load, so it is the upper
bound for the structure. The port's 0.041 ns is the delay of the
constraints' driving cell (buf_4) into the pin's net, as run P20's stage
breakdown shows. The wire row is the Elmore delay of the mux's span, two
met5 spans and three met4 spans, with 5 ps each for the branch and leaf
nets.

=======================  ==============  ==========  ========  ============
Stage                    Cell            Load (pF)   Slew at   Delay at ss
                                                     tt (ns)   (ns)
=======================  ==============  ==========  ========  ============
Port                     buf_4 driver    0.006       --        0.041
Core clock mux           mux2_8          0.0790      0.150     0.494
Trunk stage 1            clkbuf_16       0.1334      0.150     0.424
Trunk stage 2            clkbuf_16       0.1334      0.150     0.424
Root group               clkbuf_16       0.1334      0.150     0.424
Arm repeater             clkbuf_16       0.1334      0.150     0.424
Tap group                clkbuf_16       0.1334      0.150     0.424
Branch driver            clkbuf_16 or    0.1334 or   0.150     0.424 or
                         sdlclkp_4       0.0468                0.508
Leaf driver              clkbuf_16       0.1334      0.150     0.424
Wire                                                           0.052
**Ungated register**                                           **3.558**
**Gated register**                                             **3.642**
=======================  ==============  ==========  ========  ============

At the slew limit on every stage, the latest ungated register lands at
3.56 ns and the latest gated register at 3.64 ns, both over the 3.5 ns
target. With the reach limit of 3.6 mm one clkbuf_16 stage drops out and
they land at 3.12 and 3.21 ns, which leaves about 0.3 ns. The plan's
3.1 ns assumed 0.42 ns for the mux2_8, which the Liberty gives only at a
lighter load (0.31 ns rise at 0.02 pF with a 100 ps input slew). The
budget without the reach limit closes only if the upper stages run below
their limit. The mux can drive a short wire to the first trunk stage
(0.31 ns, about 0.18 ns saved), and a stage that feeds a group over a
short wire is quicker (0.32 to 0.37 ns for four to eight inputs, below).
Ungated branch drivers are matched to the gate's 0.51 ns, so every register
lands near the gated figure, and the balancing's delay cells get only the
residue. Run P20's trunk stages, on default wires, took 0.34 to 0.38 ns at
0.08 to 0.13 pF, which agrees with this table.

Group input nets and the tap arm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A root or tap group is N clkbuf_16 cells placed together, whose inputs form
one net with the wire that feeds it (met5 at 0.118 fF/um at tt).

======  ==========  ==========  ============  =============
N       Feed (um)   Load (pF)   Slew at tt    Rise at ss
                                (ns)          (ns)
======  ==========  ==========  ============  =============
4       50          0.0355      0.058         0.316
4       200         0.0532      0.074         0.337
4       840         0.1287      0.146         0.419
8       200         0.0828      0.102         0.369
22      50          0.1686      0.184         0.463
22      200         0.1863      0.201         0.482
22      840         0.2619      0.274         0.560
======  ==========  ==========  ============  =============

A root group of four is easily fed by the last trunk stage. A tap group of
about 22 cells is not: its inputs alone are 0.163 pF, over the clkbuf_16's
0.133 pF, so one arm cannot drive it within 150 ps at any length. One
clkbuf_16 feeds at most 17 group inputs over 50 um of wire, 14 over 200 um
and 4 at the end of a full 840 um arm. The flow therefore splits a region
whose tap would need more than 12 cells (0.09 pF of inputs, setting
``CTS_TAP_INPUT``), and gives each root arm a repeater close to its tap.

Leaf clusters
~~~~~~~~~~~~~

A leaf driver (clkbuf_16, 0.1334 pF at the limit) drives N scan flop clock
pins (2.45 fF each) and about 0.75 x sqrt(N) x D of met3 at 0.215 fF/um for
a cluster of diameter D.

========  ============  ================  ================
Sinks     Pins (pF)     Wire left (um)    Diameter (um)
========  ============  ================  ================
20        0.0490        392               117
25        0.0613        335               89
30        0.0735        278               68
35        0.0858        221               50
========  ============  ================  ================

The flow clusters by load rather than by a fixed count: a cluster is
halved until its pins and its estimated wire (the bounding box's half
perimeter, or 0.35 x sqrt(N) times it where that is longer) fit 85% of the
clkbuf_16's 0.133 pF at 0.18 fF/um, with at most 45 sinks. Filled to the
full load, the leaves read 10 to 30% more at global route and passed the
slew limit (run P26). The estimate is
pessimistic: the leaf nets on run P20's latest paths were 0.059 to 0.064 pF
against the 0.109 pF that it gives for 25 sinks within 60 um.


Power grid
----------

The grid uses met1 rails under the standard cell rows, met4 vertical straps
and met5 horizontal straps. Met5 straps run over the macros and join their
met4 supply stripes. The chip grid feeds the block at the strap ends on its
edges, and the IR analysis is fed at the same points. No grid is drawn
below met5 inside the keep-out.

Static drop is at most 3% per rail (48 mV at 1.60 V), with each SRAM taken
at 5 mW at 37.5 MHz (40 mW for the eight) and the logic at the power from
the workload run's activity. When the block sits in a hierarchy, the 3% is
shared between the levels, since their drops add.


Scan
----

Every flop is a scan flop, the divider flops included. There are eight
chains (``scan_in[7:0]``, ``scan_out[7:0]``) of near-equal length, stitched
by placement after global placement. A lockup latch is inserted where a
chain passes from one clock branch to another, and no chain ends on the
first stage of a synchronizer. In shift mode every flop runs on clk_scan and
both resets are held inactive. A scan shift simulation pushes a pattern
through every chain. It gives every flop 1 ns from clock to output and the
clock network no delay, so it checks the order and length of each chain and
that the lockup latches and clock gates pass the pattern in shift. The
timing of each hop is left to sign-off's shift-mode setup and hold.

The flow stitches the chains on the placed database. Flops are grouped by
clock branch in this order: the core tree, the clk_smp divider flops with
the flop that retimes their clear, the ring, the Doppler gate, the peak gate,
the nine clk_mem gates and clk_smp. Within a branch they
follow a serpentine through horizontal bands of the die, so each hop is
short. The whole sequence is cut into eight runs of equal flop count (1,543
or 1,544 flops), and a cut never separates a synchronizer's first stage
from its second, which follows it directly. The lockup latch
(``sky130_fd_sc_hd__dlxtn_1``) is gated by the launching flop's clock and is
transparent while that clock is low. The segment through the divider flops
has a latch at both ends, because they are clocked from the core clock mux
ahead of the trunk, about three nanoseconds before the registers around
them, and the latch after them stays beside them. No chain starts or
ends on the dividers or on the ring, because the scan ports are timed
against the mean clk_core arrival in both modes.

The scan inputs keep their setup and hold checks in the functional mode.
The hops between the ring and a clk_core branch are bounded like the ring
crossings, by one clk_core period with no hold check, by names that only
the stitched database has (``scan_ring_lockup_*``), in a second SDC of the
functional mode.
