Run R20: main's lanes (commit 569e9d6), from an empty build folder
=================================================================

R20 is ``make signoff`` of main's RTL, whose lanes mend the offset
estimate at the carrier's onset, the acquisition vote's clear rule and the
EDR decision bias (model run M7), at 8 threads with the flow of R19. Its
stage inputs are those of commit 569e9d6; the later commits change the
bench, tools, documents and records, none of them a stage input.

Starts
------

- First start, 19:29 UTC on 28 December 2026, on a clone of 569e9d6:
  synthesis to detailed route in 125 minutes; the ECO was running when
  the machine stopped, and its build folder was lost with it.
- Second start, 22:03 UTC, on a clone of fb35cf7 in an empty build
  folder on a new machine. The figures that the first start recorded
  came out the same: the lanes' synthesized cells, the global route's
  slack after repair at ss and ff, and the 2 violations after detailed
  route.

Stages
------

Times and figures of the second start, from its logs and stage reports:

===============  ===========  ========================================
stage            time         result
===============  ===========  ========================================
synthesis        3.8 min      lanes 12,961 and 12,972 cells (R19:
                              12,582 and 12,507); FFT 21,660, filter
                              bank 13,047
floorplan        0.2 min
scan             0.4 min      nine chains
global place     35.4 min     ss setup -0.591 ns, TNS -5.036 ns
                              before repair (R19 -0.726, -6.472);
                              utilization 50.8 %, highest tile 67.7 %
place            3.2 min
clock trees      1.9 min      after repair: ss setup +0.051 ns, ff
                              hold +0.100 ns
global route     5.8 min      ss setup -0.617 ns before repair, +0.051
                              after the timing repair, +0.045 after
                              the antenna repair (R19 -0.098); ff hold
                              +0.089 ns; overflow 0
detailed route   54.9 min     2 violations left (met4 spacing at the
                              filter bank's ``u_hist_0``
                              ``macro_dout0[27]``; R19: 5); 4,624,039 um
                              of wire, 697,091 vias; 105 antenna nets
ECO              see below
===============  ===========  ========================================

The ECO
-------

From its report (``eco.txt``), before the first round: ss setup
-0.164 ns (R19 -0.449), ff hold +0.088 ns, 911 slew and 76 load pins over
their limits (R19 1,263 and 120). Round 1 put edge buffers on
``apb_paddr[4]`` (142.1 um to its farthest load), ``rst_n`` (1,051.7 um)
and ``scan_in[0]`` (153.8 um), split five slow clock trunks and two slow
leaves, and took two clock gates of ``u_apb_regs`` to sdlclkp_4.

The second start's ECO, from 23:50 UTC, in its report's figures (ss
setup and ff hold slack, pins over the slew and load limits; from round 5
the repair aims at 1.40 ns of slew, the limit is 1.50):

=====================================  =========  =========  ===========
point                                  ss setup   ff hold    slew / load
=====================================  =========  =========  ===========
routed, before the ECO                 -0.164 ns  +0.088 ns  911 / 76
round 1 (every signal net routed)      -0.008 ns  +0.020 ns  147 / 8
round 2                                +0.064 ns  +0.101 ns  5 / 0
rounds 3 and 4                         +0.064 ns  +0.101 ns  3 / 0
round 5                                +0.068 ns  +0.100 ns  4 / 0
after round 5 and its antenna rounds   +0.070 ns  +0.100 ns  3 / 0
after round 6 and its antenna rounds   +0.067 ns  +0.100 ns  3 / 0
=====================================  =========  =========  ===========

Round 7, the last, left the same figures (+0.067 ns, +0.100 ns, 3 / 0).
Antenna nets: 114 before the first antenna round, then 33, 11 and 6
(rounds 1 to 3), 9 after round 5, 4 and 1 (rounds 4 and 5), 3 after
round 6, 1 and 0 (rounds 6 and 7), 0 after round 7. The ECO took 204.3
minutes (R19: 245.9); finish, GDS and the views followed, and the
feed points written again from the final database equal the committed
ones.

The three slew pins left from round 3 on are the loads of one net,
``net11571``, at 1.90 to 1.91 ns against the limit of 1.50 (``_7949_``
of ``u_lane_1/u_update``, ``_8044_`` of ``u_lane_0/u_update`` and the
diode ``ANTENNA_1013``). Its driver, the buf_16 ``place11579`` at
(2,255.8, 829.6) um, has seven loads, three of them about 300 um west
of it at x = 1,944 to 1,996 um; the ECO's fixes do not reach it: the
driver is a buffer at its largest size, so it is neither upsized nor
given a buf_16, and the far-buffer move, which judges the centre of all
seven loads, does not move it. Read from the ECO's database of round 6
with ``openroad``.

Gate simulation
---------------

Of the synthesized netlist of the first start (``signoff run
signoff/btrx.toml --only gatesim``): 11 of 13 items; every run passes from
every start but ``synth/test=packets`` (8 of 79 packets missing, 0 not
exact, as on RTL), and ``final/build`` is an error, since no final
database exists yet. The second start's synthesized netlist has the same
cell counts per unit.

Layout picture
--------------

``tools/picture.tcl`` with ``PICTURE_UNITS=1`` on R20's ``6_final.odb``
writes ``doc/images/route-r20-units.png``.

Open
----

Sign-off S-R20 (``signoff run signoff/btrx.toml`` from ``make signoff``,
the configuration and pending list of fb35cf7) ended SIGNOFF FAIL with 21
checks passed: setup +0.067 ns at ss and hold +0.100 ns at ff after its
own extraction, slack 48 of 48, DRC 3 of 3, LVS 11 of 11, IR, antenna,
routing, power (251.55 mW) and goals passed; coverage, bench, mutants and
gatesim are open on the packets run as in S-R19; four failed:

- electrical: the three slew pins above, 1.905 ns at ss in both modes
  (at most 1.5).
- clocks: the ``clk`` port-register skew at ss is 0.676 ns (at most 0.5;
  S-R19 0.464), three of 210 port registers over, the latest
  ``u_capture/u_capbuf/r_rdata[25]`` at 3.817 ns against a mean of 3.14;
  not traced yet.
- rtl: 88 registers of the lanes' EDR decision bias
  (``s2_bias_minus3``, ``s2_bias_plus3``, ``bias_last``) have next
  states that differ from the RTL's: synthesis recoded the bias
  registers of main's RTL, leaving 4 RTL and 24 netlist registers
  without a partner. They need their names kept or a ``[[retimed]]``
  entry with its proof (``signoff help logic``).
- record: against the release's figures in ``runs/signoff.csv``, the
  timed endpoints (65,886 against 63,921), the cell area, the synthesized
  cells (68,178), the wire length (4,620,600 um) and the excepted
  endpoints (1,344 against 1,346).

Own checks by then: build, feed points (equal to the committed ones),
views, views-check, scan-shift and reset-sim passed; rules failed (2 of
3 rules: 2,356 clock-trunk shapes beyond 2 um of their pins, R19 2,359;
and 2 shapes on a reserved met4 track, R19 none, not traced yet;
padding holds; utilization 55.9 % by the rule check's measure). The
planted faults of the own checks were caught (rule-faults, sim-faults);
the port check and the remaining steps were still running when this
record was written. The sign-off's failures stand in ``signoff/pending``.

The ECO needs a fix for a net whose far loads lie beyond a buffer at its
largest size before it can end with no slew pin over.
