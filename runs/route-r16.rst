Run R16: edge buffers, slow leaves split and drivers at their largest size
=========================================================================

R16 is ``make signoff`` of commit a6b03c2 at 8 threads with an empty HOME,
on a copy of R15's build folder without its ECO, final database, views and
sign-off. Its stages from the platform through detailed routing are those
of commit e852845 from an empty folder (``runs/route-r14.rst``), kept
because the content of their inputs is unchanged; the ECO and every stage
after it ran again.

The ECO of a6b03c2 differs from R15's in three ways (traces T5 and T6,
``runs/views-t5.rst``, and the S-R15 figures):

- Round 1 gives every input whose farthest load stands more than 100 um
  from its pin a buf_4 at the pin. Global placement's repair had left
  ``rst_n`` (881 um), ``scan_in[8]`` (734 um), ``scan_in[0]``,
  ``scan_in[1]`` (158 um) and ``apb_paddr[5]`` (133 um) driving long wires,
  so that the rst_n delay cell drove 196 fF and the ``scan_in[8]`` models
  were up to 36.9 ps off flat timing.
- A leaf buffer of registers with a clock pin over 0.20 ns at ss is split
  like a slow trunk, its copy taking the half of the pins farther from the
  driver, and a clock gate that feeds a split buffer goes to sdlclkp_4.
  Clock pins run 1.55 times slower at ss than at tt on R15's routes, so
  0.20 ns stands for 129 ps at tt against the limit of 150.
- From round 2 on, a logic cell or register at its largest size that still
  drives a net over its slew or load limit gets a buf_16 beside it that
  takes the whole net. In R15 nine such drivers held 57 slew and 6 load
  pins over their limits through rounds 5 to 7.

The ECO
-------

Round 1 placed the five edge buffers, split the six trunks of R15 and four
leaves of the gated ``clk_copy`` tree of ``u_cfg_cross``
(``clkbuf_4_8_0`` at 0.258 ns, ``4_7_0``, ``4_6_0`` and ``4_5_0`` at 0.204
to 0.213 ns), and took three clock gates (``u_cfg_cross`` ``u_gate_copy``
and ``u_gate_status``, ``u_apb_regs`` ``u_gate_status``) to sdlclkp_4.

=========================================  =========  =========  ===========  =========
point                                      ss setup   ff hold    slew / load  antenna
=========================================  =========  =========  ===========  =========
routed, before the ECO                     -0.892 ns  +0.072 ns  946 / 88
round 1                                    +0.108 ns  +0.060 ns  217 / 9
round 2 (7 drivers buffered, 8 far         -0.049 ns  +0.042 ns  6 / 3
buffers moved)
round 3 (3 drivers buffered)               +0.112 ns  +0.100 ns  0 / 0       163
antenna rounds 1 to 3                                                         37, 14, 6
round 5 (3 drivers buffered)               +0.128 ns  +0.101 ns  0 / 0       13
antenna rounds 4 and 5                     +0.132 ns             1 / 0       3, 4
round 6                                    +0.129 ns  +0.101 ns  0 / 0       5
antenna rounds 6 and 7                     +0.128 ns             16 / 1      1, 0
round 7 (1 driver buffered)                +0.128 ns  +0.101 ns  0 / 0       0
=========================================  =========  =========  ===========  =========

(Slew and load are the timer's violating pins at ss, diode pins included;
antenna is ``ANT-0002`` on the routes.) Round 3 was the first round of any
ECO so far with no slew or load pin over its limit; R15 had 54 and 6 at
the same point. The buffers of round 2 went after the SRAM read registers
of ``u_state_1``, ``u_hist_0`` and ``u_hist_3``, the lane gate
``u_lane_1/u_update/_7129_`` and three mux2_8 of ``u_fft/u_lane_a``; those
of round 3 after the three FFT gates ahead of R15's moved far buffers, and
later rounds after two more SRAM read registers, a hold cell and a capture
gate. The stage took 213.7 min (171.8 in R15), its first 45 min beside a
CI rehearsal on the same machine. The ECO's last report has no slew, load
or fanout pin over its limit, and no antenna round lacked a site for its
diodes.

Sign-off S-R16
--------------

``signoff run signoff/btrx.toml`` on R16's final database ended SIGNOFF
FAIL: 22 checks passed; failed clocks and electrical, each only on its
pending row from S-R15 with nothing failing under it any more; open
bench, coverage, mutants, gatesim (the packets run, design review W2) and
record. Against S-R11 (the release) and S-R15:

======================================  ====================  ======================  ======================
class                                   S-R11                 S-R15                   S-R16
======================================  ====================  ======================  ======================
setup, func, ss / tt / ff (ns)          +0.073 / 2.804 /      +0.059 / 2.733 / 3.580  +0.128 / 3.301 / 3.577
                                        3.245
hold, func, ss / tt / ff (ns)           +0.367 / 0.176 /      +0.428 / 0.179 / 0.100  +0.419 / 0.189 / 0.101
                                        0.099
removal, shift, ss / tt / ff (ns)       +0.670 / 0.346 /      +0.593 / 0.274 / 0.177  +0.499 / 0.224 / 0.152
                                        0.223
static IR drop, VDD / VSS               3.013 % / 2.430 %     2.483 % / 2.323 %       2.484 % / 2.331 %
slew pins over, ss                      40                    57 (diodes included)    0
load pins over, ss                      8                     6                       0
antenna nets                            0                     0                       0
clk port-register skew, func, ss        0.485 ns              0.349 ns                0.363 ns
clock-pin slew, tt                      97.8 ps               168.66 ps (4 pins)      122.89 ps
router markers, DRC, LVS                0, 0, clean           0, 0, clean             0, 0, clean
excepted endpoints (record)             1,346                 1,344                   1,344
power, workload                         250.1 mW              249.8 mW                249.8 mW
======================================  ====================  ======================  ======================

- Setup at ss: ``u_fft/u_engine_b/stage_carry[0][12]`` to
  ``u_fft/u_store_b/g_slot[16].word[0]``, +0.128 ns, the ECO's last figure.
  At tt and ff the worst setup path starts at the ``adc_i`` port. Shift
  mode meets setup by 10.277 ns at ss and removal by 0.152 ns at ff
  (``presetn``).
- Electrical: no pin over its slew, load or fanout limit at any corner in
  either mode; the worst slew at ss is 1.388 ns at the ``addr0[2]`` pin of
  ``u_capture/u_capbuf``, the worst load 39.13 fF against 40.29 at
  ``u_lane_0/u_update/u_sync/_475_/Y``. The new port-buffer item finds no
  port that meets logic without a buffer between.
- Clock-pin slew at tt: 122.89 ps at ``u_cfg_cross/config_copy[6]``, none
  of 11,815 pins over 150 ps. Port-register skew at ss: ``clk`` 0.363 ns
  (``u_capture/u_capbuf/r_rdata[14]``), ``pclk`` 0.211 ns.
- IR: VDD 44.7 mV at ``u_pfb/u_hist_2/r_rdata[13]`` (309.12, 48.96) um,
  VSS 42.0 mV at ``place9083`` (310.96, 1,710.88) um, from 241 and 262
  feed points.
- Record: 1,344 excepted endpoints against the 1,346 of
  ``runs/signoff.csv`` (trace T6); every other recorded figure within its
  tolerance.

Own checks
----------

- Feed points (the committed ones equal those written again from the
  final database), port check in func mode with both corners' SPEF, scan
  shift through all nine chains (``SCAN SHIFT PASS``) and the four-state
  reset simulation (``RESET SIM PASS, 266 samples``) passed.
- Views check: 11 passed, 0 failed. The LEF, the pin order and every
  Liberty model agree with the database; the largest difference of a
  clocked arc from flat timing is 1.3 ps at ss (``scan_in[2]``), 0.9 ps at
  tt and 0.8 ps at ff, against 36.9 ps on ``scan_in[8]`` in R15; each
  planted fault was caught.
- Rule check: 2,237 clock-trunk shapes on met1 and met2 beyond 2 um of
  their pins on 267 trunk nets (2,186 in R15), and the same one met4 wire
  on a reserved track as R15 (``u_cturn/u_frame_1`` ``dout0[3]``, track at
  1,420.94 um); padding holds; 357 of the 438 stub openings used. Its
  planted padding and reserved-track faults were caught.
- The simulation plants caught both planted faults, the flow plants gave
  26 of 26 cases as expected, and the feed-point comparison failed on a
  moved feed point, as it must.

``make signoff`` ended with 11 steps passed and 2 failed (sign-off and
rules) after 4 hours 57 minutes.

Release
-------

Against the release, S-R16 closes the IR drop and every slew and load pin,
keeps the antenna, clock-pin slew and port-skew rows met, and its views
check passes; only the packets run with the checks that need it, the
record's excepted endpoints and the rule check stay open. It is the
candidate for the release, which needs ``make signoff`` of the release
commit from a clean checkout, its views, ``--release`` and ``--record``,
and the integration notes with its figures; none of these ran on R16's
build. ``doc/images/route-r16-units.png`` shows R16's final database by
unit (``tools/picture.tcl`` with ``PICTURE_UNITS=1``).
