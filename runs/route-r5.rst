Run R5: strap ends clear of the macro pins, and the ECO's second round
======================================================================

R5 carries the fixes that run R3 called for:

- Floorplan (commit 41ff3bb): the 80 met4 strap ends that pdngen stops
  0.6 um short of a macro, under its signal pins, are pulled back to 4 um
  from the edge, in the strap and in the block pin that pdngen made of it.
  R3's ECO had trimmed only the straps; the pins kept their length, and
  every router, DRC and LVS marker of R3 sat at such a pin end.
- ECO (commit 1c89ba4): round 1 as in R3 (repair on extracted parasitics,
  every signal net routed again); round 2 repairs on the parasitics of
  those routes, and the router lays only what changed, in the same
  session; antenna rounds route the same way. A round that stops keeps the
  database of the round before.

How it ran
----------

A clean clone of 41ff3bb ran ``make signoff``. Its global-route stage
then put the antenna repair ahead of the timing repair, and the repair
that followed in a second incremental route stopped with EST-0104
(inconsistent parasitics state). Commit cc8c57c restored R2's order, and
``make signoff`` ran again in the same build folder: the stages up to the
clock trees have the same inputs in both commits, so their content
digests kept them, and the flow went on from the global route.

=================  ========  ==============================================
stage              seconds   result
=================  ========  ==============================================
floorplan             42     80 strap ends pulled back, 24 bridges
placement, trees             as R2 and R4, figure for figure
global route       1,185     -2.777 ns after routing, -3.657 ns (TNS
                             -5.1 ns) after repair, -4.214 ns after the
                             antenna repair (capture nets of 766 and
                             788 fF around u_capbuf)
detailed route     3,491     **0 markers** (R2 and R4: 87), 107 antenna
                             nets
=================  ========  ==============================================

The first ECO of R5 stopped at 01:19 in the 13th pass of round 1's
router, at 55 markers and ss setup -7.065 ns before repair: a kill sent
by process name to a trial ECO on the same script matched it too. It
started again at 02:04 from the unchanged detailed route. Its round 1
ended at 03:20 with the ECO stage's own extraction (the kit's calibre
rules, as in sign-off):

==========================  ==================  ==================
after round 1               R4 (S-R4)           R5 (ECO report)
==========================  ==================  ==================
setup, ss                   -2.319 ns, TNS      **-1.550 ns, TNS
                            -95.1 ns            -8.4 ns**
hold, ss / ff               met                 +0.218 / +0.078 ns
router markers              105                 **3** (met4 spacing
                                                at two pins of
                                                u_frame_0)
==========================  ==================  ==================

Round 2, the antenna rounds, fill, the GDS and the sign-off run were
still to come when this record was written; they are not recorded here.

Trial ECO on R2's database
--------------------------

Before R5 reached its ECO, the ECO script was tried on R2's routed
database at 4 threads:

- Keeping every unchanged wire: the router refused 106 of its own nets
  with DRT-1010, each with a path that starts with an explicit extension
  (1,872 nets have one). With those wires taken out it routed every net
  again on top of the kept wires: 364,372 markers at 70% of its first
  pass, against 26,563 from guides. Reading wires back is therefore not
  used.
- Round 1 as in R3: ss setup -2.280 ns after the reroute (R3: -2.319 ns
  at 8 threads).
- Round 2 in the same session: 689 buffers on 363 nets, then the router,
  following the changes itself, went from 9,204 markers after its first
  pass to 202 after 24 passes. The trial was stopped before its timing
  was extracted.

Sign-off run S-R5a on the detailed route
----------------------------------------

To judge the floorplan change on its own, the database of R5's detailed
route went through ``flow/finish.tcl`` (``FLOW_FINISH_FROM=5_2_route``)
and ``flow/gds.sh`` in a folder of its own, and ``signoff run`` judged
that GDS in full. It has no ECO, so its timing is the routed timing
before repair. Its layout is ``doc/images/route-r5.png``.

``signoff run signoff/btrx.toml -D flow=... --out ...`` took 27 minutes:

=============================  ================  =======================
item                           S-R4 (R4, ECO)    S-R5a (R5, no ECO)
=============================  ================  =======================
router markers, shorts         89, 7             **0, 0**
DRC markers                    64 (m4.2)         **0**
LVS                            5 shorts          **clean**
antenna nets                   305               107
setup, func, ss                -2.319 ns, 69     -7.082 ns, 164
setup, func, tt / ff           +1.603 / +2.713   +1.692 / +3.152 ns
hold, func, ss / tt / ff       met               -0.053 / -0.098 /
                                                 -0.068 ns
removal, shift, ss             met               -0.601 ns (no presetn
                                                 delay cell without ECO)
port-register skew, ss         0.539 ns          0.641 ns
clock-pin slew, tt             157.4 ps          152.9 ps
slew / load pins over at ss    737 / 287         2,268 / 452
=============================  ================  =======================

The routing, DRC and LVS groups failed only with "nothing fails under the
pending row: remove the row": the strap-end clearance clears every marker
that R2, R3 and R4 had at the macro rows. The rows stay until a run with
the ECO shows the same, since R5's first ECO attempt had 55 router markers
left at its 12th pass. The timing and electrical misses of S-R5a are those
of a routed database that the ECO has not yet repaired; the record check
failed against ``runs/signoff.csv``, which holds S-R3's figures, as
expected for a GDS without the ECO.

What follows
------------

- Run R5's ECO again and take its GDS through the sign-off command: the
  second round and the in-session antenna rounds are untried on a full run.
- Placement: the lanes and ``u_capture`` spread north and south of
  ``u_capbuf``; the worst S-R4 path runs from ``u_lane_0/low0`` north of
  the macro to logic south of it through a 698 fF net, and S-R5a's from
  ``u_lane_1`` into ``u_capture``'s record register over 766 and 788 fF
  nets. Placement regions for the lanes are the next candidate.
