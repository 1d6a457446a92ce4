# Maceio-BTRX

Maceio-BTRX is the all-channel Classic Bluetooth BR/EDR capture receiver of a
protocol analyzer's chip. It takes the 2.4 GHz band from a converter as 80 MSps
complex samples, splits it into the 79 channels with a 2x-oversampled polyphase
filter bank and an 80-point FFT, pairs each channel's samples in a corner turn,
and demodulates every channel in two time-shared lanes (GFSK with sync-word
search, then the EDR guard, sync sequence and DPSK payload). Captured bits
leave as 64-bit records on a valid/ready stream, and a 32-bit APB port holds
enables, parameters and status. The block, `btrx`, is one flat level on
sky130_fd_sc_hd with ten OpenRAM SRAM macros, at an 80 MHz sample clock.

![Routed layout, runs R3 and R4](doc/images/route-r3.png)

The design is **not signed off**. The RTL is frozen at commit 18d9a2a with
a die of 2,648.68 x 1,757.12 um (4,654,049 um2, aspect 1.51) and a core
of 2,567.72 x 1,675.52 um, held by `core_size` in `flow/settings.tcl`.
Run R4 was `make signoff` from a clean clone of commit 1bbfba5: it built
the block to a GDS in 3 h 5 min (synthesis, floorplan, scan, placement,
clock trees, global and detailed routing, the ECO, fill and stream), ran
the full sign-off in both modes (S-R4: SIGNOFF OPEN, 14 groups pass,
every failing item under `signoff/pending`) and the project's own checks.
Its figures equal those of R2 and R3, which were made in steps.

Run R5 moves the supply-strap ends back from the macro pins in the
floorplan. Its detailed route has no router marker, and a sign-off run on
a GDS streamed from it without the ECO (S-R5a) found no DRC marker and a
clean LVS, against 64 and 5 shorts in S-R4. The first round of R5's ECO
left 3 router markers (105 in R4) and setup at -1.550 ns at ss on the
ECO's own extraction (-2.319 ns in S-R4); its second round, GDS and
sign-off were still running when these figures were written, so the GDS
of record is R4's. The bench fails on EDR demodulation (see below).

## Targets and results

Routed figures are from run R4 and sign-off run S-R4 (`make signoff` of
commit 1bbfba5, RTL of 18d9a2a; equal to R3 and S-R3), with S-R5a (commit
cc8c57c, R5's detailed route without the ECO) where it differs; placement
figures from P3, bench figures from B3. The runs are recorded in `runs/`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup, func, ss_100C_1v60 with 5% OCV, 0.35 ns uncertainty | 12.5 ns, no violation | -2.319 ns, 69 endpoints (lane and capture nets around u_capbuf) | S-R4 | open |
| setup, func, tt and ff | no violation | +1.603 ns tt, +2.713 ns ff | S-R4 | met |
| hold, func, ss, tt and ff | no violation | +0.330, +0.168, +0.098 ns | S-R4 | met |
| shift mode (40 ns) | no violation | setup +10.357 ns ss; hold and removal +0.250 ns ss, +0.047 ns ff | S-R4 | met |
| pclk period | 20 ns | met at every corner | S-R4 | met |
| port budgets (converter 8.1 ns, capture 5.6 ns, APB 8 ns) | from the mean clock arrival | sdc, constrained, exceptions pass | S-R4 | met |
| port-register skew at ss | 0.5 ns with macros | 0.539 ns (two scan-chain end registers) | S-R4 | open |
| clock-pin slew at tt | 150 ps | 157.4 ps on one register | S-R4 | open |
| slew, capacitance | Liberty and SDC limits | 737 slew and 287 load pins over at ss | S-R4 | open |
| cells | about 38,000 (planned 76,000) | 63,860 synthesized, 60,021 without buffers and ties; 80,018 placed | S-R3 | size check passes; 68% over the plan |
| utilization | 45% at the floorplan | 44.8% at the floorplan, 51.3% routed | P3, R3 | met at the floorplan |
| macro area | 2,000,900 um2 or more | 2,000,951 um2 | S-R4 | met |
| global-route overflow | none | 0 | R2 | met |
| detailed routing, DRC, LVS | none | 89 router markers, 64 DRC (m4.2), 5 LVS shorts at the macro rows' edges (S-R4); 0, 0 and clean on R5's detailed route (S-R5a) | S-R4, S-R5a | open until a run with the ECO shows it |
| antenna | none | 305 nets after the ECO's reroute (S-R4); 107 on R5's detailed route (S-R5a) | S-R4, S-R5a | open |
| departures from the manufacturability rules | none | padding none; 1,699 trunk shapes on met1 and met2 beside trunk pins; 14 shapes on reserved met4 tracks at macro edges | R4, `tools/check_rules.tcl` | open |
| converter ports from the clk pin (review S2) | no violation | adc_agc setup -3.209 ns, adc_i input hold -3.017 ns at ss | R4, `tools/check_adc_pin.tcl` | open |
| scan shift and four-state reset simulations | every chain shifts, no control output unknown | pass | R4 | met |
| static IR drop per rail | 3% | not run: the workload fails | S-R4 | open |
| bench_cycles, bench_channels, bench_dropped | 40,000, 79, 0 | 64,000, 68, 1 | B3 | open |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`) with the RTL freeze and the
outline, interface notes (`doc/interface.rst`) and review table
(`doc/design_review.rst`); every unit's RTL at full size with its
wrappers; a bit-exact model of the channelizer and cycle models of the
lane and capture (`model/`); six generated bench cases (`tests/cases/`);
a twelve-run self-checking bench (`tb/`); mode constraints
(`flow/constraints/btrx.sdc`); the flow from synthesis to GDS with the
manufacturability rules applied to a run-time copy of the kit, a designed
floorplan, pins, reserved met4 tracks, power grid, scan chains, clock
trees with the trunk rule, port buffers and split tie nets; crossings;
CI with coverage.

`make signoff` rebuilds the block from a clean checkout and judges it:
run R4 did so for commit 1bbfba5 in 3 h 57 min in all (build 3 h 5 min,
sign-off 27 min, own checks and fault plants the rest), ending "7 passed,
3 failed": the rule and converter checks fail on the design's listed
misses, and the rule-fault step failed because it also asked the
unmodified copy to pass; it now reports that copy as a note, and caught
all four of its plants on R4's database. `make views` writes the hand-off
views (LEF abstract, pin order, SPEF and Liberty models at ss, tt and ff);
it was tried on R3's database and is not yet part of a recorded run.

Open, each with its figure in `signoff/pending`:

- Ten of twelve bench runs fail on packet exactness alone. EDR payloads
  cannot be taken reliably at two samples per symbol (design review W1),
  and with all 79 channels on air at equal power some sync words are
  missed (W2). Both need an architecture change and its review. Mutants,
  coverage, power, IR drop and the bench goals do not run while the
  workload fails.
- Setup at ss: -2.319 ns on 69 endpoints after the ECO (S-R4). The lanes
  and `u_capture` spread north and south of `u_capbuf`, and the worst
  paths cross it on nets of 700 to 800 fF. R5's ECO round 1 reached
  -1.550 ns (TNS -8.4 ns) on its own extraction; its second repair round
  on the parasitics of the rerouted nets has not yet finished a run.
  Placement regions for the lanes are the next candidate.
- Routing, DRC and LVS: S-R4 keeps 89 router markers, 64 DRC (m4.2) and
  5 LVS shorts where macro pins meet supply-strap ends. The floorplan now
  pulls those ends back (commit 41ff3bb), and R5's detailed route had
  none of them (S-R5a); the rows stay until a GDS with the ECO shows the
  same.
- Antenna: 305 nets after the ECO's reroute; the ECO's antenna round
  stops in diode legalization (DPL-0036) and keeps the database before
  it.
- The RTL comparison pairs 200 of 10,628 registers wrongly because
  synthesis names the FFT branch-store words differently from the RTL.
- Port-register skew 0.539 ns (chain-end registers beside `u_state_1`),
  clock-pin slew 157.4 ps at tt on one register, and 737 slew and 287 load
  pins over at ss (SRAM read pins up to 203 fF).
- Clock trunks leave 1,699 shapes on met1 and met2 beside their pins,
  where the router's pin access jogs more than 2 um; the converter ports
  miss their budget from the clk pin (review S2); EDR payloads slip under
  40 ppm clock error (S1).

## Building and testing

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Python 3 with NumPy, and the sky130A kit in
`$PDK_ROOT` with sky130_fd_sc_hd and its SRAM macros.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, the bank-map check, the case check, `signoff run --only lock,design,bench,coverage`, the flow through global placement with its floorplan and scan checks, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | the bench through the sign-off command |
| `make place` | synthesis, floorplan, scan, global and detailed placement into `build/flow/btrx/` |
| `make gds` | on through the clock trees, routing, ECO, fill and the GDS |
| `make views` | the hand-off views from the final database into `build/flow/btrx/handoff/`: `btrx.lef` (abstract), `btrx.pins` (pin order by edge), and `btrx_ss`, `btrx_tt`, `btrx_ff` `.spef` and `.lib` (func mode, each corner in its own session) |
| `make signoff` | the build to GDS, the hand-off views, the full `signoff run`, and the project's own checks (scan shift and reset simulations, port and converter timing, rule departures) with their fault plants |

`build/` holds every result and is never committed; each flow stage reruns
only when the content of its inputs changes. `runs/signoff.csv` is written
by `signoff run --record` and committed as the record's reference.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `btrx.sv` is the top |
| `tb/` | the bench and the simulation models of the SRAM macros and clock gate |
| `model/` | reference model, coefficient and case generators |
| `tests/cases/` | generated bench stimulus and expected results |
| `flow/` | synthesis settings, the flow's stages and the constraints |
| `tools/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface notes, review table |
| `runs/` | the run table and the records of runs that decided something |
