Run R22: main's lanes of 83fb626 from an empty build folder, stopped in the ECO
================================================================================

R22 is ``make signoff`` at 8 threads of a clone of commit 287adbb, whose
stage inputs are main's RTL (the lanes of commit 83fb626, model run M10)
and main's flow, in an empty build folder on ``/var/cache`` of this
machine. It was stopped by hand in the ECO's first round, because the
lanes' new EDR offset term left setup missed by about 2 ns at ss.

Stages
------

===============  ===========  ================================================
stage            time         result
===============  ===========  ================================================
synthesis                     lanes 14,414 and 14,300 cells (R21 13,163 and
                              13,222)
floorplan        0.3 min
scan             1.2 min
global place     45.0 min     ss setup -2.571 ns, TNS -59.952 ns before
                              repair; utilization 51.9 % in the placement
                              report (R21 51.0 %)
place            3.7 min
clock trees      3.8 min      after repair: ss setup -1.712 ns, TNS -19.7
                              ns; ff hold +0.100 ns
global route     15.0 min     ss setup -2.342 ns before repair, -2.030 ns
                              after (TNS -34.1 ns), -2.051 ns after the
                              antenna repair; ff hold +0.064 ns
detailed route   91.6 min     4,791,392 um of wire, 727,400 vias; the
                              violation report holds one met1 short
                              (``u_lane_0/u_update/s3_index[10]``)
route_tracks     9.8 min      two met4 jogs on reserved tracks
                              (``net14925`` and ``u_cturn/u_frame_1``
                              ``macro_dout0[6]``) closed in one pass, 0
                              departures and 0 markers after it
ECO              stopped      before round 1: ss setup -2.060 ns, TNS
                              -45.1 ns after extraction; ff hold +0.093 ns
===============  ===========  ================================================

Cause
-----

Every failing endpoint of global placement, global route and the ECO's
first extraction is a register of the EDR decision's offset term in
``lane_update`` (``s2_offset_plus7``, ``s2_offset_minus7`` and their
neighbours), for example at global route::

    u_lane_1/u_update/s2_offset_minus7[4]$_DFFE_PP_/D  14.22  16.27  -2.05 (VIOLATED)
    u_lane_1/u_update/s2_offset_plus7[5]$_DFFE_PP_/D   14.25  16.15  -1.90 (VIOLATED)

Commit 83fb626 formed the product of the table entry and F, then its
multiples by 3 and 7 and their rounding, in the one stage between the
stage-1 registers and the stage-2 bias registers. The fix puts the
product a stage earlier, from the fraction and F that the stage-1
registers are loaded with, so that the stage into ``s2_offset_*`` holds
only the two multiples and their rounding (commit cb5651d). The values
are the same, so the model and the bench are unchanged. It is not laid
out yet.

The reserved-track repair as a stage of its own closed both crossings on
a full run for the first time (R21's in-session repair failed on the same
``u_frame_1`` jog).

Not run
-------

The ECO, finish, GDS, views and sign-off. None of S-R20's failures that
the flow answers (electrical, clocks, rtl) is shown closed by this run.
