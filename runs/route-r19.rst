Run R19: the lanes with the fitted switch to EDR, from an empty build folder (incomplete)
========================================================================================

R19 is ``make signoff`` of commit b603b8f on a clean clone in an empty
build folder, at 8 threads with an empty HOME, started at 06:02 UTC. Its
RTL differs from R18's in the lanes alone: the sync sum at the switch to
EDR (commit 795ce65) and the offset estimate's modulation threshold (commit
b603b8f; model run M5). Its flow is R17's. A first start, on 795ce65 at
05:32 UTC, was stopped in global placement when b603b8f changed the
threshold. The commits after b603b8f change documents, records and
``signoff/pending``, none of them a stage input.

Stages
------

Times from the build logs; the global placement and routing ran beside a
CI rehearsal. The utilization is ``tools/check_flow.tcl``'s, from the CI
rehearsal of b603b8f, whose global placement gives the same report as
R19's.

===============  ===========  ========================================
stage            time         result
===============  ===========  ========================================
synthesis        3.7 min      lanes 12,582 and 12,507 cells (12,544
                              and 12,521 in R18)
floorplan        0.3 min      48.6 % with scan flops
scan             0.5 min      nine chains
global place     42.0 min     ss setup -0.726 ns, TNS -6.472 ns
                              before repair (R18: -0.278, -0.800);
                              utilization 50.1 % (R18 49.9 %)
place            4.7 min
clock trees      2.5 min      after repair: ss setup +0.050 ns
                              (u_fft/u_lane_b first_stage), ff hold
                              +0.099 ns
global route     13.4 min     ss setup -0.045 ns after the timing
                              repair, -0.098 ns after the antenna
                              repair (u_cturn rd_addr0[1]; R18
                              +0.040, R17 -0.201); ff hold +0.049 ns;
                              overflow 0
detailed route   85.8 min     5 violations left after the 24th
                              iteration (R18: 0); 4,640,721 um of
                              wire, 690,647 vias; stamped
ECO              stopped      started at 08:45 UTC; stopped in its
                              first round by the end of the session
===============  ===========  ========================================

Gate simulation of R19's synthesized netlist (``signoff run
signoff/btrx.toml --only gatesim`` from a checkout of main whose build
folder is R19's): 11 of 13 items passed. Every run passes from every start
but ``synth/test=packets``, which fails from seeds 1 to 3 and all ones with
the RTL's figures (9 of 79 packets missing and 1 not exact);
``final/build`` is an error, since no final database exists yet. The
synthesized netlist of the first start (795ce65) gave the same.

The 5 violations that the detailed route leaves are not yet read; the
ECO's routes run again over them. Not run: the ECO to its end, finish, GDS,
views, sign-off and the own checks. The build folder holds the stamps of
every stage through detailed routing; a later ``make signoff`` of the same
inputs keeps them and starts at the ECO.
