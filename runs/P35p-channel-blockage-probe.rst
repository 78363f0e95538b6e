P35p: a soft blockage over each channel between banks
=====================================================

Probe P35p asks whether keeping global placement out of the channels
between banks removes the detours that left run P34's setup and slew
misses (``runs/P34-rtl-repairs-layout.rst``, probe P34b). It is the flow
of commit bc670de with one change in ``flow/floorplan.py``: each of the six
channels between two banks gets one soft placement blockage over its whole
length, where before only its two 30 um ends had one. The channels below
and above each column keep their end blockages. It ran ``make
route-global`` from an empty build folder at **six threads** (beside P34's
sign-off), so its figures are not those of the flow's pinned eight
threads, and it stops at global route.

========================================  ====================  ====================
Figure                                    P34                   P35p
========================================  ====================  ====================
logic cells in the six channels, placed   4,488                 609
  of them more than 60 um from both ends  4,002                 573
setup at ss after placement (clk_core)    -0.162 ns             +0.222 ns
global route, setup at ss before repair   -1.006 ns, 278        -0.810 ns, 115
                                          slew and 57           slew and 26
                                          capacitance pins      capacitance pins
global route, after the last session      setup 0.000 ns,       setup 0.000 ns,
                                          13 slew and 1         0 slew and 0
                                          capacitance pins      capacitance pins
global route, overflow                    0                     0
clock balance at global route, spread     0.614 ns              0.311 ns
  of the branch maxima
placement stage time                      1,335 s (8 threads)   1,446 s (6 threads)
global route stage time                   1,441 s (8 threads)   955 s (6 threads)
========================================  ====================  ====================

The channel counts come from ``runs/P34b/channel_cells.py`` on each run's
``3_place.odb``. The 609 cells that stay in the channels are there despite
the blockage, which is soft: global placement keeps out of it, and the
legalizer and the repairs may still place cells there. Which of them are
the banks' wrapper registers was not counted.

The floorplan check (``make check``) passes on the probe's stitched
database (9 passed, 0 failed).

``make clock-report`` on the probe's global route
(``runs/P35p-grt-clock-report.txt``, estimated parasitics), in ns at ss,
against P34's at the same stage (``runs/P34-grt-clock-report.txt``):

==============================  =====================  =====================
                                P34                    P35p
==============================  =====================  =====================
clk_core insertion / skew       5.087 / **0.680**      4.696 / 0.282
clk_mem insertion / skew        5.131 / **0.773**      4.757 / 0.430
clk_smp insertion               3.924                  **4.303**
clk_ring skew                   0.533                  0.260
core to mem                     -0.638 to **0.722**    -0.281 to 0.269
mem to core                     -0.210 to 0.411        -0.281 to 0.322
core to smp                     -0.505 to -0.485       -0.290 to -0.276
smp to core                     0.511 to **0.679**     0.168 to 0.289
==============================  =====================  =====================

Every skew and ratio-path figure passes at ss and ff, and clk_core's and
clk_mem's insertion is 0.39 ns shorter than P34's, still over the 3.5 and
4.0 ns targets. clk_smp's insertion misses its 4.0 ns target, which P34
met: its latest sink sits behind the divider ``u_clocks.divider_smp_reg``,
whose output net (0.164 pF, 856 um of half perimeter) takes 1.169 ns
through the flop and hands on 0.734 ns of slew. The divider's placement
was not compared with P34's.

Not judged: the detailed route, the routed repair and sign-off. Commit
0176869 makes the change the flow's.
