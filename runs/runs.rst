Runs
====

One row per run that decided something; records of their cause and fix
are in this folder. WNS and TNS are setup at ss_100C_1v60 with 5% OCV and
0.35 ns uncertainty in func mode, on clk. From R1 on, hold is the worst of
ss and ff; sign-off runs (S-) give extracted figures in both modes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - S1
     - 38783cd (RTL)
     - synthesis, area script
     -
     -
     -
     -
     -
     - 132,801
     - synthesis-settings.rst
   * - P1
     - 38783cd (RTL)
     - detailed placement
     - -1.017
     - -40.209
     - not run
     - 0
     - not run
     - 132,801 + 26,527 taps
     - place-p1.rst
   * - S2 to S5
     - 3e0219a
     - synthesis and repair, no placement
     - see record
     -
     -
     -
     -
     - 49,763 to 118,662
     - synthesis-settings.rst
   * - B1
     - 38783cd
     - bench on RTL
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - B2
     - 38783cd with TAPS 4
     - bench on RTL
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - P2
     - 95de377
     - detailed placement
     - -0.826
     - -1.426
     - not run
     - 0
     - not run
     - 63,611
     - place-p2.rst
   * - P3
     - 18d9a2a
     - detailed placement
     - -0.316
     - -0.532
     - not run
     - 0
     - not run
     - 63,870
     - place-p3.rst
   * - B3
     - 31743fe
     - bench on RTL
     -
     -
     -
     -
     -
     -
     - bench.rst (same figures as B1)
   * - B4
     - 7fe908b
     - bench on RTL, each reset swept over one configuration and one status
       transfer (55 resets per kind); ten runs fail on packet exactness
       only, as B3
     -
     -
     -
     -
     -
     -
     - bench-b4.rst
   * - B5
     - d7c72f3 with 37e9ed6 and dd85387
     - bench on RTL with align, strong and realign chained on, lanes of the
       first pass; SIGNOFF OPEN
     -
     -
     -
     -
     -
     -
     - bench-b4.rst
   * - B6
     - dd85387 (lanes of cf2e80a)
     - bench on RTL: eleven of twelve runs pass, packets misses 7 sync
       words; bench_cycles 64,002, bench_channels 79, bench_dropped 0
     -
     -
     -
     -
     -
     -
     - bench-b4.rst
   * - B7
     - 6187d09
     - ``signoff run --only lock,design,bench`` in the checkout: bench OPEN,
       only packets and align fails, on its pending row
     -
     -
     -
     -
     -
     -
     - bench-b4.rst
   * - B8
     - 588796b
     - ``signoff run --only lock,design,bench`` with slip and rawdrift chained
       onto the agc runs: bench OPEN, only packets and align fails, on its
       pending row; twelve runs 33.0 s wall
     -
     -
     -
     -
     -
     -
     - bench-b4.rst
   * - E1
     - 95de377
     - ``signoff run --early`` on P1's database
     -
     -
     -
     -
     -
     -
     - lock, placement (taps), constrained, exceptions and sdc pass
   * - R1
     - 646b5a4 (stages), 18d9a2a (RTL)
     - GDS, router stopped after four passes
     - -5.725 (global-route parasitics)
     - -26.640
     - +0.306 ss, +0.064 ff
     - 0
     - 6,289 router violations
     - 70,000 placed, utilization 50.7%
     - route-r1.rst
   * - S-R1
     - e541f8b (configuration)
     - full ``signoff run`` on R1's GDS
     - -10.603
     - -198.1
     - -0.776 (shift removal)
     - 0
     - 5,935 router, 1,608 DRC, 362 LVS shorts
     - 78,487 placed
     - signoff-r1.rst
   * - R2
     - 72a4276 (stages), 18d9a2a (RTL)
     - GDS from the routed database, router after 24 passes; ECO not yet run
     - -3.741 (global-route parasitics)
     - -87.797
     - +0.023 ff
     - 0
     - 87 router violations
     - 78,937 placed, utilization 50.9%
     - route-r2.rst
   * - S-R2
     - 72a4276 (configuration)
     - full ``signoff run --record`` on R2's GDS
     - -5.942
     - -211.3
     - -0.596 (shift removal)
     - 0
     - 77 router, 62 DRC, 5 LVS shorts
     - 78,937 placed
     - signoff-r2.rst
   * - R3
     - 6a1d230 (ECO), 72a4276 (other stages)
     - GDS from the ECO's database, every signal net routed again
     - -1.434 (global-route parasitics)
     - -50.466
     - +0.098 ff
     - 0
     - 105 router violations
     - 80,018 placed, utilization 51.3%
     - route-r3.rst
   * - S-R3
     - c3d374f (configuration)
     - full ``signoff run --record`` on R3's GDS, SIGNOFF OPEN
     - -2.319
     - -95.1
     - +0.047 (shift, ff)
     - 0
     - 89 router, 64 DRC, 5 LVS shorts, 305 antenna nets
     - 80,018 placed
     - route-r3.rst
   * - R4
     - 1bbfba5
     - ``make signoff`` from a clean clone: GDS, sign-off and own checks
     - -1.434 (global-route parasitics)
     - -50.466
     - +0.098 ff
     - 0
     - 105 router violations after the ECO (87 before)
     - 80,018 placed, utilization 51.3%
     - route-r4.rst
   * - S-R4
     - 1bbfba5
     - full ``signoff run`` inside R4's ``make signoff``, SIGNOFF OPEN
     - -2.319
     - -95.1
     - +0.047 (shift, ff)
     - 0
     - S-R3's figures: 89 router, 64 DRC, 5 LVS shorts, 305 antenna nets
     - 80,018 placed
     - route-r4.rst
   * - R9
     - f753c69 (stages to detailed route as R8)
     - ``make signoff``: ECO with buffers at drivers over their limits, the
       design repair in round 1 only and a delay cell on ``rst_n``; the
       first antenna round stopped (DRT-0206); fill, GDS, views, sign-off
       S-R9 and the own checks
     - +0.080 (S-R9)
     - 0
     - met in both modes
     - 0
     - 0 DRC, LVS clean, 141 antenna nets
     - 65,910
     - route-r9.rst
   * - R10
     - 0d4c86d (stages to detailed route as R8)
     - ``make signoff`` with the buffer at the driver for SRAM outputs only;
       stopped in the ECO's first round once R9's antenna round had failed
     -
     -
     -
     -
     -
     -
     - route-r11.rst
   * - R11
     - e17873a (stages to detailed route as R8)
     - ``make signoff``: ECO with SRAM output buffers and antenna rounds
       legalized inside an incremental global route, fill, GDS, views,
       sign-off S-R11 and the own checks; release 1.0
     - +0.073 (S-R11)
     - 0
     - met in both modes
     - 0
     - 0 DRC, LVS clean, 0 antenna nets
     - 65,910
     - route-r11.rst
   * - E2
     - fc10847 (ECO), on R11's build, stages to detailed route as R8
     - ECO only: resizing and antenna rounds alternating from round 5,
       repair to 1.40 ns; stopped in antenna round 7 (DPL-0036) with
       2 / 4 slew / load pins after round 6 and 2 antenna nets
     - +0.137 (ECO)
     - 0
     - +0.101 ff
     -
     -
     -
     - eco-e2.rst
   * - R12
     - 7a2c897, from an empty build folder
     - ``make signoff``: supply straps across the die margin, ECO with
       alternating rounds (stopped in antenna round 5, DPL-0036), fill,
       GDS, views, sign-off S-R12 and the own checks
     - +0.118 (S-R12)
     - 0
     - met in both modes
     - 0
     - 0 DRC, LVS clean, 6 antenna nets
     - 65,910
     - route-r12.rst
   * - T1
     - 1c89ba4 (ECO), on R2's database, 4 threads
     - trial ECO: kept wires refused (DRT-1010); round 1 and round 2
     - -2.280 after round 1
     - -92.675
     - +0.098 ff
     - 0
     - 202 router markers after round 2's 24 passes
     -
     - route-r5.rst
   * - R5
     - cc8c57c (41ff3bb through the trees)
     - ``make signoff`` through the ECO's round 1 (-1.550 ns at ss on the
       ECO's extraction, 3 router markers); round 2 onward still running when
       this record was written
     - -4.214 (global route, after the antenna repair)
     - -33.344
     - -0.065 ff (global route)
     - 0
     - **0 router markers** at the detailed route, 107 antenna nets
     - 79,308 placed
     - route-r5.rst
   * - S-R5a
     - cc8c57c
     - full ``signoff run`` on a GDS streamed from R5's detailed route
       without the ECO
     - -7.082
     - -161.4
     - -0.601 (shift removal, ss)
     - 0
     - **0 router, 0 DRC, LVS clean**, 107 antenna nets
     - 79,308 placed
     - route-r5.rst
   * - S6
     - 3cba34c and f761464
     - synthesis at TAPS 5 and 4, before and after the trees over live bits
     -
     -
     -
     -
     -
     - 63,870 and 61,242 before, 56,476 and 54,050 after
     - synthesis-s6.rst
   * - S7
     - 50e6edf and c539972
     - synthesis and repair without wires, before and after the lanes read
       each state slice when they need it; lanes +1.620 ns at ss in both;
       bench unchanged, packets 70 of 79
     -
     -
     -
     -
     -
     - 67,677 before, 65,920 after (lanes 12,803 and 11,799, flops 2,690
       and 1,832 each)
     - synthesis-s7.rst
   * - C1 to C4
     - C3 at 9e1dafe; C1 and C2 at steps before it, C4 between it and 7ed40db; on R5's placement
     - clock trees and repair only, placement parasitics
     - see record
     -
     -
     -
     -
     -
     - cts-c1.rst
   * - C5
     - 7ed40db, on R5's placement (cc8c57c), 4 threads
     - clock trees and repair only, placement parasitics; main tree 3.11 ns mean at ss (R5: 4.66)
     - +0.059
     - 0.000
     - +0.291 ss, +0.100 ff (func); AGC outputs -0.403 ss in shift
     - not run
     - not run
     -
     - cts-c1.rst
   * - C6, C7
     - d859b6e (C7), on R5's placement (cc8c57c), 4 threads
     - clock trees and repair only, placement parasitics; AGC registers through a scan_mode clock mux
     - +0.059
     - 0.000
     - +0.291 ss, +0.160 tt, +0.100 ff (func); AGC outputs +1.271 ss, +0.340 ff in shift
     - not run
     - not run
     -
     - cts-c1.rst
   * - C8 to C10
     - 2c18b69 (C10), on R5's placement (cc8c57c), 4 threads
     - clock trees and repair only, placement parasitics; wide leaves split, register clock-pin slew 143 ps at ss
     - +0.059
     - 0.000
     - +0.293 ss, +0.172 tt, +0.100 ff (func); AGC outputs +1.227 ss, +0.378 ff in shift
     - not run
     - not run
     -
     - cts-c1.rst
   * - C11, C13
     - 2c18b69 and 512bfab (C13), on a placement of the floorplan redesign made before 598d710, 4 threads
     - clock trees and repair only, placement parasitics; main tree 3.08 ns mean at ss
     - +0.062
     - 0.000
     - +0.326 ss, +0.097 ff (func); AGC outputs +1.226 ss, +0.328 ff in shift
     - not run
     - not run
     -
     - cts-c1.rst
   * - G2
     - 2c18b69, C10's tree on R5's placement, 4 threads
     - global route with repair and antenna repair
     - -0.917 after timing repair, -3.065 after the antenna repair
     - -1.649, -152.760
     - +0.091 ff after repair, -0.471 ff after the antenna repair
     - 0
     - not run
     -
     - cts-c1.rst
   * - G1
     - a2a3102, C7's tree on R5's placement, 4 threads
     - global route with repair and antenna repair
     - -6.820 after the antenna repair (-3.561 after timing repair)
     - -141.908
     - -0.049 ff after the antenna repair
     - 0
     - not run
     -
     - cts-c1.rst
   * - M1
     - 6a0d1cd
     - model on every case, TAPS 5 (and TAPS 4 on a scratch copy)
     -
     -
     -
     -
     -
     -
     - model-m1.rst: workload 158 of 158, packets 70 of 79, every other case exact
   * - L1
     - cf2e80a
     - bench on RTL with the interpolating lanes: eleven of twelve runs pass,
       packets 70 of 79
     -
     -
     -
     -
     -
     -
     - bench-l1.rst
   * - L2
     - 9835d9c
     - bench with align, strong and realign chained on: eleven of twelve runs
       pass, packets 70 of 79
     -
     -
     -
     -
     -
     -
     - bench-l1.rst
   * - L3
     - 9835d9c with TAPS 4 (scratch clone)
     - bench at TAPS 4: eleven of twelve runs pass, packets 60 of 79
     -
     -
     -
     -
     -
     -
     - bench-l1.rst
   * - M2
     - 6a46a2d
     - model on every case against the RTL's records; bench: eleven of twelve
       runs pass, packets 70 of 79 with its one lost symbol flagged
     -
     -
     -
     -
     -
     -
     - model-m2.rst: every record equal to the RTL's in eight cases, slip 7
       of 10 exact and 3 flagged
   * - M3
     - 17599de
     - model trace of channel 8 in the packets case; bench with align
       chained onto test=apb,seed=2: eleven of twelve runs pass, packets 70
       of 79 with channel 8 flagged
     -
     -
     -
     -
     -
     -
     - model-m3.rst: a false acquisition step in the slot that completes the
       sync word takes channel 8 past the alignment limit
   * - M4
     - 2a83e8f
     - model draws of isolated packets at TAPS 4, 5 and 6 and every case;
       bench on RTL: eleven of twelve runs pass, packets 9 missing and 1 not
       exact
     -
     -
     -
     -
     -
     -
     - model-m4.rst: F rounded to the nearest and an offset estimate from
       the carrier after a low symbol; no packet up to 75 kHz missed, about
       1 EDR packet in 300 to 1,000 with a code wrong (interpolation)
   * - M5
     - 795ce65 and b603b8f
     - model draws of isolated packets at TAPS 4, 5 and 6 and every case;
       bench on RTL: eleven of twelve runs pass, packets 9 missing and 1 not
       exact
     -
     -
     -
     -
     -
     -
     - model-m5.rst: the sync sum at the switch to EDR fitted to where the
       EDR loop settles, and the offset estimate's lower threshold; 4, 1
       and 2 of 6,320 clean EDR packets with a code wrong
   * - M6
     - b603b8f (tool of the commit that adds the record)
     - model traces of the seven EDR packets that M5's draws 41 to 120
       capture with a code wrong
     -
     -
     -
     -
     -
     -
     - model-m6.rst: the switch's move and the settled EDR loop at mid
       fraction; a step by fraction left out
   * - M7
     - 569e9d6 (draw tools of 65ef2cc)
     - model draws of isolated packets with a fast power rise and the
       reset threshold, and the earlier draws, at TAPS 4, 5 and 6; bench
       on RTL: every run passes but packets, 8 missing and 0 not exact;
       bench at TAPS 4 and 6 passes
     -
     -
     -
     -
     -
     -
     - model-m7.rst: offset estimate kept off the filter's onset and the
       preamble's start, acquisition vote kept through runs, EDR decision
       bias; 185 of 24,000 fast-rise packets missed before, 8 after; every
       EDR code exact in the draws
   * - M8
     - 569e9d6 (draw tools of 65ef2cc), lane rule changed in a copy
     - model draws of M7 at TAPS 4, 5 and 6 with two more acquisition
       rules (a second vote trigger on the symbol's change; a straddle
       vote, with a variant) and a timing error where the loop's is blind
     -
     -
     -
     -
     -
     -
     - model-m8.rst: fast-rise packets missing 15, 4, 8 and 5 against 8;
       the straddle vote catches 7 of the 8 and loses 3 others, the timing
       error loses none but corrupts 3 earlier-draw captures; none adopted
   * - M9
     - 6676188 (draw tools of 65ef2cc), rules tried in copies of the lane
     - model draws of M7 at TAPS 4, 5 and 6: the onset's timing step, the
       standing vote and the lowered pair's boundary, six candidate rules;
       the ``acquire`` case; bench on RTL: every run passes but packets, 5
       missing and 0 not exact
     -
     -
     -
     -
     -
     -
     - model-m9.rst: 1 of 24,000 fast-rise packets missed against 8, 1 of
       85,320 earlier-draw packets against 4
   * - M10
     - 83fb626, rules tried in copies of the lane
     - model: the offset estimate over a filling filter's onset (spliced
       onsets, turn-on transients and the draws of M7 and M9) and the EDR
       decision at a carrier offset (about 100,000 payload symbols a TAPS);
       bench on RTL: every run passes but packets
     -
     -
     -
     -
     -
     -
     - model-m10.rst: spliced onsets 14 to 40 of 40 missed against 2,
       turn-on transients 16 of 576 against 0; worst EDR margin at TAPS 4
       with offsets 16 against 31
   * - V1
     - f770224 to 43f0f01 (views and checks), on R4's final database
     - hand-off views and ``make views-check``: LEF and pins against the
       GDS, models within 10 ps of flat timing at ss, tt and ff, four
       planted faults caught
     - -2.32 (the views' own extraction)
     -
     -
     -
     -
     -
     - views-v1.rst
   * - IR-E1
     - 8b34cc5 (feed points), on the floorplan of 0088ed4 and R4's final
       database
     - feed points at the chip's met5 crossings, static IR estimate on R4
       at an assumed power: 1.42% on VDD and 1.40% on VSS, worst on the
       macros
     -
     -
     -
     -
     -
     -
     - ir-e1.rst
   * - P4
     - 598d710 without fences, wider stack gaps, rows beside the macros;
       RTL of 18d9a2a
     - detailed placement of the column and stack arrangement; flow check
       fails on utilization (48.2%) and reserved tracks
     - -0.308 (-1.003 after global placement)
     - -0.308
     - not run
     - 0
     - not run
     - 63,860, utilization 48.5%
     - place-p4.rst
   * - P5
     - e010809; RTL of 18d9a2a
     - detailed placement; flow checks and ``signoff run --early`` pass;
       no SRAM output over 27.6 fF
     - -0.178 (-0.178 after global placement)
     - -31.347
     - not run
     - 0
     - not run
     - 63,860, utilization 47.5%
     - place-p5.rst
   * - P5-G
     - e010809, clock trees and global route of the working tree
     - clock trees and global route on P5
     - -0.253 after the antenna repair (-0.001 after timing repair)
     - -23.351
     - +0.334 ss, +0.101 ff
     - 0
     - not run
     -
     - place-p5.rst
   * - P6
     - 1b44a45 (RTL of c539972, placement of e010809), clean clone, 8 threads
     - detailed placement of the interpolating lanes in the new arrangement;
       flow check passes but for utilization, which is listed
     - -0.144 (-0.305 after global placement)
     - -0.195
     - not run
     - 0 (trial global route)
     - not run
     - 65,920, utilization 48.6%
     - place-p6.rst
   * - G3
     - as P6
     - clock trees and global route on P6, with repair and antenna repair
     - -0.926 after the antenna repair (+0.026 after timing repair)
     - -1.372
     - +0.246 ss, +0.100 ff
     - 0
     - not run
     -
     - place-p6.rst
   * - R6
     - as P6
     - detailed route of G3, 19 passes in 49 minutes at 8 threads; ECO,
       GDS and sign-off not run
     - -0.926 (G3, global-route parasitics)
     - -1.372
     - +0.100 ff (G3)
     - 0
     - 0 router markers, 134 antenna nets
     -
     - place-p6.rst
   * - E1
     - 63f3211 (ECO stage) on R6's database
     - ECO trial: two timing rounds and two antenna rounds, stopped by
       ``DPL-0033`` after the diodes
     - -1.312 after round 2 (-0.930 before the ECO)
     - -42.224
     - +0.101 ff
     -
     - 4 antenna nets after the second antenna round
     -
     - eco-e1.rst
   * - R7
     - 4ba3913
     - ``make signoff``: ECO with a fresh global route and resizing rounds,
       fill, GDS, views, sign-off S-R7 and the own checks
     - -1.986 (S-R7)
     - -95.550 (ECO round 4)
     - removal, shift, -0.232 ss
     - 0
     - 0 DRC, LVS clean, 484 antenna nets
     - 65,910
     - route-r7.rst
   * - R8
     - e526d00 (stages to detailed route as R7)
     - ``make signoff``: ECO with upsizing before each design repair and
       the weakest buffers left out, round 4 stopped (RSZ-0074), fill, GDS,
       views, sign-off S-R8 and the own checks
     - +0.146 (S-R8)
     - 0
     - func met; removal, shift, -0.442 ss
     - 0
     - 0 DRC, LVS clean, 144 antenna nets
     - 65,910
     - route-r8.rst
   * - R13
     - 9cc1644, stages to detailed route kept from R12's build by content
     - ECO with slow clock trunks split and antenna rounds that go on; the
       finish stage stopped on 7 overlapping cells (DPL-0033), so no GDS,
       views or sign-off
     - +0.131 (ECO, before fill)
     - 0
     - +0.101 ff
     - 0
     - not run; 0 antenna nets after the ECO
     -
     - route-r13.rst
   * - R14
     - e852845 through detailed route from an empty folder, then 9ad6a99
     - ECO with far buffers moved; aborted in round 2 (DRT-0073 on a moved
       buffer during the timing repair), so no GDS, views or sign-off
     - +0.001 (ECO round 1)
     - 0
     - +0.048 ff
     - 0
     - 0 markers after detailed route, 153 antenna nets
     -
     - route-r14.rst
   * - R15
     - 03aff65 then 77c3914, stages to detailed route kept from R14's
       build by content
     - ``make signoff``: ECO to round 7 and antenna round 9, finish from
       the ECO's database (the tracks stage of the second attempt lost
       wire pieces), GDS, views, sign-off S-R15 and the own checks
     - +0.059 (S-R15)
     - 0
     - met in both modes
     - 0
     - 0 DRC, LVS clean, 0 antenna nets
     - 65,910
     - route-r15.rst
   * - R16
     - a6b03c2, stages to detailed route kept from R14's build by content
     - ``make signoff``: ECO with edge buffers on long input nets, slow
       register leaves split and buf_16 after drivers at their largest
       size, to round 7 and antenna round 7; GDS, views, sign-off S-R16 and
       the own checks
     - +0.128 (S-R16)
     - 0
     - met in both modes
     - 0
     - 0 DRC, LVS clean, 0 antenna nets; no slew, load or fanout pin over
     - 65,910
     - route-r16.rst
   * - R17
     - e7f8663 from an empty build folder (flow of a6b03c2)
     - ``make signoff`` through the ECO (to round 7 and antenna round 7),
       finish and GDS; stopped during the views and sign-off.
       Every recorded figure equals R14's and R16's
     - +0.128 (ECO)
     - 0
     - +0.101 ff (ECO)
     - 0
     - 0 markers after detailed route; 0 antenna nets after the ECO; no
       DRC or LVS run
     - not measured (no sign-off)
     - route-r17.rst
   * - R18
     - e3d9fdd from an empty build folder, and 233b18e (same stage inputs)
       again from empty after the first folder was lost
     - ``make signoff`` through detailed route (0 violations); stopped in
       the ECO's first round once 795ce65 changed the lanes. Figures
       through global route equal between the two starts
     - +0.040 (GRT)
     - 0
     - +0.095 ff (GRT)
     - 0
     - 0 violations after detailed route; no DRC or LVS run
     - lanes 12,544 and 12,521; 49.9 % at global placement
     - route-r18.rst
   * - R19
     - b603b8f from an empty build folder (a first start of 795ce65
       stopped in global placement), finished from 2b40a9e
     - ``make signoff`` through detailed route; ECO (round 6 and its
       antenna rounds), GDS, views, sign-off S-R19 and the own checks on
       the same build folder from 2b40a9e (same stage inputs)
     - +0.096 (S-R19)
     - 0
     - met in both modes
     - 0
     - 0 DRC, LVS clean, 0 antenna nets; no slew, load or fanout pin over
     - 67,349; lanes 12,582 and 12,507; 50.1 % at global placement
     - route-r19.rst
   * - R20
     - 569e9d6's stage inputs from an empty build folder (second start on
       fb35cf7)
     - ``make signoff``: a first start, 19:29 UTC on 28 December 2026,
       reached the ECO and was lost with its machine; the second, from
       22:03 UTC, repeated its figures to detailed route (54.9 min) and
       ran the ECO (7 rounds, 204.3 min), finish, GDS and views; sign-off S-R20:
       SIGNOFF FAIL, 21 passed, failed electrical, clocks (port skew),
       rtl and record; gate simulation of the
       synthesized netlist: 11 of 13 items, every run but packets from
       every start (8 missing, 0 not exact, as on RTL)
     - +0.067 (S-R20); +0.045 at GRT
     - 0
     - +0.100 ff (S-R20)
     - 0
     - 2 after detailed route (met4 spacing at a filter-bank SRAM pin);
       antenna nets 114 before the ECO's antenna rounds, 0 after the
       seventh antenna round;
       3 slew pins of one net at 1.90 ns left
     - 68,188; lanes 12,961 and 12,972; 50.8 % at global placement
     - route-r20.rst
   * - R21
     - f003029 (main's RTL, 6676188) from an empty build folder
     - ``make signoff``, 16:51 UTC on 29 December 2026: synthesis to global
       route; the detailed route ended with 0 violations, then its
       in-session reserved-track repair laid the same jog three times and
       the stage stopped without its database (repair moved to
       ``route_tracks`` by c82a6a2)
     - -0.447 at GRT after repair (R20 +0.045)
     - -84.6 at GRT
     - +0.069 ff at GRT
     - 0
     - 0 router violations; 1 reserved-track jog left
     - 68,612 synthesized; lanes 13,163 and 13,222; 51.0 % after placement
     - route-r21.rst
   * - R22
     - 287adbb (main's RTL, 83fb626) from an empty build folder
     - ``make signoff`` to the ECO's first extraction, stopped by hand:
       the lanes' EDR offset term in one stage misses setup by about 2 ns;
       ``route_tracks`` closed both reserved-track jogs
     - -2.051 at GRT after repair, -2.060 before the ECO
     - -39.1 at GRT
     - +0.064 ff at GRT
     -
     - one met1 short in the detailed route's report; 0 reserved-track jogs
     - lanes 14,414 and 14,300; 51.9 % after placement
     - route-r22.rst
   * - P7
     - 9cc1644 with ``edge_gap`` 16.32 um, on R12's synthesis, 6 threads
     - global route with four rows over the edge macros (two in R12);
       detailed route, ECO and sign-off not run
     - -0.201 after the antenna repair (+0.125 after placement)
     - -1.450
     - +0.357 ss, +0.097 ff
     - 0
     - not run
     - utilization 49.3 %
     - place-p7.rst
   * - P8
     - 5e1cb77's stage inputs (RTL of f003029), 8 and 4 threads
     - global placement of R21 repeated and traced; density 0.65 and
       stronger timing net weights on its scan database
     - -0.701 (as R21), -0.864, -0.701
     - -280.2, -94.5, -280.2
     - not run
     - not run
     - not run
     -
     - place-p8.rst: the FFT's ``u_store_b`` stays in the south-east
       corner in every case; nothing adopted
   * - T1
     - f753c69 with a ``[[retimed]]`` entry, on R8's build
     - ``signoff run --only rtl``: the lanes' unpaired registers traced to
       a ROM lookup whose address register synthesis merged into it
     -
     -
     -
     -
     -
     -
     - rtl-t1.rst
   * - T2
     - 9682418 scripts, on R8's build
     - global routes of R8's clock-tree database: met1 and met2 guides of
       the clock nets after each global-route step
     -
     -
     -
     -
     -
     -
     - trunk-t2.rst
   * - T3
     - R14's detailed route (e852845), scripts of the tracks stage
     - the rule check on the route; the tracks stage closes the 2
       reserved-track crossings; obstructions over the trunk shapes while
       their nets are routed again take 1,917 to 1,863 in three passes
     -
     -
     -
     -
     - 0 router markers
     -
     - tracks-t3.rst
   * - T4
     - 03aff65 with an uncommitted resume of ``flow/eco.tcl``, on R15's
       first attempt after round 2
     - ECO rounds 3 and 4 in a new session: with parasitics extracted at
       its start, its first detailed route stops on non-orthogonal wires
       (DRT-1010, nine tries); with them read from the SPEF files it does not
     - -0.051 (round 4)
     - -0.486
     - +0.098 ff
     -
     - 0 DRT-1010 with the SPEF read
     -
     - eco-t4.rst
   * - T5
     - 778fa1b scripts, on R15's final database and views
     - the views check's scan_in[8] arcs: the port drives a 733 um wire to
       a repeater of global placement, and the model passes the port's
       slew through that wire twice (30 and 37 ps at ss)
     -
     -
     -
     -
     -
     -
     - views-t5.rst
   * - T6
     - 778fa1b scripts, on R12's and R15's final databases
     - the record check's excepted endpoints, 1,344 against 1,346: one
       antenna diode on the rst_n port net in R12, counted under both
       reset exceptions
     -
     -
     -
     -
     -
     -
     - views-t5.rst
