Run R21: main's lanes (commit 6676188) with the flow's answers to S-R20, from an empty build folder
===================================================================================================

R21 is ``make signoff`` at 8 threads of a clone of commit f003029, whose
stage inputs are those of main: the lanes of commit 6676188 (model run
M9) and four flow changes that answer S-R20's failures (runs/route-r20.rst):

=====================  ========  ================================================
S-R20 failure          commit    change
=====================  ========  ================================================
rtl: 88 registers      4447bc4   synthesis maps ``lane_update``'s constant-table
                                 lookups to logic before the ROM passes
                                 (``flow/synth_tables.tcl``), so no register is
                                 moved through a table and the bias registers
                                 keep their names
clocks: ``clk`` port   4b67147   no scan chain starts or ends on an SRAM read
skew 0.676 ns                    register; R20's latest port registers were
                                 ``u_capbuf`` read registers at chain ends, on a
                                 leaf net routed round the macro's west end
                                 (1,806 um, 0.947 ns slew at its far leaves)
rules: 2 reserved-     42f51fe   the detailed-route stage closes reserved-track
track shapes                     crossings in its own session
                                 (``flow/track_repair.tcl``); moved to a stage
                                 of its own by c82a6a2 after this run
electrical: 3 slew     cb0cc84   the ECO splits a net whose largest-size driver
pins of net11571                 has a far load group, with a buffer at the far
                                 group's centre
=====================  ========  ================================================

Each was tried on R20's databases before the run: the lane alone
synthesized with no register left without an RTL partner (5,997 to 5,889
cells); the scan stage on R20's floorplan put every chain end on a core
register; the repair on R20's detailed route closed both met4 jogs
(``u_cturn/u_frame_1`` and ``u_chstate/u_state_1`` ``macro_dout0[6]``) in
one pass with 0 router markers in about 10 minutes; and the split on R20's
ECO database put a buf_2 at (1977.5, 723.5) for the three far loads of
net11571, at 0.255 ns by global-route estimate with no other pin slower.
None of these trials is a sign-off figure.

Start
-----

16:51 UTC on 29 December 2026, on a clone of f003029 in an empty build
folder (``/var/cache`` on this machine).

Stages
------

Times and figures from the stage logs and reports:

===============  ===========  ========================================
stage            time         result
===============  ===========  ========================================
synthesis        4.0 min      68,612 cells (R20 68,178); lanes 13,163
                              and 13,222 after placement (R20 12,961
                              and 12,972); the lanes' bias and sync
                              table registers keep their RTL names
floorplan        0.3 min
scan             3.7 min      nine chains; every chain end a core
                              register (``u_capture`` pointers, FFT and
                              lane pipeline registers, ``u_adc_if``
                              ``smp_valid``), none an SRAM read register
global place     40.9 min     ss setup -0.701 ns, TNS -280.2 ns before
                              repair (R20 -0.591, -5.036); utilization
                              51.0 % by the placement report, 50.13 %
                              by the placer, highest tile 70.4 %
place            3.1 min
clock trees      1.9 min      after repair: ss setup +0.018 ns (R20
                              +0.051), ff hold +0.100 ns
global route     18.0 min     ss setup -0.935 ns before repair (R20
                              -0.617); after the timing repair -0.444
                              ns, TNS -84.6 ns (R20 +0.051), 435
                              endpoints left; -0.447 after the antenna
                              repair; ff hold +0.069 ns
detailed route   80.7 min     the route: 67.0 min, 0 violations,
                              4,638,362 um of wire, 700,913 vias, 133
                              antenna nets; then the reserved-track
                              repair failed (below) and the stage
                              stopped without its database
ECO              not run
===============  ===========  ========================================

Global route ended with setup missed by 0.447 ns at ss, where R20 met it.
The failing endpoints are the FFT's ``u_store_b`` slot words, fed from
``u_engine_b``'s final carry adder: its last gate (an a211oi_4, the
largest) drives 0.096 pF at 1.656 ns of slew to a buf_12, and the capture
clock arrives 0.225 ns before the launch clock. The global-route repair
stopped at -0.403 ns (RSZ-0062). The FFT's RTL is unchanged since R20, so
the cause is the placement: global placement already read TNS -280 ns
against R20's -5. The run went on to detailed route, because the ECO's
rounds have repaired larger misses on routed databases (R16 and R17:
-0.892 ns before round 1, +0.128 after); this placement is not yet
traced. After the clock trees ``u_fft/u_engine_b`` has its cell centre at
(872, 808) um and ``u_fft/u_store_b`` at (2289, 246) um, about 2 mm apart
along the route, as in R20 ((790, 738) and (2351, 291)); the two lanes
traded places between the runs.

The reserved-track repair in the detailed-route session
-------------------------------------------------------

After the route, ``u_cturn/u_frame_1`` ``macro_dout0[6]`` had the same
met4 jog across the stub opening of ``din0[12]`` as in R20, at (1401.730
684.950) to (1403.610 685.250). The repair put an obstruction on the
band's centre over it, dropped the net's wire and routed it again, three
times; each time the router laid the same shape (``drt_tracks.txt``:
one departure in passes 1, 2 and 3), and the stage stopped with an error
before writing ``5_2_route.odb``. The trial before the run had read R20's
detailed route in a fresh session, where the same repair closed this jog
and the one of ``u_chstate/u_state_1`` in one pass. In the session that
has just routed, the reroute does not take the new obstruction.

Commit c82a6a2 moves the repair to a stage of its own, ``route_tracks``,
which reads ``5_2_route.odb`` in a fresh session and writes
``5_2_tracks.odb`` for the ECO; on R20's detailed route it closed both
jogs in 6.7 minutes with 0 router markers. The detailed-route script is
again that of R20.

State
-----

The stages through global route are stamped in R21's build folder (on
``/var/cache`` of this machine). With the later flow, ``make signoff``
there reruns the detailed route (about 70 minutes), the new
``route_tracks`` stage, the ECO (about 3.5 hours in R20), finish, GDS,
views and sign-off. Global route's -0.447 ns at ss stays to be repaired by
the ECO or traced in the placement. No sign-off figure of main's RTL
exists yet.
