Run R12 and sign-off S-R12: the supply straps across the die margin
===================================================================

R12 is ``make signoff`` on a clean clone of commit 7a2c897 at 8 threads,
with an empty build folder and an empty HOME: every stage from the
platform and synthesis on ran in this run. Against R11 (e17873a) the flow
differs in three commits:

- b240050 rewrites the floorplan script for reading (byte-identical
  floorplan database on R8's netlist);
- fc10847 lets resizing rounds and antenna rounds alternate in the ECO up
  to round 7, repairing slew to 1.40 ns from round 5 on (run E2 tried it
  on R11's routes);
- 7a2c897 continues every supply strap that meets the north or south core
  edge across the die margin to 10 um from the die edge, so that the
  chip's met5 straps over the margin feed them (VDD feed points 197 to
  241, VSS 218 to 262).

226f741 (the port check's SPEF of both corners) is part of it too.

Stages
------

============================  ==========  ===========================================
stage                         minutes     result
============================  ==========  ===========================================
floorplan                     0.3         166 straps continued to 10 um from the die edge
global placement              28.9        report equal to R8's
placement                     2.9         report equal to R8's
clock tree                    1.6         report equal to R8's
global route                  3.7         -1.239 ns after routing (R8 -1.243), +0.036
                                          after timing repair (R8 +0.026), -0.091 after
                                          the antenna repair (R8 -0.926)
detailed route                44.3        0 markers, 135 nets over the antenna ratio
                                          (R8 134)
============================  ==========  ===========================================

The straps in the die margin change no placement: the placement and clock
tree reports equal R8's. The global router sees the new met4 shapes in the
margin, so its routes, and everything after them, differ from R8's.

The ECO of R12
--------------

=======================================  ===========  ==========  =========  ===========  ========
point                                    ss setup     ss TNS      ff hold    slew / load  antenna
=======================================  ===========  ==========  =========  ===========  ========
routed, before the ECO                   -0.239 ns    -0.319 ns   +0.042 ns  1,195 / 135
round 1: every signal net routed again   +0.016 ns    0           +0.094 ns  157 / 17
round 2                                  +0.127 ns    0           +0.102 ns  36 / 6
round 3                                  +0.127 ns    0           +0.102 ns  49 / 1
round 4                                  +0.127 ns    0           +0.102 ns  13 / 1       158
antenna rounds 1 to 3 (1,584 diodes)                                                       40, 10, 6
round 5, repair to 1.40 ns               +0.117 ns    0           +0.101 ns  15 / 3       23
antenna round 4 (206 diodes)                                                               6
antenna round 5                          not applied: DPL-0036
=======================================  ===========  ==========  =========  ===========  ========

(Slew and load are the timer's violating pins at ss at the 1.5 ns limit;
antenna is ``ANT-0002`` on the routes.) The global route's antenna repair
cost far less setup than in R8 (-0.091 against -0.926 ns), so the ECO began
at -0.239 ns. Round 1 buffered 36 SRAM outputs and the later rounds 21
more. Antenna round 5 stopped when the global router's antenna repair could
not legalize five diodes (``ANTENNA_10869`` to ``10873``, ``DPL-0036``),
and the stage kept the database of antenna round 4 and ended there, after
158.4 minutes, without the resizing round that would have followed. The
nets still over the ratio after round 4 are mostly scan-data nets into the
read registers that stand in the crowded rows beside the SRAMs
(``u_pfb/u_hist_1/r_rdata[15]``, ``u_hist_3/r_rdata[24]``, ``[15]`` and
``u_hist_1/r_rdata[21]``), where no free site lies within the legalizer's
reach. Every detailed route of the ECO's rounds ended with 8 markers that
its later passes did not remove (3 in E2); sign-off's router and DRC
figures below are those of the final database.

Sign-off S-R12
--------------

``signoff run signoff/btrx.toml -D flow=build/flow`` on R12's final
database, as ``make signoff`` runs it, ended SIGNOFF FAIL. Passed: design,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions,
goals and record (18 of 18 figures within the record's tolerance of the
figures in ``runs/signoff.csv``). Open as listed: bench, coverage, mutants
and gatesim (the packets run) and electrical. IR failed only on its
pending row, which named nothing that failed: both rails now meet the
limit. New against S-R11: antenna and one port-register skew.

==========================================  ==========================================
figure                                      S-R12
==========================================  ==========================================
setup slack, func, ss / tt / ff             +0.118 / +2.814 / +3.245 ns
hold slack, func, ss / tt / ff              +0.438 / +0.165 / +0.101 ns
setup slack, shift, ss                      +10.756 ns
removal, shift, ss / tt / ff                +0.574 / +0.325 / +0.226 ns
mean clock arrival, clk / pclk, ss          3.106 / 2.153 ns
mean clock arrival, clk / pclk, ff          1.136 / 0.816 ns
clock-pin slew at tt                        94.3 ps
port-register skew, func, ss, clk / pclk    0.521 ns (limit 0.5) / 0.310 ns (limit 0.6)
static IR drop, VDD / VSS                   2.757 % (49.6 mV) / 2.429 % (43.7 mV)
slew pins over, ss                          3, up to 1.749 ns (u_fft/u_engine_b/_0887_/C)
load pins over, ss / tt / ff                9 / 8 / 7, up to 64.7 fF (u_frame_0 dout1[20])
antenna nets                                6
router markers, DRC                         0, 0
LVS                                         clean, SRAMs as the kit's black boxes
power at the workload's activity            250.2 mW, 82.5 mW of it in the macros
cells placed, cell area                     82,078, 953,408 um2
wire, vias                                  4.447 m, 681,079
==========================================  ==========================================

IR. The VDD drop fell from 3.013 % to 2.757 %. Its worst point moved from
the east end of the row over ``u_state_0`` (S-R11) to a read register of
``u_hist_3`` at the south edge, (792.12, 43.52) um. The VSS drop is
unchanged. The committed feed points equal those that ``make ir-sources``
wrote from R12's final database (241 VDD, 262 VSS).

Port-register skew. ``u_capture/u_capbuf/r_rdata[25]``, a read register of
the capture buffer, is clocked 0.521 ns after the mean arrival of the
``clk`` port registers at ss (0.292 ns at tt, 0.177 ns at ff, both within
0.5). Timed on sign-off's ss parasitics, its clock passes the register
tree's root ``clkbuf_regs_0_clk``, a ``buf_16`` that drives 0.534 pF at
0.796 ns slew, and the next level takes 0.825 ns on that slew. The clock
tree is R8's; its routes in R12 differ from R11's, and the ECO never
resizes clock nets. In S-R11 the largest distance was 0.485 ns.

Electrical. The three slew pins are in ``u_fft/u_engine_b``; the nine load
pins are SRAM outputs whose pin buffer or diode stands far from the pin.
The ECO stopped before the resizing round that would have followed
antenna round 4 (section above).

Own checks
----------

``make signoff`` ran its steps in order and ended with 11 passed and 2
failed (sign-off and rules), at about 5 hours 6 minutes from the empty
folder:

- build, views, ir-sources (the committed feed points equal those written
  from the final database), views-check (11 passed, each planted fault
  caught), scan-shift, reset-sim, rule-faults, sim-faults, flow-faults and
  ir-sources-fault passed.
- ports passed in func mode, on sign-off's ss and ff SPEF.
- rules failed on 2 of 3 rules: 2,212 clock-trunk shapes on met1 and met2
  more than 2 um from their pins on 252 trunk nets (2,419 in R11), and 2
  met4 wires on reserved tracks at the north edge of ``u_hist_2``
  (``macro_dout0[6]`` on the track at 342.70 um and ``net9511`` on the
  track at 107.18 um); padding holds. Utilization 53.5 % of the core less
  the macros and channels.
- signoff: SIGNOFF FAIL as above.

With ``signoff/pending`` renewed to these figures, ``signoff run --only
antenna,clocks,electrical`` on R12's build reports all three OPEN.

R12 is not the release: it closes the IR drop and most slew pins and opens
antenna and one port-register skew against S-R11. Next: an antenna round
whose diodes cannot be legalized should let the stage go on to the
resizing round instead of ending it, long nets to SRAM inputs whose driver
cannot grow need a repeater clear of the macros, and the pin buffer of an
SRAM output must stay beside its pin.

The routed layout of R12, cells coloured by unit, is
``doc/images/route-r12-units.png``, drawn by ``tools/picture.tcl`` with
``PICTURE_UNITS=1`` from R12's final database. The placement equals R11's.
