M1: the design as Yosys reads it
================================

The first mutant check (``signoff run signoff/brx.toml --only
mutants,coverage``, commit e6c86f2) stopped before drawing any mutant,
because the unmutated design as Yosys reads it failed the workload run::

   error run: with no mutant on, run test=workload of brx_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL, after: FAIL case workload burst 1
   word 0: expected 105928300100 (mag 4185 beam 1 delay 4 bin 3 ...), seen
   08e028700140 (mag 2272 beam 1 delay 4 bin 7 ... cut 1)

Every run failed the same way except dense and divider, whose beam rates
are zero. A wrong Doppler bin with the right beam and delay pointed at the
beam rates, so the configuration path was the first suspect. Keeping the
SRAM's behavioural model out of the mutant build (it needs its delays) did
not change the result. We then rebuilt the testbench with one unit at a time
replaced by its own Yosys reading (``read_slang; proc; flatten``): the
sequencer, capture, code replica, correlator, beamspace, peak search, cube,
clocks, report and ring node all passed, and only ``brx_config_sync`` failed.

Its staging copy was written through a part-select with a variable index
(``staging_rates[16*held_addr[2:0] +: 16] <= held_data``) inside a block
with an asynchronous reset, which Yosys and the simulator read differently.
The write now decodes the address with constant part-selects in a loop. The
same unit test then passed, and so did the mutant check's unmutated runs.

.. table::

   ================================  =================  =================
   Check                             Before             After
   ================================  =================  =================
   Bench on the RTL                  12 of 12 pass      12 of 12 pass
   Bench on the Yosys reading        2 of 12 pass       12 of 12 pass
   Coverage                          pass               pass
   Mutants, all / control            not drawn          22 of 30 / 18 of 20
   ================================  =================  =================

Note that synthesis reads the RTL the same way, so the netlist of the
earlier commits would have taken wrong beam rates. No netlist simulation has
run yet, so nothing else of this kind has been ruled out.
