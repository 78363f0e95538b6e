Run table
=========

One row for each flow run that decided something. Timing is at the slow
corner (ss, 1.60 V, 100 C) in the func mode unless a row says otherwise, and
hold at the fast corner. From the clock tree on, timing is read with
propagated clocks, one corner a session. The overflow of the stopped P6 row
is that of a two-iteration global route of its tree database; P8a's is that
of a global route of its placed database. The stopped P8 row is the
two-corner session's own report, and the GRT row is the route stage's own
two-corner report at global-route parasitics; -- marks a figure not read.
P8a is commit 06e5729 with the corridor of 18279b2. P12r signs off P12's
detailed route before antenna rounds, fill and routed repair (its DRC failed
for want of filler cells); P12e signs off P12's database after the routed
repair (hold: shift mode at ss); P15s signs off P15's database after the
routed repair's shift session, before its check sessions (hold: shift mode
at ff); P16p places P15's floorplan with
routability-driven placement and was judged by pin density only; P17p times
the placement stage step by step on P15's floorplan; P18p carries P16p's
placement through the trees to global route. P19 is P15's database with
the routed repair's second pass (its stopped row: the first attempt, whose
tidy session read +0.025 ns before the three-corner shift session was
found to misjudge ff hold); P20 is the same with the tidy session's driver
sizing, and its verdict is SIGNOFF OPEN (mutants); P21 is the release run at tag
``v1.0``, every stage reused from P20 by its stamp. P12a and P12 place
the flat netlist; P13 (branch ``clocks-gated``) and P14 (branch
``cts-clones``) are clock tree probes, P14 on P12's stitched database; their
CTS rows are the tree stage's own two-corner setup after repair and the
fast-corner hold after its hold session. P24 places P20's floorplan with
the ring fence, cut corridor rows and padded dechirp tables (main's old tree
stage). P25a and P25 carry the gated clk_mem RTL through the designed tree
to global route, P25a on release 1.0's floorplan while the tree script was
being corrected, P25 with the flow of commit 31f5a18 on six threads; their
CTS hold is the fast-corner functional hold after the tree's hold session. P26a is the tree of commit
6815426 without its leaf margin and crossing target on P25's stitched
database; its GRT row is global route's first session after its setup
repair, and its hold the ff functional session's. P27 is ``make signoff`` from an
empty build folder in one session, its final stages at commit fc581a6
(the tree stage at b1d2666, the detailed route at 5dd731a, each reused by
its stamp); its GRT row is global route's last session, and its hold
the ff functional session's. P28 is the same for release 1.1, its stages
at 562535f (to the tree) and 2600200 (global route on) and its checks at
1e64d22; its sign-off WNS is the latch ``scan_lockup_1_0``, which borrows
time (the worst register path is +0.027 ns). P30 and P31g carry P28's
tree database through global route with the clock balance of commits
9623dcf and e762419, each in a clean clone; their GRT rows are read as
P28's. P30's sign-off row is its routed repair and checks at 880a94d. P33
is ``make signoff`` from an empty build folder at 0cce949, the attempt at
release 1.2, which stopped in its routed repair's eleventh session
(RSZ-0074); its GRT row is read as P28's. P33x carries P33's database on
from the tenth routed repair session with the scripts of 7c2e09a; its
sign-off row is that database's (its TNS was not read). P34 is ``make
signoff`` from an empty build folder at af2a8b8, the first layout of the
repaired RTL; its GRT row is read as P28's, and its sign-off row is its
final database after a routed repair that was stopped once and resumed in
the next session from its build folder, with checks at bc670de. P35p is
the flow of bc670de with a soft blockage over each channel between banks,
from an empty build folder to global route at six threads; its place row
is the placement timing stage's, its GRT row is read as P28's. P36 is
``make signoff`` from an empty build folder at 2a2cfa2 with that blockage,
stopped once by hand in its detailed route and resumed in the next session
from its stamps; its GRT row is read as P28's, and its sign-off row has
its checks at 3dd015c and its WNS the latch ``scan_lockup_1_0`` (the worst
register path is +0.026 ns). P36r is ``make gds`` at 6994831 from an
empty build folder, P36's stages again, stopped in its antenna stage once
the GDS antenna check had measured its detailed route; its GRT row is
read as P28's. P37 is the flow with the run-time cell LEF whose diode has
no gate area, and jumpers before diodes at global route, from an empty
build folder; its global route ran four times and its row is the fourth,
at 08427b7 (``runs/P37-antenna-model.rst``). Its ECO row is the first
antenna session of the routed repair of 0033df9, at ss on that session's
estimate (hold at ss); that repair stopped in its tidy session. P38 is
``make gds`` from an empty build folder with the flow of 5accc62 to the
antenna stage, and the routed repair of 7113e6f on its output, the third
start of that repair (``runs/P38-antenna-flow-signoff.rst``); its GRT row
repeats P37's, and its sign-off row has the latch ``scan_lockup_1_0`` as
its WNS (the worst register path is +0.052 ns). The
sign-off rows are
``signoff run`` with extracted parasitics at ss, tt and ff: WNS and TNS are
func setup at ss, hold the worst of both modes and all three corners (P11:
shift hold at tt), DRC the kit deck's markers. Area is the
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
   P8a    06e5729   place       +0.394        0.000       +0.127     0          not run   47.8%  897,168
   P8     18279b2   place       +0.306        0.000       +0.117     not run    not run   47.8%  896,101
   P8     d6aaf5b   stopped     -7.140        -5,062.7    not run    not run    not run   --     --
   P8     4ce7476   CTS         -0.287        -1.507      +0.113     not run    not run   48.8%  969,078
   P8     ecd2427   GRT         -0.404        --          --         0          not run   --     --
   P11    5d68ea3   sign-off    -0.229        -0.623      -0.115     0          1         48.3%  956,963
   P10    4728cfc   sign-off    -0.114        -0.126      -0.114     0          0         48.3%  956,995
   P12a   d5ad620   place       -3.787        -66.549     +0.123     not run    not run   47%    --
   P12a   f9a3186   GRT         -3.587        -40.457     --         0          not run   --     --
   P12    1cccaab   place       +0.321        0.000       +0.120     not run    not run   47%    --
   P12    80d1c3a   CTS         -0.481        -0.481      +0.101     not run    not run   --     --
   P12    80d1c3a   GRT         -0.376        -0.393      --         0          not run   --     --
   P13    220848c   CTS         -2.176        -2.176      +0.100     not run    not run   --     --
   P14    7810422   CTS         -0.017        -0.017      +0.100     not run    not run   --     --
   P12r   ce836f6   sign-off    -0.690        -18.550     -0.407     0          --        48.3%  884,969
   P12e   bc27b2d   sign-off    +0.006        0.000       -3.170     0          0         48.5%  899,201
   P15    e086d62   CTS         -0.482        -0.482      --         not run    not run   --     --
   P15    edad2cd   GRT         -0.312        -0.312      --         0          not run   --     --
   P15s   6e2a129   sign-off    -0.307        -4.625      -0.048     0          0         --     895,040
   P15    c8fcbca   sign-off    +0.025        0.000       -0.047     0          0         --     895,264
   P19    60f8b29   stopped     +0.025        --          --         --         not run   --     --
   P19    40d0e47   sign-off    +0.025        0.000       +0.099     0          0         --     895,959
   P20    1fa1bd7   sign-off    +0.025        0.000       +0.099     0          0         --     895,951
   P21    e7dea03   sign-off    +0.025        0.000       +0.099     0          0         --     895,951
   P16p   ff519e2   place       --            --          --         not run    not run   47.5%  --
   P17p   b552aa7   place       -4.845        -47.874     --         not run    not run   47.5%  --
   P18p   6e2a129   CTS         -0.508        -0.508      --         not run    not run   --     --
   P18p   6e2a129   GRT         -0.794        -0.949      --         0          not run   --     --
   P24    4b30ff9   GRT         -0.691        -14.955     --         0          not run   47.6%  --
   P25a   d9babae   CTS         -0.271        --          +0.101     not run    not run   --     --
   P25a   d9babae   GRT         -0.247        -0.247      --         0          not run   --     --
   P25    31f5a18   CTS         -0.236        --          +0.101     not run    not run   47.6%  --
   P25    31f5a18   GRT         -0.302        -12.961     --         0          not run   --     --
   P26a   6815426   CTS         -0.275        --          +0.101     not run    not run   --     --
   P26a   6815426   GRT         -0.076        --          +0.100     0          not run   --     --
   P27    fc581a6   GRT         -0.015        --          +0.100     0          not run   --     --
   P27    fc581a6   sign-off    -0.399        -1.010      -0.013     0          0         --     888,548
   P28    2600200   GRT         0.000         --          +0.100     0          not run   --     --
   P28    1e64d22   sign-off    0.000         0.000       +0.025     0          0         --     888,432
   P30    9623dcf   GRT         0.000         --          +0.100     0          not run   --     --
   P30    880a94d   sign-off    0.000         0.000       +0.031     0          0         --     890,871
   P31g   e762419   GRT         0.000         --          +0.100     0          not run   --     --
   P33    0cce949   GRT         0.000         --          +0.100     0          not run   --     --
   P33x   7c2e09a   sign-off    -0.093        --          +0.092     0          0         --     891,210
   P34    af2a8b8   GRT         0.000         --          -0.013     0          not run   --     --
   P34    bc670de   sign-off    -0.246        -1.377      +0.052     0          0         48.6%  895,299
   P35p   bc670de   place       +0.222        0.000       +0.155     not run    not run   --     --
   P35p   bc670de   GRT         0.000         --          +0.100     0          not run   --     --
   P36    2a2cfa2   GRT         0.000         --          +0.100     0          not run   --     --
   P36    3dd015c   sign-off    0.000         0.000       +0.064     0          0         48.5%  886,844
   P36r   6994831   GRT         0.000         --          +0.100     0          not run   --     --
   P37    08427b7   GRT         0.000         --          +0.100     0          not run   --     --
   P37    0033df9   ECO         0.000         --          +0.387     --         not run   --     --
   P38    5accc62   GRT         0.000         --          +0.100     0          not run   --     --
   P38    7113e6f   sign-off    0.000         0.000       +0.049     0          0         48.8%  884,625
   =====  ========  ==========  ============  ==========  =========  =========  ========  =====  ==========
