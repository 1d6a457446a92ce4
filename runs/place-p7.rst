Placement P7: four rows over the edge macros
============================================

In R12 the rows over the macros at the north and south core edges were
full after the ECO. Each such macro stood 11.22 um (top) or 11.00 um
(bottom) from the core edge, and rows stop 5 um short of a macro, which
left two rows over it. They held the read registers of that edge, the pin
buffers of the ECO, the clock leaves and the antenna diodes. Counted over
``u_frame_0`` on R12's final database, 966 um of cells stood in 960 um of
row (298 um of ``sdfxtp_4`` read registers, 270 um of diodes, 138 um of
pin buffers, 71 um of clock buffers). So the pin buffer of ``dout1[20]``
stood 57 um from its pin and the diode on its net 265 um, which made the
64.7 fF load of S-R12, and antenna round 5 could not place five diodes of
one net there (``DPL-0036``).

P7 tries ``edge_gap`` 16.32 um (six rows) instead of 10.88 um. After the
snap of the macro tops to the gcell phase, the edge macros stand 18.12 um
(top) and 17.90 um (bottom) from the core edge, four rows over each. The
band between the top and bottom macros loses 13.8 um. P7 is a clone of
commit 9cc1644 with that one setting in a copy of ``flow/settings.tcl``
(``FLOW_SETTINGS``), run with ``make global_route FLOW_THREADS=6`` on R12's
platform and synthesis, so its figures are those of 6 threads. Detailed
routing, the ECO and sign-off were not run.

Results
-------

====================================================  ==================  ==================
figure                                                R12                 P7
====================================================  ==================  ==================
free area (core less macros and channels)             1,782,322 um2       1,755,346 um2
utilization, floorplan with scan flops                47.0 %              47.8 %
utilization at global placement (``check_flow.tcl``)  48.5 %              49.2 %
utilization after placement                           48.6 %              49.3 %
WNS at ss after placement                             -0.144 ns           +0.125 ns
WNS at ss after the clock tree's repair               +0.051 ns           +0.082 ns
WNS at ss after global route and timing repair        +0.036 ns           -0.002 ns
WNS at ss after the antenna repair                    -0.091 ns           -0.201 ns
hold at ss / ff after the antenna repair              +0.227 / +0.070 ns  +0.357 / +0.097 ns
global-route overflow                                 0                   0
diodes inserted by the global route's antenna repair  9,041               8,297
====================================================  ==================  ==================

Rows over the edge macros on the global route's database (``5_1_grt.odb``),
cells other than fill within 20 um of the macro's data edge:

=============  =====  ======================  ======================
macro          edge   R12, 2 rows             P7, 4 rows
=============  =====  ======================  ======================
``u_frame_0``  north  748 um of 960 (78 %)    721 um of 1,919 (38 %)
``u_hist_1``   north  704 um (73 %)           785 um (41 %)
``u_hist_0``   north  561 um (58 %)           649 um (34 %)
``u_state_0``  north  583 um (61 %)           555 um (29 %)
``u_hist_2``   south  597 um (62 %)           599 um (31 %)
``u_hist_3``   south  667 um (70 %)           735 um (38 %)
``u_capbuf``   south  489 um of 1,366 (36 %)  603 um of 3,416 (18 %)
=============  =====  ======================  ======================

Every check of ``tools/check_flow.tcl`` in func mode passes on P7's global
placement but the utilization, which was open before (49.2 % against
45 % +- 3). The met5 feed points that ``tools/ir_sources.tcl`` writes from
P7's floorplan database equal the committed ones, since the straps at the
core edges end at the same place; the same script on R12's floorplan
database also gives the committed file.

Decision
--------

The flow takes ``edge_gap`` 16.32 um. It costs 0.7 points of utilization,
an item already open because the die is frozen, and gives the rows over
the edge macros room for the ECO's pin buffers and diodes beside their
pins. The WNS after the antenna repair is repaired by the ECO as in R12.
