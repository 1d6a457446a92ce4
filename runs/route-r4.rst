Run R4: make signoff from a clean clone of 1bbfba5
==================================================

R4 is the first ``make signoff`` that ran from a clean checkout to its last
step. A clone of commit 1bbfba5 with an empty build folder ran
``make signoff`` at 8 threads: the flow from synthesis to the GDS, the full
``signoff run`` and the project's own checks with their fault plants.

=================  ========  ==============================================
stage              seconds   result
=================  ========  ==============================================
platform               2
synthesis            246     63,860 cells
floorplan             42
scan                  28
global placement   1,253
placement            207     WNS -0.316 ns at ss on placement parasitics
clock trees          105     after repair: setup +0.054 ns ss, hold +0.100 ns ff
global route       1,127     -4.045 ns after routing, +0.056 ns after repair,
                             -3.742 ns after the antenna repair
detailed route     3,968     87 markers, 114 antenna nets
ECO                4,055     -5.937 ns before repair; 305 antenna nets after
                             the reroute; antenna round stopped (DPL-0036)
                             and was caught, the database before it kept
finish, GDS           62     utilization 51.3%
=================  ========  ==============================================

The build took 3 h 5 min. Every figure above equals run R2's up to the
detailed route and run R3's for the ECO, pass for pass at 8 threads, and
the GDS has R3's size to the byte (134,041,690 bytes). R3 was made with
the same scripts in a scratch folder, so R4 shows that the committed flow
rebuilds it unaided.

Sign-off run S-R4
-----------------

``signoff run signoff/btrx.toml -D flow=build/flow`` took 27 minutes and
gave SIGNOFF OPEN with S-R3's figures: 14 groups pass; setup at ss
-2.3187 ns on 69 endpoints; bench, coverage, mutants, gatesim, rtl,
routing, antenna, power, ir, drc, lvs, slack, clocks, electrical and goals
open, each under its pending row.

Own checks in the same run
--------------------------

==============  ======  ==================================================
step            result  what it printed
==============  ======  ==================================================
rules           FAIL    trunks 1,699 shapes, reserved tracks 14 shapes;
                        padding holds (listed misses)
ports           PASS    skew and insertion delay at the port registers
converter-pin   FAIL    5 converter port checks (design review S2, listed)
scan-shift      PASS    all nine chains shift on the final netlist
reset-sim       PASS    no control output unknown after reset
rule-faults     FAIL    each of the four plants caught (one more departure
                        of its rule, the others unchanged); the step failed
                        because it also asked the unmodified copy to pass,
                        which the design's listed departures prevent
sim-faults      PASS    2 of 2 plants caught (broken chain, lost reset)
flow-faults     PASS    23 of 23 cases as expected
==============  ======  ==================================================

``make signoff`` ended "7 passed, 3 failed" after 3 h 57 min in all. The
rule-fault step now reports the unmodified copy as a note when it departs
(commit 9265670); that version, run on R3's identical database, caught all
four plants and exited 0.

What follows
------------

R4 settles that the flow rebuilds the block from committed files. Its
results are R3's, so the next run, R5, carries the fixes that R3 called
for: the strap-end clearance in the floorplan and a second ECO round.
