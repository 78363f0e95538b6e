Comacchio-BRX interface
=======================

This document gives what is seen at the ports and registers of ``brx``,
fully enough to verify the block from. A burst is started by a strobe on
``burst_start``, its samples arrive on ``adc_data`` with the forwarded
converter clock ``adc_clk``, and its peak list leaves as one to eight 48-bit
words on ``rpt_data``. Settings are written and read over the byte-wide
register ring. The algorithm behind the report words is given in
*Comacchio-BRX block specification*.

The module has one parameter, ``LANES`` (10 to 16, default 10), the number
of delay lanes per element. A burst then takes
``NSAMP = 1024 + 2(LANES - 1)`` samples.


Ports
-----

Ports appear in the module header in the order of this table. Budgets are
input and output delays at the port relative to the named clock. Minimum
delays not listed are 0 ns. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF.

=====================  ====  =====  ==================  ===========================  =====================
Port                   Dir   Width  Clock               Budget                       Edge
=====================  ====  =====  ==================  ===========================  =====================
``clk_core``           in    1      75 MHz, 13.333 ns                                south, beside keep-out
``rst_core_n``         in    1      asynchronous                                     south
``adc_clk``            out   1      forwarded clk_smp                                west
``adc_data``           in    64     clk_smp             input 4.0 ns min, 24.0 max   west
``burst_start``        in    1      clk_core            input 5.3 ns max             north
``rpt_data``           out   48     clk_core            output 6.0 ns                north
``rpt_valid``          out   1      clk_core            output 6.0 ns                north
``rpt_ready``          in    1      clk_core            input 5.3 ns max             north
``clk_ring``           in    1      10 MHz, 100 ns                                   east
``rst_ring_n``         in    1      asynchronous                                     east
``ring_data_in``       in    8      clk_ring            input 40 ns                  east
``ring_frame_in``      in    1      clk_ring            input 40 ns                  east
``ring_data_out``      out   8      clk_ring            output 40 ns                 east
``ring_frame_out``     out   1      clk_ring            output 40 ns                 east
``clk_scan``           in    1      25 MHz, 40 ns                                    east
``scan_mode``          in    1      static                                           east
``scan_en``            in    1      clk_scan            input 8.0 ns                 east
``scan_in``            in    8      clk_scan            input 8.0 ns                 east
``scan_out``           out   8      clk_scan            output 8.0 ns                east
=====================  ====  =====  ==================  ===========================  =====================

``adc_clk`` is clk_smp taken from its clock mux (see *Clocks*). In shift
mode it follows ``clk_scan``. The scan ports are used only in shift mode
(``scan_mode`` = 1). In shift mode every flop is clocked by ``clk_scan`` and
both resets are held inactive. With ``scan_en`` = 1 each flop takes its scan
input, and with ``scan_en`` = 0 (a capture cycle) it takes its functional
input at the rising edge of ``clk_scan``. ``scan_out`` is low until the
chains are stitched, and ``scan_in`` is unused before that.


Clocks
------

The logic counts clk_core cycles with a two-bit phase counter. The phase
entered at a rising clk_core edge is 0 where ``adc_clk`` rises, so the
phase can be told at the ports. The two clocks made from clk_core keep to
that count.

=========  ==============================================  =================================================
Clock      Made by                                         Waveform
=========  ==============================================  =================================================
clk_mem    clock gates on the clk_core tree, one at each   the clk_core high time (6.667 ns) passed at the
           bank and one at the beamspace, all opened by    edges that enter phases 0 and 2, then low for
           one enable register                             20 ns
clk_smp    clk_core divided by 4 in two flops, then a      high from the edge that enters phase 0 to the one
           clock mux, forwarded as ``adc_clk``             that enters phase 2 (26.667 ns), then low as long
=========  ==============================================  =================================================

The banks' read data follows the falling edge of clk_mem and is registered
at its next rising edge, which is why clk_mem is high for only a quarter of
its period. clk_mem has no port. Out of reset, two rules hold for it at
every edge, and assertions in the clock unit check both: a gate output
rises only while clk_core is high and falls only while it is low, so no
pulse is ever shorter than the clk_core high time, and the gate enable is
high exactly in phases 1 and 3, so the pulses start where the phase counter
enters 0 or 2. No ``adc_clk`` pulse or low time is ever shorter than two
clk_core cycles, and only a core reset makes a low time longer.


Samples
-------

The converters launch a 64-bit word on every rising edge of ``adc_clk``,
and the block captures it at the next one. Element ``e`` (0 to 7) sits at
``adc_data[8e+7:8e]``, with I in ``[8e+7:8e+4]`` and Q in ``[8e+3:8e]``,
both 4-bit two's complement (-8 to +7).


Burst start
-----------

``burst_start`` is a one-cycle strobe, sampled by an input flop at clk_core
edge ``E``. The block accepts it at ``E+1`` when it is idle, bursts are
enabled (control bit 0) and the core is out of reset. Any other strobe is
ignored, as given under *Where requests meet*.

Sample 0 is the word that the capture register takes at the first rising
edge of clk_smp at or after ``E+2``. Seen at the ports, it is the word that
the converter launches on the first rising edge of ``adc_clk`` that comes no
earlier than two clk_core cycles before ``E``. With ``q`` the phase entered
at ``E`` (``q = 0`` when ``adc_clk`` rises at ``E``):

=========================  ======================  ============================
Phase entered at ``E``     Sample 0 captured at    Sample 0 launched on the
                                                   ``adc_clk`` edge at
=========================  ======================  ============================
0                          ``E+4``                 ``E``
1                          ``E+3``                 ``E-1``
2                          ``E+2``                 ``E-2``
3                          ``E+5``                 ``E+1``
=========================  ======================  ============================

The burst then takes samples 0 to ``NSAMP-1`` on consecutive ``adc_clk``
edges. Every sample of difference moves the reported delay by one lane
(53.3 ns, about 16 m), which is why the rule is exact.


Report
------

A list is one to eight words, largest magnitude first. A list with no
candidate is one word with the empty flag set.

=======  ==================================================================
Bits     Field
=======  ==================================================================
47:32    magnitude, 16-bit unsigned
31:29    beam
28:25    delay (lane)
24:20    Doppler bin (0 is zero Doppler, 31 is one bin below)
19:17    rank, 0 for the largest
16       last word of the list
15:8     burst number, accepted bursts since core reset modulo 256, the
         first burst being 1
7        empty list (magnitude, beam, delay, bin and rank are then 0)
6        list cut (more than eight candidates were found)
5:0      zero
=======  ==================================================================

Equal magnitudes are ranked in cell order, that is by lower bin, then lower
delay, then lower beam. Burst number, empty and cut are the same on every
word of a list.

A word moves at a clk_core edge where ``rpt_valid`` and ``rpt_ready`` are
both high. While ``rpt_valid`` is high and ``rpt_ready`` low, ``rpt_data``
and ``rpt_valid`` hold. ``rpt_valid`` does not wait for ``rpt_ready``, and
the words of one list may have idle cycles between them. The last word of a
list is taken within 6,000 clk_core cycles of the edge at which the capture
register takes sample 1023, provided ``rpt_ready`` stays high.


Register ring
-------------

The ring is byte-wide on clk_ring. A frame is four beats on consecutive
cycles, with ``ring_frame_in`` high on the first only.

=====  =========================================
Beat   Contents
=====  =========================================
0      node ``[7:4]``, command ``[3:0]``
1      register address
2      data ``[15:8]``
3      data ``[7:0]``
=====  =========================================

The node id of ``brx`` is ``4'hB``. Command ``4'h1`` is a write and
``4'h2`` a read. Every beat, with its frame bit, leaves on
``ring_data_out`` and ``ring_frame_out`` one clk_ring cycle after it
arrived. On a read addressed to ``brx``, beats 2 and 3 leave carrying the
register's value instead. Both bytes are taken from the register at the
edge that samples beat 2. A write takes effect on beat 3. Frames for other
nodes and other commands pass unchanged. A frame bit during a frame starts
a new frame at that beat. The cut frame has no further effect, so a write
cut before its beat 3 is not taken and a read cut before its beat 3 is not
answered from there on. Writes to the status register or to unused
addresses are ignored, and reads of unused addresses return 0.

=============  =================  ===========  ===============================================================
Address        Register           Reset        Notes
=============  =================  ===========  ===============================================================
0x00 to 0x07   beam rate 0 to 7   0            16-bit two's complement chirp rate of the beam
0x08 to 0x0F   threshold 0 to 7   0            16-bit unsigned, a candidate must be strictly above it
0x10           code seed          ``ACE1``     a written 0 is stored as ``ACE1`` and sets the zero-seed flag
0x11           window start       0            10 bits, ``[15:10]`` read 0
0x12           control            ``0001``     bit 0 enables bursts, writing 1 to bit 1 clears the flags
                                               (bits 15:1 read 0)
0x13           status             (see text)   read only
=============  =================  ===========  ===============================================================

The status register holds the burst count in ``[7:0]`` (accepted bursts
since core reset, modulo 256), the overrun flag in ``[8]``, the early-strobe
flag in ``[9]``, the zero-seed flag in ``[10]`` and the dropped-write flag
in ``[11]``. Other bits read 0. The flags are sticky until cleared through
control bit 1 or by a reset, as follows.

===============  ====================================================  ==========================
Flag             Set when                                              Also cleared by
===============  ====================================================  ==========================
overrun          a finished list waits because the previous list has   core reset
                 not left
early strobe     a strobe arrives while the block is not idle          core reset
zero seed        the seed is written as 0                              either reset
dropped write    a write to 0x00 to 0x12 has its beat 3 sampled while   ring reset
                 the configuration is in reset
===============  ====================================================  ==========================

The status value crosses from the core through synchronizers, so a read
can show an event up to four clk_ring cycles late. The synchronizers take
the value at about the clk_ring edge that samples beat 0, and a read meets
the acceptance of a burst when the burst is accepted near that edge. It
then returns either the old or the new count, and which of the two is free.
Because the count crosses in Gray code, only one of its bits changes at a
time, and both bytes are taken at one edge, so a read never mixes the two
counts. A read whose beats 0 to 2 meet the assertion of a core reset can
return any value.

A ring read returns the last value written over the ring (or the reset
value), whether or not a burst has used it yet. A burst uses the settings
that stood when it was accepted, for the whole burst.


Where requests meet
-------------------

**Ring writes during a burst.** The write is taken into the core's staging
copy at once, but the copy that bursts use is only loaded in the cycle that
hands a list to the report and while the block is idle, and never in the
cycle that accepts a strobe. So the running burst
uses none of the writes made during it, and the next burst uses all of
them. Several writes during one burst, to one register or to several, all
reach the next burst, the last write to each register winning, and this
holds for writes in back-to-back frames too. A write whose
beat 3 is sampled more than 10 clk_core cycles before ``E`` applies to that
burst, and one sampled at or after ``E`` applies to the next. In between the
order is free, but each write is taken whole.

**Ring write and ring read of one register.** Frames follow one another, so
a write and a read never meet in one cycle. A read in the frame right after
a write returns the new value, even though the core may not have taken the
write yet.

**Burst-start strobe while busy.** A strobe that arrives while the block is
capturing, processing or waiting to hand over a list is ignored and sets the
early-strobe flag. The running burst and its list are not affected. A strobe
while the block is idle with bursts disabled, or while the core is in reset,
is ignored without a flag. The block is idle again from the edge at which it hands the
finished list to the report, which is the clk_core edge before ``rpt_valid``
rises with the first word of that list. A strobe sampled at that edge or
later starts the next burst while the list goes out, and one sampled at an
earlier edge is ignored and flagged. This holds with the port free too, so
a strobe sampled at the edge just before the hand-over is ignored and sets
the early-strobe flag, and the list goes out at its usual time.

**Report backpressure while the next list is ready.** The list on the port
leaves completely first. The next list waits, unchanged, and the overrun
flag is set. No list is dropped, reordered or merged. While a list waits
the block is not idle, so strobes are ignored as above. ``rpt_valid`` rises
with the waiting list's first word at the second clk_core edge after the
edge that takes the last word of the list before it, and the block is idle
from the edge between the two.

A list also waits when it is finished at the very edge that takes the last
word of the list before it. Here a list is finished at edge ``F`` when, on
a free port, it would be handed over at ``F`` and ``rpt_valid`` would rise
at ``F+1``. If the last word before it is taken at ``F``, the list waits one
cycle, so the overrun flag is set and ``rpt_valid`` rises at ``F+2``. If
that word is taken at ``F-1`` or earlier, the port is free at ``F``, no flag
is set and ``rpt_valid`` rises at ``F+1``.

**Flags clear and a new flag event.** A write of 1 to control bit 1 clears
the flags at once, during a burst too, rather than waiting for the block to
be idle like the settings. The early-strobe and overrun flags are kept in
the core, where a clear can meet a new event (a strobe sampled while busy,
or a finished list that must wait). An event at a clk_core edge before the
clk_ring edge that samples beat 3 of the clearing write is cleared, and an
event five or more clk_core cycles after that clk_ring edge is kept. In
between the order is free. The zero-seed and dropped-write flags change only
on ring frames, which never overlap. A flags-clearing write that arrives
while the configuration is in reset is dropped like any other write. It
clears nothing and sets the dropped-write flag, and control bit 0 keeps its
reset value.

**Port 0 and port 1 of one bank.** Port 0 only writes and port 1 only
reads, with separate address paths. They never address one word in the
same cycle. The Doppler engines read row ``d+1`` while writing row ``d``,
the search pass 1 likewise, and pass 2 only reads. An assertion in the bank
wrapper checks this.

**Doppler and search write-back.** The two engines serve disjoint banks.
The search starts only after the last Doppler write has been taken by the
banks, and pass 2 only after the last pass 1 write, so their write-backs
never meet.

**Not checked by the testbench.** The testbench simulates the RTL without
delays, where a synchronizer always resolves the same way for a given
alignment of the clocks. It meets each free case of this document at one
or two alignments and accepts either outcome there. These are a status read
with the burst accepted within a cycle before and after the edge that
samples beat 0, a write that disables bursts sampled 1 to 2 and 8 to 9
cycles before the strobe edge, and a strobe 2 to 3 cycles after a flags
clear. The other outcome at those alignments and the rest of each window
are not simulated. Nor is a synchronizer that resolves late, so the rule
that a status read outside a core reset's assertion never mixes two counts
rests on the Gray code and on the crossings check.


Resets
------

Both resets are active low and asserted asynchronously, except that the
ring reset asserts the core side of the configuration through a
synchronizer, as given under *Ring reset alone*. Each is released
through a two-flop synchronizer in its own clock domain, and each can act
alone. In shift mode ``scan_mode`` holds both inactive.

==============  =======================================  ===========================
Reset           What it clears                           Minimum low time
==============  =======================================  ===========================
``rst_core_n``  every register on clk_core, clk_mem      8 clk_core cycles (107 ns)
                and clk_smp, and the whole
                configuration in both domains
``rst_ring_n``  the ring node, and the whole             2 clk_ring cycles (200 ns)
                configuration in both domains
==============  =======================================  ===========================

The SRAM contents are not cleared, and nothing reads a word before the
burst writes it.

**Core reset alone.** The sequencer returns to idle, and a burst in
progress is abandoned without a report. ``rpt_valid`` goes low at once and
a partly sent list is lost. The burst count, the overrun and early-strobe
flags and the zero-seed flag are cleared. ``burst_start`` is ignored during
the reset, and the core is out of reset from the third rising edge of
clk_core after ``rst_core_n`` rises, so a strobe sampled at that edge or
later is accepted, and one sampled at the first or second edge is ignored.
The ring keeps passing beats, but writes are dropped (and flagged) and
reads return the default values (status reads its current value) until
the ring side of the configuration
leaves reset, two clk_ring edges after ``rst_core_n`` rises.

Below, E1 is the first rising clk_core edge after ``rst_core_n`` falls and
R1 the first after it rises, and E2, R2 and so on follow them. The clk_mem
gate enable and the clk_smp divider's clear are taken by flops at those
edges, and never straight from the reset pin, so a reset can neither cut a
pulse short nor start one late.

**Divided clocks in a core reset.** E1 still runs both clocks as usual,
counting phases on from before the reset. clk_mem pulses at E1 if E1 would
enter phase 0 or 2, and gives no pulse after it. ``adc_clk`` rises at E1 if
E1 would enter phase 0, finishes a pulse that has started or starts there,
and is low from E3 on. Each such pulse runs its full two cycles. The core
reset must therefore be held across at least three rising edges for
``adc_clk`` to stop, and the minimum of eight cycles covers that. The phase
counter stands at 2 from the start of the reset, enters phase 3 at R3 and
phase 0 at R4. Both clocks restart at R4: ``adc_clk`` rises there, and
clk_mem pulses there and every second edge after. For example, a strobe
sampled at R3 enters phase 3, so by the table under *Burst start* its
sample 0 is the word launched on the first ``adc_clk`` rise after the
reset, at R4.

**Ring reset alone.** ``ring_data_out`` and ``ring_frame_out`` are 0 and
incoming beats are ignored during the reset. The node leaves reset at the
second clk_ring edge after ``rst_ring_n`` rises, so it takes a frame whose
beat 0 is sampled at the third edge or later. The core's staging and working
copies return to their defaults at the second or third clk_core edge after
``rst_ring_n`` falls, because the core side of the configuration takes the
ring reset through a two-flop synchronizer, so they change only at clk_core
edges and a strobe is accepted or ignored whole. A burst in progress continues and
its list is delivered complete and well formed, but its contents are free,
because the steps after the reset use the default settings. The next burst
uses the defaults unless it is written again.

**Both resets together.** When ``rst_core_n`` and ``rst_ring_n`` rise at
the same time, each side leaves reset as it does alone. A strobe sampled at
the third rising clk_core edge after the release is accepted. A frame whose
beat 0 is sampled at the third clk_ring edge is taken, because the ring side
of the configuration leaves reset at the second clk_ring edge, together with
the node. A read in that frame is answered and a write in it is applied. If
a burst has been accepted by then, the write reaches the core during that
burst and applies to the next one.

**Configuration reset.** Either reset clears the whole configuration
crossing on both sides: the ring copy, the held address and data, the
toggle, the core's toggle synchronizer and last-seen value, the staging and
working copies, and the zero-seed flag. Without it, a core reset alone
after an odd number of writes would leave the ring toggle at 1 while the
core's last-seen value returns to 0, and the core would copy the stale held
write again after release. One register would then hold a replayed value
while the rest held defaults.

No port accepts a transfer while the logic behind it is in reset.
``burst_start`` and ``adc_data`` are ignored and ``rpt_valid`` is low during
a core reset, and ring beats are neither taken nor passed during a ring
reset.
