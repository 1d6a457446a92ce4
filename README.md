# Maceio-BTRX

Maceio-BTRX is the all-channel Classic Bluetooth BR/EDR capture receiver of a
protocol analyzer's chip. It takes the 2.4 GHz band from a converter as 80 MSps
complex samples, splits it into the 79 channels with a 2x-oversampled polyphase
filter bank and an 80-point FFT, hands each channel's samples through a
six-frame corner turn, and demodulates every channel in two time-shared lanes
that take each symbol at its estimated centre by interpolation (GFSK with
sync-word search, then the EDR guard, sync sequence and DPSK payload).
Captured bits leave as 64-bit records on a valid/ready stream, and a 32-bit
APB port holds enables, parameters and status. The block, `btrx`, is one flat
level on sky130_fd_sc_hd with ten OpenRAM SRAM macros, at an 80 MHz sample
clock.

![Final layout of run R20 (make signoff of 569e9d6's RTL from an empty folder; main's RTL is not laid out yet), cells coloured by unit (lanes red and purple, FFT orange, filter bank blue), macros grey; R19's is doc/images/route-r19-units.png and the release's (R11) doc/images/route-r11-units.png](doc/images/route-r20-units.png)

## State of main

Main's RTL (commit 83fb626) mends two more faults of the lanes, on top of
the three of commit 6676188 (the offset estimate's loop step, the standing
vote and the lowered pair's boundary):

- An offset estimate over samples at least two magnitude levels above
  those of the last estimate made drops the earlier estimates and starts
  afresh (plan, Frequency loop). Weak samples of a filling channel filter
  or a turn-on transient, away from the carrier's phase, no longer fix F
  for the preamble. In the model, packets with such an onset ahead of the
  carrier were missed 16 times in 576 at TAPS 5 and 6 and 14 to 40 times in
  40 with spliced onsets; the mended lane misses none and 2 (model run
  M10).
- In the EDR modes a centre up to an eighth of a sample outside the pair
  is extrapolated rather than read at the pair's end, and the decision
  bias takes out a term in the carrier offset times the change's cosine
  (plan, Centre and interpolation, and Modes). The worst decision margin at
  TAPS 4 with offsets rises from 16 to 31 in 1/8 LSB (model run M10).

On RTL the bench passes every run but packets (5 of 79 sync words missed,
0 packets not exact), and `make bench-taps` passes at TAPS 4 and 6. The new
cases `transient` and `edroffset` fail with the lanes of 4c8a6f1 (2 of 3
packets missed at TAPS 5 and 6, one packet with a wrong code at TAPS 4)
and pass with main's.

Main's RTL is not laid out and signed off yet, and the last finished
layout is R20, of the RTL of 569e9d6. Run R22, `make signoff` of commit
287adbb from an empty build folder, was stopped in its ECO: the product
of the new offset term and its multiples sat in one pipeline stage of the
lanes, and setup stood at -2.05 ns at ss after global route
(runs/route-r22.rst). Commit cb5651d moves the product a stage earlier
with the same values; it is not laid out yet. R22's detailed route and
its `route_tracks` stage, which closed both reserved-track jogs, show the
new stage working on a full run. Run R21, of the RTL of f003029, stopped
in its detailed route (runs/route-r21.rst). The flow since R20 closes the
reserved-track crossings in a stage of its own after the detailed route
(`route_tracks`), keeps SRAM read registers off the scan chains' ends,
lets the ECO split a net whose largest-size driver has a far load group,
and maps the lanes' constant tables to logic in synthesis so that their
registers keep the RTL's names. Each answers one failure of S-R20
(runs/route-r20.rst); none is shown by a sign-off yet. The sign-off
figures below are S-R20's, of the RTL of 569e9d6.

Run R20 is `make signoff` of 569e9d6's stage inputs from an empty build
folder (second start): global route +0.045 ns of setup slack at ss after
repair, no overflow, 2 router violations after detailed route, an ECO of
7 rounds. Its sign-off S-R20 ended SIGNOFF FAIL with 21 checks passed
(setup +0.067 ns at ss, hold +0.100 ns at ff, DRC, LVS, IR, antenna,
routing) and failed electrical (three slew pins of one net at 1.90 ns),
clocks (`clk` port-register skew 0.676 ns, at most 0.5), rtl (the
recoded bias registers) and record (runs/route-r20.rst).

Run R19 is the layout of the RTL of b603b8f: `make signoff` of that commit from
an empty build folder, finished on the same folder from commit 2b40a9e,
whose stage inputs are the same (`runs/route-r19.rst`). Its sign-off S-R19
ended SIGNOFF FAIL with 24 checks passed. It meets setup (+0.096 ns at
ss), hold (+0.093 ns at ff), recovery and removal in both modes at every
corner, static IR drop (VDD 2.384 %, VSS 2.334 %), every slew, load and
fanout limit, the port-register skew (0.464 ns at ss, at most 0.5) and the
clock-pin slew (113.18 ps at tt), with 0 router markers, 0 DRC, LVS clean
and 0 antenna nets. Open in S-R19 are the packets run with the checks that
need it (bench, coverage, mutants, gatesim, design review W2) and the
record, whose reference figures are the release's: the larger lanes put
the cell area, the synthesized cells (67,349 against 65,910) and the wire
length outside their 2 %, and the excepted endpoints are 1,344 against
1,346. The rule check finds 2,359 clock-trunk shapes. Every open item
stands in `signoff/pending`.

Captures are held exact only while the neighbouring channels are quiet
after the headers; with a neighbour on air at about the same power during
the payload, captured bits can be wrong.

## Release 1.0

Release 1.0 is the routed block of run R11: `make signoff` on a clean clone
of commit e17873a, released at commit 559010d. That commit has the same
RTL, flow and checks as R11's except the floorplan script, whose rewrite
writes a byte-identical floorplan database on the same netlist (commit
b240050), and the port check's parasitics in `tools/signoff.sh` (commit
226f741); the later commits up to it add run records, `runs/signoff.csv`,
the README, the integration notes and `signoff/pending`. The run's record
is `runs/route-r11.rst`, its figures are in `runs/signoff.csv`, and its
views come from `make views` (below); its layout picture is
`doc/images/route-r11-units.png`. The figures and the targets table below
are R11's; the picture at the top is R19's final layout, on the floorplan
that moved the edge macros.

Since the release, main's flow has moved on. Its latest complete run is R19
(State of main). The latest complete run of the release's RTL is R16
(`make signoff` of commit a6b03c2 on a build folder whose stages from the
platform through detailed routing were built from an empty folder at
commit e852845 and kept by content; record `runs/route-r16.rst`, layout
picture `doc/images/route-r16-units.png`). R15 (commit 77c3914, the same
kept stages, `runs/route-r15.rst`) was the one before. The sign-off runs
against the release:

| class | S-R11 (release) | S-R15 | S-R16 (main's flow) |
|---|---|---|---|
| setup, func, ss / tt / ff | +0.073 / +2.804 / +3.245 ns | +0.059 / +2.733 / +3.580 ns | +0.128 / +3.301 / +3.577 ns |
| hold, func, ss / tt / ff | +0.367 / +0.176 / +0.099 ns | +0.428 / +0.179 / +0.100 ns | +0.419 / +0.189 / +0.101 ns |
| static IR drop, VDD / VSS | 3.013 % (over) / 2.430 % | 2.483 % / 2.323 % | 2.484 % / 2.331 %, both met |
| slew pins over, ss | 40, up to 1.645 ns | 57 with diode pins, up to 2.896 ns | none (worst 1.388 ns, an SRAM address pin) |
| load pins over, ss | 8, up to 45.9 fF | 6 | none |
| antenna nets | 0 | 0 | 0 |
| `clk` port-register skew, func, ss | 0.485 ns | 0.349 ns | 0.363 ns |
| clock-pin slew, tt | 97.8 ps | 168.66 ps on 4 pins (over 150) | 122.89 ps |
| router markers, DRC, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| record (excepted endpoints) | 1,346 | 1,344 | 1,344 (trace T6: one diode pin fewer on `rst_n`) |
| rules (own check): trunk shapes, reserved-track shapes | 2,419, 2 | 2,186, 1 | 2,237, 1 |
| views check (own check) | passed | models of `scan_in[8]` up to 36.9 ps off flat timing | passed, every arc within 1.3 ps of flat timing |

S-R16 fails only on the packets run and the checks that need it (bench,
coverage, mutants, gatesim), on the record's excepted endpoints against
the release's reference, and on the pending rows of electrical and clock
slew that nothing fails under any more (the file on main has them
removed). It closes the IR drop and electrical classes that S-R11 left
open, and keeps every class that S-R11 met. Release
1.0 stays R11 until `make signoff` of the release commit from a clean
checkout, with its views, integration notes, `--release` and `--record`,
has run on this flow; R16's stages through detailed routing come from a
kept build folder, not from a clean checkout.

R17 (`make signoff` of commit e7f8663 on a clean clone in an empty build
folder, `runs/route-r17.rst`) rebuilt the block from the RTL to the GDS and
matched R14's and R16's recorded figures at every stage, the ECO's last
report included (+0.128 ns setup at ss, no slew or load pin over, no
antenna net), and its final database gave the committed feed points; the
run was stopped before its views, sign-off and own checks. From an empty
folder `make signoff` takes about seven hours at 8 threads (111.5 minutes
to detailed routing, 245.6 for the ECO, about an hour after the GDS), so
the release run is completed on R17's build folder, which keeps every stage
whose inputs are unchanged.

What changed on main after R12, each tried in R13 to R16:

- The ECO's first round gives every input whose farthest load stands more
  than 100 um from its pin a buf_4 at the pin (five in R16): global
  placement's repair had left `rst_n`, `scan_in[8]` and three more inputs
  driving wires of 130 to 880 um, so the `rst_n` delay cell drove 196 fF
  and the `scan_in[8]` models were off (trace T5, `runs/views-t5.rst`).
  The placement stage's `buffer_ports` still passes such inputs by.
- The ECO splits every clock-tree buffer above the leaves whose output
  slew at ss is over 0.6 ns (six in R15 and R16), and every leaf buffer of
  registers with a clock pin over 0.20 ns at ss (four in R16), and a clock
  gate that feeds a split buffer goes to sdlclkp_4.
- From the ECO's second round, a logic cell or register at its largest
  size that still drives a net over its limits gets a buf_16 (14 in R16);
  an antenna round whose diodes find no legal site takes those diodes out
  and goes on; buffers far from their loads move halfway towards them; and
  every incremental global route allows congestion.
- The macros at the north and south core edges stand 16.32 um off them
  (`edge_gap`, commit e852845), leaving four rows over each for its read
  registers, pin buffers and diodes. It costs 0.7 points of utilization.
- After a failed build, `make signoff` counts every later step as failed
  without running it (commit 38c6551).
- The reserved-track repair (`flow/tracks.tcl`, trace T3) closed R15's one
  jog on a reserved track, but its detailed route, the first of a new
  session on the ECO's database, lost wire pieces of nine clock nets that
  it did not reroute (9 LVS opens, 17 DRC faults in the second attempt's
  sign-off), because the ECO's extractions re-encode the wires that the
  router reads (trace T4, `runs/eco-t4.rst`). It is out of the chain
  (`make tracks` runs it alone) until it runs inside the ECO's session.

The design is **not signed off**. Only SIGNOFF PASS of `signoff run
signoff/btrx.toml` is signed off. S-R11, the sign-off run of R11, passes
size, structure, placement, crossings, grid, equivalence of the netlists,
rtl, design, macros, parasitics, corners, exceptions, clocks, constraints,
SDC, routing, power, LVS, DRC and goals, meets every setup, hold, recovery
and removal check in both modes at every corner, and leaves no net over
the antenna ratio. Open in the release (`signoff/pending` of commit 559010d;
on main the file lists the rows of S-R16):

| open item | figure (S-R11 or R11) | cause |
|---|---|---|
| bench: the packets run | 7 of 79 packets missing, 2 not exact | acquisition with all 79 channels at equal power (design review W2), after three attempts |
| coverage, mutants | not run | they need every bench run to pass |
| gatesim | the packets run fails at gate level as on RTL | as above; the other 22 items pass |
| electrical | 40 slew pins at ss up to 1.645 ns (1.5); 8 load pins at ss up to 45.9 fF on an SRAM output (27.6) | the diodes of the ECO's last two antenna rounds load their nets, and no resizing round follows them |
| IR drop, VDD | 3.013 % (54.2 mV) against 3 % | a diode of the antenna rounds in the top row at the north-east corner, the far end of the VDD rails from the feed points (S-R9: 2.903 %) |
| rules (own check) | 2,419 clock-trunk shapes on met1 and met2, 2 shapes on reserved met4 tracks | mostly the router's access from the buffer pins to the wide met3 trunk (run T2) |
| utilization (own check) | 48.6 % after placement against 45 % +- 3 | the lanes take 11.8k cells each against 5.5k planned; the die is frozen |

`signoff run signoff/btrx.toml --release` on R11's build ends SIGNOFF FAIL
with 23 checks passed and these rows open (bench, coverage, mutants,
gatesim, ir, electrical; its record is in `runs/route-r11.rst`); the
release goes on from R11's database as the best routed one.

## Targets and results

Figures of S-R11 (commit e17873a) unless the row names another run.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained workload | 79 channels for 40,000 cycles, no sample dropped | 64,002 cycles, 79 channels, 0 dropped | S-R11 bench | met |
| bench runs | all twelve pass | eleven pass; packets misses 7 sync words and 2 bits | S-R11 bench | open (W2) |
| cells | about 38,000 (ceiling 76,000) | 65,910 synthesized at TAPS 5 | S-R11 | under the ceiling; 1.7 times the plan |
| utilization at the floorplan | 45 % | 47.0 % with scan flops, 48.6 % after placement repair | P6 (1b44a45; R11's placement is the same by content) | open |
| setup, func, ss with 5% OCV | 12.5 ns, no violation | +0.073 ns at ss, +2.804 at tt, +3.245 at ff | S-R11 | met |
| hold, func | no violation | +0.367 ns at ss, +0.176 at tt, +0.099 at ff | S-R11 | met |
| hold and removal, shift | no violation | removal +0.670 ns at ss, +0.346 at tt, +0.223 at ff | S-R11 | met |
| converter ports from the `clk` pin | 8.1 ns in and out | met within the setup and hold figures above (`against = "pin"`) | S-R11 | met |
| clock-pin slew at tt | 150 ps | 97.8 ps | S-R11 | met |
| port-register skew | the command's bound | 0.515 ns | S-R11 | met |
| mean clock arrival, `clk` / `pclk` | reported | 3.041 / 2.152 ns at ss, 1.710 / 1.216 at tt, 1.117 / 0.816 at ff | S-R11 | |
| slew, load, fanout | none | 40 slew pins at ss; 8 load pins at ss, 4 at tt, 3 at ff | S-R11 | open |
| router markers, DRC, LVS | none | 0, 0, clean (SRAMs as the kit's black boxes) | S-R11 | met |
| antenna | none | 0 nets | S-R11 | met |
| static IR drop per rail | 3 % | VDD 3.013 % (54.2 mV), VSS 2.430 % at the workload's activity, 5 mW per macro | S-R11 | open (VDD) |
| power | reported | 250.1 mW at the workload's activity | S-R11 | |
| macro area | 2,000,900 um2 or more | 2,000,951 um2 | S-R11 | met |
| die area | 4,654,100 um2 at most | 4,654,049 um2 | S-R11 | met |
| manufacturability rules | no departure | 2,419 trunk shapes on met1 and met2, 2 on reserved tracks; padding holds | R11, `tools/check_rules.tcl` | open |
| coverage, mutants | 90 % lines and branches; the command's bars | not run while the packets run fails | S-R11 | open |

Every open item stands in `signoff/pending` with its figure. Run records
are in `runs/`, one row each in `runs/runs.rst`. `runs/signoff.csv` holds
S-R11's setup, hold and exception figures (written by `--record` with
`--only slack` and `--only exceptions` on R11's build) and S-R8's other
figures, which S-R11 meets within the record check's 2 %.

## What is closed and what is open

Closed with the closing run (R11):

- The block routes, passes DRC and LVS with no router marker, meets setup,
  hold, recovery and removal in both modes at ss, tt and ff after
  extraction, meets the converter ports' budgets from the `clk` pin, the
  clock-pin slew and the port-register skew, leaves no net over the
  antenna ratio, and meets every goal.
- The ECO on the routed database (`flow/eco.tcl`) upsizes the drivers of
  nets over their limits, buffers SRAM outputs over their load limit at
  the pin, repairs the design in its first round only, gives `rst_n` and
  `presetn` a delay cell for the shift-mode removal check, and legalizes
  each antenna round's diodes inside an incremental global route (runs R9
  and R11).
- The rtl check passes: synthesis maps a lookup in the lanes to a ROM and
  merges its address register into it, which `signoff/btrx.toml` lists as
  moved (run T1).
- The floorplan script is rewritten for reading, with a byte-identical
  floorplan database.
- The integration notes give R11's figures, their clock, port-timing and
  reset tables printed by `tools/integration_figures.py`.
- Function as before: eleven of twelve bench runs pass, and the workload
  passes at gate level.

Closed on main's flow since the release (runs R12, R15 and R16):

- Static IR drop on both rails: the supply straps continue across the die
  margin to 10 um from the north and south die edges, so the chip's met5
  straps there land on them (241 VDD and 262 VSS feed points against 197
  and 218); VDD 2.757 % in S-R12, 2.483 % in S-R15 and 2.484 % in S-R16,
  against 3.013 % in S-R11.
- Slew, load and fanout: no pin over its limit at any corner in either
  mode in S-R16 (40 slew and 8 load pins in S-R11, 57 and 6 in S-R15),
  with the edge buffers on long input nets and a buf_16 after drivers at
  their largest size.
- Clock-pin slew at tt: 122.89 ps in S-R16 (168.66 ps on 4 pins in S-R15),
  with the slow leaves of the gated `clk_copy` tree split.
- The ECO alternates resizing rounds with antenna rounds while anything
  fails, up to round 7, and an antenna round without a site for some
  diodes goes on without them: S-R15 and S-R16 have no net over the
  antenna ratio.
- No SRAM output is over its load limit in S-R15 and S-R16 (9 in S-R12),
  with four rows over each edge macro.
- The `clk` port-register skew is 0.363 ns in S-R16 (0.521 in S-R12) with
  the slow trunks split.

Open:

- The layout and sign-off of main's RTL: R22 missed setup by 2.05 ns at
  global route on the lanes' offset term, which commit cb5651d retimes;
  a full run of it remains (about seven hours from an empty folder).
  In R21's placement of f003029 the FFT's `u_store_b` and `u_lane_b` sat
  in the south-east corner about 1.4 mm from `u_engine_b` (-0.70 ns at
  global placement); their nets are all inside the FFT, the untimed
  placement of the scan stage puts them there too, and a target density
  of 0.65 did not move them (-0.86 ns; run P8), so the FFT's arrangement stays to
  be watched in the next run. S-R20's failures of electrical (three slew
  pins), clocks (`clk` port-register skew 0.676 ns) and rtl (recoded bias
  registers) are traced and answered in the flow; none of this is shown
  by a sign-off yet. They stand in `signoff/pending`.
- The packets case (W2): on main's RTL 5 of 79 sync words missed and no
  packet not exact (8 and 0 on 569e9d6; model runs M4, M7 and M9), and
  with it coverage, mutants and gatesim.
- Isolated packets still missed in the model's draws: 1 of 24,000 that
  switch on fast (draw 1284 at TAPS 6, which the lane of 569e9d6 caught)
  and 1 of 85,320 in the earlier draws (draw 171 at TAPS 4, missed
  before too), traced in model runs M9 and M10. In the first every onset
  sample is at the carrier's level, so the level rule does not act, and
  the timing loop's step on the first estimate puts the lane about 0.4
  symbol off; in the second a sync bit at a lowered pair is marginal at
  any boundary. A quadratic boundary on lowered pairs, with lower error
  than the mean, was measured and not taken.
- The onsets of the two reported BR packets were not reproduced at the
  converter with the project's 0.5 us power rise; the mend is shown on
  their onset samples spliced into the channel stream and on turn-on
  transients (the `transient` case), model run M10.
- EDR decisions: the next change's part of the mid-pair interpolation
  error is not taken out (about 25 in 1/8 LSB rms at m = 8). No clean
  isolated packet of the model's draws has a wrong code at TAPS 4, 5 or 6,
  but the three reported EDR packets were not rebuilt, and a 90 degree
  change between changes of 180 and -135 degrees read 29 degrees off in
  a draw whose converter clips (model run M10).
- The reported standing-vote and lowered-pair cases were reproduced only
  as far as their traces match, and at the bench's noise of 0.3 LSB the
  model's draws hold no packet that either of those two rules alone
  decides; the `weak` case shows both on packets of about 4 LSB in 2.5
  LSB of noise (model run M9). In such draws the vote rule also loses
  some packets that a standing vote would catch.
- Captures with a neighbour on air during the payload, as above.
- Record (S-R20): the cell area, the synthesized cells (68,178), the wire
  length and the timed endpoints (65,886) of main's larger lanes are
  outside the tolerances of the release's figures in `runs/signoff.csv`.
- Record (S-R20, S-R19 and S-R16): 1,344 excepted endpoints against the release's 1,346 in
  `runs/signoff.csv`; the difference is one antenna diode pin on the
  `rst_n` port net of R12 (traced; R11 has the same count), counted under
  both reset exceptions (trace T6).
  `--record` writes the figure again for a release.
- The rule check's trunk shapes (2,356 in R20, 2,359 in R19, 2,237 in
  R16) and the utilization (51.9 % after placement of main's RTL in
  R22, 50.8 % in R20), as listed. R20 also had 2 reserved-track shapes;
  the `route_tracks` stage closed both of R22's in one pass. Trunk nets routed alone with met1
  and met2 closed outside 1.5 um of their pins leave 174 trunk shapes
  against 1,686, but the router's repair passes route them again once the
  signal nets are laid (1,873, trace T3).
- The placement stage's `buffer_ports` passes by an input whose only load
  is a buffer already; the ECO gives such inputs their edge buffer, and the
  fix in the placement stage waits for a run from placement.
- Release 1.0 on main's flow and RTL: `make signoff` of a release commit
  from a clean checkout once a run of main's RTL signs off, the integration notes with its
  figures, `--release` and `--record` remain.
- The port check gets both corners' SPEF from `tools/signoff.sh` and fails
  when one is missing (commit 226f741); in R12's, R15's and R16's
  `make signoff` it passed. In R11 it had read the ss SPEF for its ff rows
  too (ff mean arrival 1.200 ns on `clk` against sign-off's 1.117).

## Building and testing

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy,
and the sky130A kit in `$PDK_ROOT` with sky130_fd_sc_hd and its SRAM
macros. `.ci/run` installs what is missing from Debian's packages.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, the bank-map, case and state-layout checks, the corner turn's unit testbench, the bench at TAPS 4 and 6, `signoff run --only lock,design,bench,coverage`, the flow through global placement with its floorplan and scan checks, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | the bench through the sign-off command |
| `make bench-taps` | the bench's runs of the clean, acquire, offset, weak, onset and edrcode cases on the block built at TAPS 4 and at TAPS 6 (`tools/bench_taps.sh`; part of `make ci`) |
| `make unit` | the corner turn's directed unit testbench |
| `make place` | synthesis, floorplan, scan, global and detailed placement into `build/flow/btrx/` (`FLOW_THREADS` sets the thread count, 8 by default) |
| `make gds` | on through the clock trees, routing, the reserved-track repair (`route_tracks`), ECO, fill and the GDS (`make tracks` runs the same repair alone on an ECO database, out of the chain) |
| `make views` | the hand-off views into `build/flow/btrx/handoff/`: GDS, LEF abstract, pin order, netlists with and without physical cells, SPEF and Liberty at ss, tt and ff, SDC per mode (`VIEWS_BUILD=no` uses the database already built) |
| `make views-check` | the LEF against the GDS and each Liberty model against flat timing |
| `make ir-sources` | regenerates the IR feed points from the final database |
| `make signoff` | the build to GDS, the views, the full `signoff run`, and the project's own checks (scan shift and reset simulations, port timing, rule departures, views, feed points) with their fault plants |

`build/` holds every result and is never committed; each flow stage reruns
only when the content of its inputs changes. `runs/signoff.csv` is written
by `signoff run --record` and committed as the record's reference.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `btrx.sv` is the top |
| `tb/` | the bench, the corner turn's unit testbench, gate-level benches and the simulation models of the SRAM macros and clock gate |
| `model/` | reference model, coefficient and case generators |
| `tests/cases/` | generated bench stimulus and expected results |
| `flow/` | synthesis settings, the flow's stages and the constraints |
| `tools/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, feed points and the open items |
| `doc/` | specification, interface and integration notes, review table |
| `runs/` | the run table and the records of runs that decided something |
