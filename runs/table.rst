Run table
=========

One row for each flow run that decided something. Timing is at the slow
corner (ss, 1.60 V, 100 C) in the func mode unless a row says otherwise, and
hold at the fast corner. From the clock tree on, timing is read with
propagated clocks, one corner a session. The overflow of the stopped P6 row
is that of a two-iteration global route of its tree database. Area is the
standard-cell area without fill, decap or taps (P5 on: the placed database,
scan flops and placement buffers included; earlier rows give the
synthesized area). A record of each run, with its report lines, is in this
folder under the run's name.

.. table::

   =====  ========  ==========  ============  ==========  =========  =========  ========  =====  ==========
   Run    Commit    Stage       WNS (ns)      TNS (ns)    Hold (ns)  Overflow   DRC       Util   Area (um2)
   =====  ========  ==========  ============  ==========  =========  =========  ========  =====  ==========
   P1     e6c86f2   place       +0.127        0.000       +0.125     not run    not run   47.6%  735,000
   P2     1430643   stopped     not run       not run     not run    not run    not run   44.9%  not run
   P3     e890970   failed      not run       not run     not run    not run    not run   44.9%  not run
   P4     18c5f55   place       -0.973        -2.033      +0.128     not run    not run   47.8%  707,327
   P5     de0effc   place       +0.277        0.000       +0.124     not run    not run   47.7%  895,860
   P6     48d4841   place       +0.138        0.000       +0.114     not run    not run   47.8%  897,253
   P6     d45017b   CTS         -0.023        -0.023      +0.038     not run    not run   49.2%  993,816
   P6     dd5741e   stopped     not run       not run     not run    15,239     not run   49.2%  993,816
   P7     d3e708c   failed      not run       not run     not run    not run    not run   45.0%  not run
   P7b    8897e34   failed      not run       not run     not run    not run    not run   45.0%  not run
   =====  ========  ==========  ============  ==========  =========  =========  ========  =====  ==========
