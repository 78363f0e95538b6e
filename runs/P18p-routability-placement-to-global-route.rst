P18p: routability-driven placement carried to global route
==========================================================

P16p placed P15's floorplan with routability-driven global placement and
judged it by pin density only (peak 181 signal pins in a 25 um square,
against P15's 246). P18p takes the same change (commit ff519e2's placement
settings on commit 6e2a129's flow, four threads) through scan stitching,
the clock trees and global route, to judge it before a detailed route.
Its placement is identical to P16p's (``3_place.def`` has the same
checksum).

=====================================  ===========  ===========
Figure                                 P15          P18p
=====================================  ===========  ===========
Placement, ideal clocks (WNS / TNS)    -4.845 /     -4.875 /
                                       -47.9 ns     -66.0 ns
Placement stage time                   1,251 s      1,253 s
                                       (8 threads)  (4 threads)
Clock tree stage, setup after repair   -0.482 ns    -0.508 ns
Global route overflow                  0            0
Global route, setup after repair       -0.312 ns    -0.794 ns
Global route, TNS after repair         -0.312 ns    -0.949 ns
=====================================  ===========  ===========

Routability-driven placement costs little at placement (18 ns more TNS at
ideal clocks) and after the trees (26 ps), but global route's repair ended
0.48 ns further from closure. The
placer also reported that it could not reach its congestion target and
went back to the least congested placement it had seen (GPL-0089), with
32.6% of its tiles over capacity in its own estimate, which is far coarser
than the router's grid.

Not done: the detailed route, which is what the change is for (whether the
Doppler 1 dechirp window still holds the router's tail), and the worst
paths at global route. The setting stays off ``main`` until a detailed
route shows the tail gone and the routed repair recovers the lost setup.
