Run R19: the lanes with the fitted switch to EDR, from an empty build folder
===========================================================================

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
ECO              245.9 min    round 6 and its antenna rounds: ss
                              setup +0.096 ns, ff hold +0.105 ns, no
                              slew or load pin over, 0 antenna nets
===============  ===========  ========================================

Gate simulation of R19's synthesized netlist (``signoff run
signoff/btrx.toml --only gatesim`` from a checkout of main whose build
folder is R19's): 11 of 13 items passed. Every run passes from every start
but ``synth/test=packets``, which fails from seeds 1 to 3 and all ones with
the RTL's figures (9 of 79 packets missing and 1 not exact);
``final/build`` is an error, since no final database exists yet. The
synthesized netlist of the first start (795ce65) gave the same.

The first start of the ECO, at 08:45 UTC, was stopped by the end of a
session. A second ``make signoff`` of commit 2b40a9e (the same stage
inputs) on the same build folder kept every stamped stage and ran the ECO
from 09:44 UTC, then finish, GDS, views, the sign-off and the own checks;
it ended at 14:25 UTC.

The ECO
-------

The detailed route left 5 met4 spacing markers at y = 1,300.65 um on
three nets (``u_pfb/u_hist_0`` ``macro_dout0[27]``, a ``u_chstate`` net
and ``net11739``); the ECO's routes cleared them. From its report
(``eco.txt``):

=====================================  =========  =========  ===========
point                                  ss setup   ff hold    slew / load
=====================================  =========  =========  ===========
routed, before the ECO                 -0.449 ns  -0.011 ns  1,263 / 120
round 1                                +0.127 ns  +0.093 ns  207 / 9
round 2                                +0.090 ns  +0.101 ns  35 / 4
round 3                                +0.118 ns  +0.101 ns  2 / 1
round 4                                +0.118 ns  +0.101 ns  0 / 0
after round 6 and its antenna rounds   +0.096 ns  +0.105 ns  0 / 0
=====================================  =========  =========  ===========

Round 1 put edge buffers on ``apb_paddr[4]`` (157.5 um) and
``apb_paddr[8]`` (114.5 um), split six slow clock buffers and took four
clock gates to sdlclkp_4. The ECO ended with 0 antenna nets.

Sign-off S-R19
--------------

``signoff run signoff/btrx.toml`` on R19's final database (the sign-off
configuration and pending list of 2b40a9e) ended SIGNOFF FAIL: 24 checks
passed; failed record; open bench, coverage, mutants and gatesim (the
packets run, design review W2).

======================================  ======================  ======================
class                                   S-R16 (older RTL)       S-R19
======================================  ======================  ======================
setup, func, ss / tt / ff (ns)          +0.128 / 3.301 / 3.577  +0.096 / 2.778 / 3.238
hold, func, ss / tt / ff (ns)           +0.419 / 0.189 / 0.101  +0.311 / 0.152 / 0.093
removal, shift, ss / tt / ff (ns)       +0.499 / 0.224 / 0.152  +0.575 / 0.264 / 0.173
static IR drop, VDD / VSS               2.484 % / 2.331 %       2.384 % / 2.334 %
slew, load, fanout pins over            0                       0
antenna nets                            0                       0
clk port-register skew, func, ss        0.363 ns                0.464 ns (at most 0.5)
clock-pin slew, tt                      122.89 ps               113.18 ps
router markers, DRC, LVS                0, 0, clean             0, 0, clean
power, workload                         249.8 mW                250.0 mW
synthesized cells                       65,910                  67,349
======================================  ======================  ======================

- Setup at ss: ``u_fft/u_link/slot[0]`` to
  ``u_fft/u_lane_b/first_stage[1][16]``, +0.096 ns. Hold at ff:
  ``apb_pwdata[10]`` to ``u_apb_regs/raw_ch[2]``, +0.093 ns. Shift mode
  meets setup by 10.719 ns at ss.
- IR: VDD 42.9 mV at ``u_pfb/u_hist_2/r_rdata[14]``, VSS 42.0 mV, from
  241 and 262 feed points.
- Record: 14 of 18 items. Against ``runs/signoff.csv`` (the release's
  figures) the cell area (968,700 against 948,240 um2), the synthesized
  cells (67,349 against 65,910) and the wire length (4,612,800 against
  4,447,300 um) are outside their 2 %, since the lanes of main's RTL are
  larger than the release's, and the excepted endpoints are 1,344 against
  1,346 as in S-R16.
- Gate simulation: 22 of 24 items. Every run passes from every start on
  the synthesized and on the final netlist but ``test=packets``, with the
  RTL's figures (9 of 79 packets missing and 1 not exact).

Own checks
----------

- Feed points written again from the final database equal the committed
  ones; port check in func mode, scan shift through all nine chains
  (``SCAN SHIFT PASS``), the four-state reset simulation (``RESET SIM
  PASS, 266 samples``), views check (11 passed, 0 failed) and every
  planted fault passed.
- Rule check: 2,359 clock-trunk shapes on met1 and met2 beyond 2 um of
  their pins (2,237 in R16), no shape on a reserved met4 track, padding
  holds. Utilization 55.2 % of the core less macros and channels by the
  rule check's own measure.

``make signoff`` ended with 11 steps passed and 2 failed (sign-off and
rules).

Layout picture
--------------

``tools/picture.tcl`` with ``PICTURE_UNITS=1`` on R19's ``6_final.odb``
writes ``doc/images/route-r19-units.png``.

CI rehearsal
------------

``.ci/run`` on a fresh clone of b9b638c with an empty HOME, beside the
end of the sign-off: 9 passed, 0 failed in 48 minutes. The commits after it
change the README, run records, the layout picture and ``signoff/pending``.
