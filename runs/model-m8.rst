Model run M8: four attempts at the acquisitions that model run M7 left missed
===========================================================================

Model run M7 left 8 of 24,000 isolated fast-rise packets missing with the
lane of commit 569e9d6 (main's RTL), seven of them acquisitions. Run M8
traces one, tries three changes of the acquisition vote and one of the
timing error in a copy of ``model/lane.py`` and measures each on the same
draws. None is adopted:
main's RTL and model stay those of 569e9d6.

The draws are M7's commands (``runs/model-m7.rst``, "The commands"): the
fast-rise sets p, q, r and s, 24,000 packets at each TAPS, and the earlier
draws, 28,440 packets at each TAPS, through ``model/draws.py`` of commit
65ef2cc at 5 to 7 jobs. The lane of 569e9d6 gives the same packets as in
M7 on this machine.

Lane of 569e9d6
---------------

Fast-rise draws, packets missing (none not exact):

=====  ======================  ===========================================
TAPS   p / q / r / s           packets
=====  ======================  ===========================================
4      0 / 1 / 0 / 1           2015 ch 60, 4167 ch 50
5      0 / 0 / 0 / 3           4126 ch 59, 4176 ch 43, 4196 ch 16
6      1 / 1 / 1 / 0           1017 ch 73, 2211 ch 29, 3170 ch 45
=====  ======================  ===========================================

Earlier draws: 2 missing at TAPS 4 (EDR at 75 kHz and 20 ppm, draws 129
channel 77 and 171 channel 47), 2 at TAPS 5 (BR and EDR at 75 kHz, draws
31 channel 13 and 59 channel 17), none at TAPS 6; none not exact.

Trace
-----

Draw 4126, channel 59, TAPS 5 (set s: a 2 Mb/s packet with no offset,
index 0.309, lead 2.91 us). Symbols counted from the packet's first
preamble symbol; fb and fc are the half-symbol frequencies at the lane's
boundary and centre, D the symbol's whole change, all in 1/8 phase LSB:

======  =====  ====  ====  ====  ==================================
symbol  t      fb    fc    D     lane
======  =====  ====  ====  ====  ==================================
-1      128    -1024 0     -1008 onset; timing step +96
1 to 5  224                      offset estimate, F 12 to 16
4       224    -84   -52   -32   no vote: 84 < 2 x 52 + 32
5       224    74    50    6
6       224    -82   -50   -28
7       224    75    35    12
8       224    -82   -50   -28
9       224    79    71    4
10      224    -125  -229  -4    first run of the sync word
12      224    120   200   -4    timing step -60
13-22   160 to -16                timing steps of -28 to -60
23      208                      one sample later (align 1)
======  =====  ====  ====  ====  ==================================

The lane sits about 3/8 symbol off through the preamble and the sync
word's first alternating bits. Its decisions there are right but weak
(|D| of 4 to 32), no symbol reaches a vote, and the timing error is zero,
since the sign of fc equals the decision. From the sync word's first runs
the timing loop finds an error and walks the lane from t = 224 over the
half-symbol point to one sample later, over symbols 12 to 22; the bits
decided during that walk are wrong, and the sync word is missed.

Attempts
--------

Each replaces part of the search branch of the acquisition vote in
``symbol()``; the rest of the lane is that of 569e9d6.

**A. A vote at a lower contrast** (model run M7): a vote at
``|fb| > |fc| + 32``. 232 of 24,000 fast-rise packets missing: in runs and
at single bits of a centred lane the contrast reaches 32, and the false
steps lose the sync word.

**B. A second trigger on the symbol's own change.** Beside the vote at
``|fb| > 2 |fc| + 32``, a vote also at ``|fb| > |fc| + 32`` with
``|D| < |fb|`` (a whole-symbol change smaller than the half-symbol change
at the boundary, which a lane half a symbol off shows in alternating
bits)::

    elif abs(at_boundary) > abs(at_centre) + VOTE_MARGIN and abs(decision_change) < abs(at_boundary):
        (vote, or step when a vote stands, as for the vote rule)

Fast-rise draws missing: 0 / 10 / 5 at TAPS 4 / 5 / 6 (15, against 8).
Draw 4126 is still missed: only symbol 7 gives a vote (75 > 35 + 32),
symbols 4, 6 and 8 fall short by 0 to 2 LSB, and the sync word's first
run clears it at symbol 10. Earlier draws not run.

**C. A straddle vote.** On a transition (the decision differs from the
previous bit) the lane's symbol straddles two bits when the change at its
boundary exceeds twice its whole change::

    previous = (v["window"] >> 62) & 1
    straddling = decision != previous and abs(at_boundary) > 2 * abs(decision_change) + 8
    if abs(at_boundary) > VOTE_RATIO * abs(at_centre) + VOTE_MARGIN or straddling:
        (the vote rule as before)

Fast-rise draws missing: 2 / 1 / 1 (4, against 8). Seven of the eight
are caught, draw 4126 among them (votes at symbols 4 to 7, step at 7),
and three packets are new misses:

- draws 2153 channel 2 and 4145 channel 55, TAPS 4, leads of 0.89 and
  0.88 us: the lane sat 3/8 symbol off as above, and the straddle vote
  stepped at the 7th and 8th symbol, inside the sync word. The lane of
  569e9d6 decides these sync words right while off; the step's slot
  costs one sync bit.
- draw 3001 channel 10, TAPS 5: a straddle vote during the offset
  estimate, with F still moving (48, 70, 180), gave a false step at the
  packet's second symbol, and the lock allows no second step.

Earlier draws: 2 / 0 / 1 missing (2 / 2 / 0 for 569e9d6), none not
exact; the one new miss is draw 124 channel 11 at TAPS 6 (lead 1.19 us).

*Variant C2*: the straddle vote only after the estimate's window
(``not fast``). Fast-rise draws missing: 1 / 4 / 3 (8): draw 3001 is
caught, draw 4167 too, and three packets of set p at TAPS 5 are new
misses (1086 channel 6, 1150 channel 13, 1272 channel 69).

**D. A timing error where the loop's is blind.** In search, after the
estimate's window, on a transition whose centre frequency has the sign of
the decision (where the loop's error is zero), the error is early against
late around the centre: the half-symbol change after the centre sample
less the one before it, in the decided bit's sense::

    previous_bit = (v.get("window", 0) >> 62) & 1
    if mode == MODE_SEARCH and not fast and upcoming == decision and decision != previous_bit:
        error = -(after - before) if decision else (after - before)

Fast-rise draws missing: 1 / 1 / 3 (5, against 8), all of them packets
that 569e9d6 misses too: 4167, 4176 and 4196 are caught. Draw 4126 is
still missed: the lane sits almost exactly half a symbol off (|D| of 4 to
36), where early and late balance, so the error moves it by 16 to 56 a
symbol and the walk of one sample takes symbols 6 to 15, across the sync
word's first bits. Earlier draws: 2 / 1 / 0 missing and 0 / 1 / 2 not
exact (2 / 2 / 0 and none for 569e9d6): draw 151 channel 45 at TAPS 5 is
captured wrong from its first bit, and draws 164 channel 30 and 188
channel 35 at TAPS 6 (EDR at 65 and 73 kHz, leads near 1 us) from bits 61
and 59. A rule that corrupts captures is worse than the misses it mends.

The vote's clear rule alone
---------------------------

The lane of 569e9d6 with its vote cleared at ``|fc| > |fb| + 8`` (the
rule before that commit) in place of ``+ 32``, on the fast-rise draws:
the same 8 packets missing at TAPS 4, 5 and 6 as with ``+ 32``. So these
draws hold no packet that the clear rule alone loses, as the bench does
not (model run M7).

What limits it
--------------

The lane acquires by one whole-sample step, and its lock allows one step
a carrier. A step after the preamble takes the slot of a sync bit, so a
late step loses the sync word that a lane 3/8 symbol off would have
decided right, while no step leaves that lane to the timing loop, whose
error is zero there until the sync word's runs and which then walks the
lane across the half-symbol point inside the sync word. No threshold on
fb, fc and D of one symbol tells the two apart: each vote rule caught some
packets and lost others. An early-late error where the loop is blind
(attempt D) loses none of the fast-rise packets but is too weak half a
symbol off and corrupts three captures in the earlier draws. What is left
is a timing loop designed for acquisition as a whole (for example an
error over more than one symbol, or a step that keeps the sync bit it
crosses), with new runs of every draw set; it is not tried.
The misses stay listed in the README (8 of 24,000 fast-rise packets, 4 of
85,320 earlier-draw packets).
