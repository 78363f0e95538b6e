Probe P34b: the second routed clock round against its own prediction
====================================================================

``branch_measure.tcl`` measures every branch of the clock balance
(``flow/clock_balance.tcl``) on one database at ss, on the parasitics that
the routed repair extracted for it, and writes one line a branch: name,
earliest and latest sink (ns), sink count, the chain's delay from pin to
pin (ns) and its cells. ``branch_compare.py`` reads two such tables (the
round's input and output), the ladder (``CLOCK_BALANCE_CELLS`` in
``flow/config.mk``) and the scale factors that the round printed
(``CLOCK-BALANCE-CELL`` lines of its log), and groups the changed branches
by whether their old chain held a clkbuf_8.

Run from a clone's root, with the flow's settings (as ``make`` exports
them) and a build folder that links the run's ``kit``::

    make --eval "probe: ; PROBE_DB=DB PROBE_SPEF=SPEF PROBE_OUT=TABLE \$(OPENROAD) runs/P34b/branch_measure.tcl" probe THREADS=2 BUILD=SCRATCH
    python3 runs/P34b/branch_compare.py BEFORE AFTER ROUND.log flow/config.mk

The tables of run P34 (``7_2_eco_clock.odb`` and ``7_3_eco_clock.odb``)
are not committed; ``runs/P34-rtl-repairs-layout.rst`` gives the result.
