Run R15: the ECO of R14's routes with far buffers legalized and the tracks stage
================================================================================

R15 is ``make signoff`` at 8 threads with an empty HOME on R14's build
folder, whose stages from the platform through detailed routing (commit
e852845 from an empty folder, ``runs/route-r14.rst``) were kept, since the
content of their inputs was unchanged. It ran in two attempts.

First attempt: crash in round 3
-------------------------------

On commit 22a1d1d the ECO went through round 1 as in R14 (+0.001 ns setup
at ss, 191 slew and 9 load pins) and through round 2, where R14 had
aborted: the seven far buffers were moved and legalized at once, and the
timing repair and route passed (-0.132 ns, 60 slew and 7 load pins). In
round 3 the incremental global route of the changed nets ended with one
overflow on met1 (``GRT-0116``, an error without ``-allow_congestion``)::

    met1            281019           211            0.08%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

The round's recovery then ended the incremental route a second time, and
the session crashed in it (signal 11 in ``GlobalRouter::endIncremental``)
after 80 minutes of the stage.

Fix (commit 03aff65): every incremental global route of the ECO and of the
tracks stage allows congestion and reports it, since the detailed router
resolves an overflow of a few tracks and its markers are checked after
each route; the recovery ends the incremental route only if the round
stopped before it did.

Second attempt
--------------

``make signoff`` of 03aff65 on the same folder ran the ECO again from the
start (171.8 min, part of it beside trace T4 on the same machine), then
the tracks stage (5.0 min), fill, GDS, views, sign-off S-R15 and the own
checks.

=========================================  =========  =========  ===========  =========
point                                      ss setup   ff hold    slew / load  antenna
=========================================  =========  =========  ===========  =========
routed, before the ECO                     -0.892 ns  +0.072 ns  946 / 88
round 1 (six trunks split, as R14)         +0.001 ns  +0.048 ns  191 / 9
round 2 (seven far buffers moved)          -0.132 ns  +0.050 ns  60 / 7
round 3                                    -0.086 ns  +0.100 ns  54 / 6
round 4                                    -0.025 ns  +0.100 ns  53 / 6      161
antenna rounds 1 to 3                                                         36, 10, 4
round 5                                    -0.014 ns  +0.100 ns  70 / 7
antenna rounds 4 and 5                     +0.005 ns                          2, 2
round 6                                    +0.059 ns  +0.100 ns  57 / 6
antenna rounds 6 and 7                                                        1, 1
round 7                                    +0.059 ns  +0.100 ns  57 / 6
antenna rounds 8 and 9                                                        1, 0
=========================================  =========  =========  ===========  =========

(Slew and load are the timer's violating pins at ss, diode pins included;
antenna is ``ANT-0002`` on the routes.) Rounds 1 and 2 gave the first
attempt's figures to the last digit. No antenna round lacked a site for
its diodes, and the placement check after the rounds passed. The far-buffer
move of round 2 took five buffers of ``u_fft/u_engine_b`` from the south
die margin to about (1,645, 455) um, towards their loads; three of them
(``place6189``, ``place6425``, ``place6285``) now take 1.73 to 2.18 ns at
their inputs, since half the old net's length lies ahead of them.

Apart from diode pins, the ECO's last report lists 18 slew pins, the worst
``rst_n_delay12360`` (the shift-mode removal delay cell after the
``rst_n`` pin) driving 0.20 pF at 2.89 ns, and 6 load pins, none of them an
SRAM output. The tracks stage found one met4 jog on a reserved track
(``u_cturn/u_frame_1`` ``dout0[3]``, track at 1,420.94 um), closed it in
two passes, and left 0 router markers and no net over the antenna ratio.

Sign-off of the second attempt: wires lost in the tracks stage
---------------------------------------------------------------

The sign-off of that database failed on its routes, which S-R12 had passed:
9 signal nets open (``clk`` from its pin, ``clknet_1_0_0_clk``,
``clknet_leaf_3_clk``, ``clknet_7_65__leaf_clk_regs`` and five other clock
nets), 17 DRC faults (5 ``m3.2``, 4 ``m3.6``, 8 ``m4.4a``, most of them
minimum-area pieces of those clock nets), and with them the parasitics,
antenna, routing and LVS checks; four clock pins at tt took 168.65 ps
against 150. Setup was +0.015 ns at ss, IR drop 2.48 % on VDD and
2.32 % on VSS.

The wires of ``clk`` in the three databases in turn: the ECO's
``5_3_eco.odb`` has 13 shapes, among them the met3 wire from the pin at
x = 0.46 um to 41.24 um; the tracks stage's ``5_4_tracks.odb`` and the final
database have 12, without that wire, although the stage rerouted only one
net (``u_cturn/u_frame_1`` ``dout0[3]``). Two other open clock nets lost 11
and gained 5 shapes in the same way. The tracks stage's detailed route is
the first of its session, and it reads every net's wires from a database
whose wires the ECO's extractions had encoded anew (trace T4); what it
wrote back lacks pieces. The stage's own router markers (0) and antenna
check saw none of it.

Fix (commit 77c3914): the finish stage takes the ECO's database, and the
tracks stage leaves the chain (``make tracks`` runs it alone). The one
reserved-track jog that it closed stays in this run.

Third attempt
-------------

``make signoff`` of 77c3914 on the same folder kept every stage through
the ECO and ran fill, GDS, views, sign-off S-R15 and the own checks again.
The final database's ``clk`` wire has the ECO's 13 shapes.

Sign-off S-R15
--------------

``signoff run signoff/btrx.toml`` on the final database of the third
attempt ended SIGNOFF FAIL: 21 checks passed; failed antenna and clocks
(each on a pending row with nothing failing under it, which ``signoff``
asks to remove) and record; open bench, coverage, mutants, gatesim and
electrical. Against S-R11 (the release) and S-R12:

======================================  ====================  ====================  ======================
class                                   S-R11                 S-R12                 S-R15
======================================  ====================  ====================  ======================
setup, func, ss / tt / ff (ns)          +0.073 / 2.804 /      +0.118 / 2.814 /      +0.059 / 2.733 / 3.580
                                        3.245                 3.245
hold, func, ss / tt / ff (ns)           +0.367 / 0.176 /      +0.438 / 0.165 /      +0.428 / 0.179 / 0.100
                                        0.099                 0.101
static IR drop, VDD / VSS               3.013 % / 2.430 %     2.757 % / 2.429 %     2.483 % / 2.323 %
slew pins over, ss                      40                    3                     57 (diodes included)
load pins over, ss                      8                     9                     6
antenna nets                            0                     6                     0
clk port-register skew, func, ss        0.485 ns              0.521 ns              0.349 ns
clock-pin slew, tt                      97.8 ps               met                   168.66 ps (4 pins)
router markers, DRC, LVS                0, 0, clean           0, 0, clean           0, 0, clean
excepted endpoints (record)             1,346                 1,346                 1,344
power, workload                         250.1 mW              250.2 mW              249.8 mW
======================================  ====================  ====================  ======================

- IR: VDD 44.7 mV at ``u_pfb/u_hist_2/r_rdata[13]`` (309.12, 48.96) um,
  VSS 41.8 mV at ``place9083`` (310.96, 1,710.88) um, from 241 and 262 feed
  points (the committed feed points equal the ones made again from this
  database).
- Setup at ss: ``u_fft/u_engine_b/stage_sum[1][12]`` to
  ``u_fft/u_store_b/g_slot[7].word[21]``, +0.059 ns, as the ECO's last
  report. Shift mode meets setup by 10.233 ns at ss and removal by
  0.177 ns at ff (``presetn``).
- Port-register skew: ``clk`` 0.349 ns (``u_capture/u_capbuf/r_rdata[18]``
  at 3.485 ns against a mean of 3.136) and ``pclk`` 0.291 ns at ss in func
  mode; in shift mode 0.901 ns on ``clk`` against 1.2, at
  ``u_cfg_cross/config_copy[125]``.
- Clock-pin slew at tt: 4 of 11,815 clock pins over 150 ps, worst
  ``u_cfg_cross/config_copy[125]`` at 168.66 ps, the same register that
  stands latest in shift mode. It most likely hangs behind the gated
  ``clk_copy`` trunk of ``u_cfg_cross`` that round 1 split (0.944 ns at ss
  before the split); not traced further.
- Electrical at ss: 57 slew pins, diode pins included, worst
  ``wire5900/A`` at 2.896 ns behind ``rst_n_delay12360``, which drives
  196.3 fF against 100.7; 6 load pins, none of them an SRAM output. At tt
  13 slew pins and 1 load pin.
- Record: 1,344 excepted endpoints against the 1,346 of
  ``runs/signoff.csv`` (the release's reference); not traced.

Own checks
----------

- Feed points, port check (both corners' SPEF), scan shift through all
  nine chains and the reset simulation passed.
- Rule check: 2,186 clock-trunk shapes on met1 and met2 beyond 2 um of
  their pins on 267 trunk nets, and 1 met4 wire on a reserved track
  (``u_cturn/u_frame_1`` ``dout0[3]``, track at 1,420.94 um), which the
  tracks stage had closed in the second attempt; padding holds; 356 of the
  438 stub openings used.
- Views check: the LEF and the pin order agree with the stream, and every
  planted fault was caught, but the models of ``scan_in[8]`` (the ``pclk``
  chain's input at the south edge) differ from flat timing by more than
  the 10 ps tolerance: four arcs at ss and tt, two at ff, up to 36.9 ps at
  ss (setup fall: model -0.565 ns, flat -0.602 ns), so the model's hold
  figure there is optimistic by as much. R11 and R12 passed this check; not
  traced further.

- The fault plants of ``make signoff`` (rule, simulation, flow and
  feed-point faults) had not finished when this record was written, so
  their results are not part of it; their scripts are unchanged since R12,
  where each caught its faults.

Release
-------

Against the release, S-R15 closes the IR drop, with no net over the antenna
ratio and the port-register skew met as in S-R11, and opens the clock-pin
slew at tt and the views check, which S-R11 passed; electrical stays open
in both. So the release
stays R11, and ``signoff run --release`` and ``--record`` were not run on
R15's build. ``doc/images/route-r15-units.png`` shows R15's final database
by unit (``tools/picture.tcl`` with ``PICTURE_UNITS=1``).
