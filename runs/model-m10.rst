Model run M10: the offset estimate over the filter's onset and the EDR decision at an offset
===========================================================================================

Run M10 measures two faults of the lane of 4c8a6f1 and the mends of commit
83fb626 in the bit-exact model. Every packet is alone on its channel with
0.3 LSB of noise and every request granted, unless a row says otherwise.
Each rule was tried in a copy of ``model/lane.py``; the adopted one is
main's model and RTL.

The offset estimate
-------------------

While the channel filter fills, its output can stand half a turn from the
carrier, or on its way to the carrier's phase, and still pass both limits
of the estimate (``|d| <= 48`` and P's sample at most one octave below the
next ``s1``). An estimate over two such samples then counted as the start
of the modulation by its own ``|fb|`` or ``|fc|``, and the estimates over
the carrier that followed were refused or came too late to replace it. In
a packet whose onset samples are those of 1b below, the lane of 4c8a6f1
took F = -116 at symbol 3, a later estimate agreed and gave -100, and F
stayed near -108 against an offset of 55.

GFSK has a constant envelope, so the onset's samples are weak against the
carrier. We give each estimate a level, the lower of the levels of its two
newest ``s1``, and an estimate at least two levels above the last one made
drops the earlier ones and starts the estimate afresh, with the marker
back at the newest place (plan, Frequency loop). It costs four state bits.

The project's stimulus with a 0.5 us power rise reaches the carrier's
level within about one symbol, so neither lane missed a packet of the
reported parameters over 2,560 carrier and start phases each. With the
reported onset samples written into the channel stream ahead of the
carrier (start phase in steps of 4 samples, two noise seeds), packets
missing of 40 a row:

========  ======  =================  ==========
packet    TAPS    lane of 4c8a6f1    mended
========  ======  =================  ==========
1a        4       14                 2
1a        5       10                 2
1a        6       10                 2
1b        4       40                 2
1b        5       37                 2
1b        6       36                 2
========  ======  =================  ==========

The two left in each row come from the splice itself (the first carrier
pair has an ``s0`` below the threshold there). At the converter the same
hazard comes from a weak turn-on transient ahead of the rise: a quarter
of the carrier's amplitude at 0.3 turn from its phase for 1 or 2 us, then
1 us of silence. Over 96 such packets a TAPS for each of 1a and 1b
(transient length, level and phase, carrier phase and start phase), the
lane of 4c8a6f1 missed 4 and 4 of 1a at TAPS 5 and 6 and 5 and 3 of 1b,
none at TAPS 4; the mended lane missed none of the 576. The ``transient``
case holds three of them.

Packets missing in the draws (no capture was inexact):

=====================================================  ===============  ===============
set (model/draws.py)                                   4c8a6f1          mended
                                                       TAPS 4 / 5 / 6   TAPS 4 / 5 / 6
=====================================================  ===============  ===============
seeds 5001-5300, 0.5 us rise, 0.3-3 us lead,           0 / 0 / 0        0 / 0 / 0
10-100 LSB, 75 kHz, 20 ppm, index 0.28-0.35
fast-rise sets p, q, r and s (model run M7)            0 / 0 / 1 (M9)   0 / 0 / 1
earlier draws 1-80, 41-120, 121-200                    1 / 0 / 0 (M9)   1 / 0 / 0
weak, 4-8 LSB, noise 1.5 LSB, 960 a TAPS               0 / 0 / 0        0 / 0 / 0
weak, 4-8 LSB, noise 2.5 LSB, 3,200 a TAPS             9 + 1 / 3 / 5    9 + 1 / 3 / 5
=====================================================  ===============  ===============

The weak rows miss the same packets with both lanes (9 + 1 is 9 missing
and 1 inexact). The packets case gives identical output (74 of 79 exact).
The fast-rise packet left at TAPS 6 (draw 1284, channel 64) has every
onset sample at the carrier's level, so the rule does not act there; the
timing loop's step on its first estimate takes it to t = 160.

The EDR decision
----------------

We recorded every payload symbol of isolated EDR draws with main's lane
(draws 1 to 60, 8 packets each, long payloads, 10 to 100 LSB, offsets to
75 kHz and 20 ppm; about 100,000 symbols a TAPS). The margin of a symbol is
the distance of its change to the nearer boundary of the sent code after
the bias, in 1/8 LSB, so 128 is half a code and 0 a wrong code.

- At m = 8 the error left by the two bias terms is 24.5 to 25.9 rms in
  every amplitude band, so it is not noise. It holds the next change's
  term, which the decision cannot know.
- At TAPS 4 the worst margins come from the carrier offset. The 14 worst
  symbols all have ``|F|`` of 112 to 166 and an error of the opposite sign
  to F. A term in F times the change's cosine, fitted per fraction, raises
  the worst margin from 15 to 31.
- A centre outside the pair was read at the pair's end. Against a
  band-limited interpolation of the same samples, the centre phase was off
  by 17.2 rms and 62 at most for t from 256 on, and by 9.9 rms and 39 for
  t below 0; extrapolated, 6.5 and 25, and 8.4 and 27.

The mend extrapolates the EDR centre to ``m = clamp(t >> 4, -2, 17)`` and
adds ``((C[m] V[k] F + 512) >> 10)`` to the bias, with A, B and C refitted
per TAPS (``model/edr_window.py --taps T --seeds 1 20 --bias --offset 75e3
--ppm 20``). Worst margin:

===========================================  ===============  ===============
set (480 EDR packets, long payloads)         4c8a6f1          mended
                                             TAPS 4 / 5 / 6   TAPS 4 / 5 / 6
===========================================  ===============  ===============
offsets to 75 kHz and 20 ppm                 16 / 35 / 37     31 / 37 / 37
no offset                                    41 / 49 / 51     43 / 50 / 50
===========================================  ===============  ===============

Packets not exact, draws of 8 packets at 10 to 100 LSB over the whole
sample grid: none with either lane in draws 1 to 120 at TAPS 4, 5 and 6,
with and without offsets and long payloads (960 packets a set). With
offsets of 60 to 75 kHz (``--least 60e3``, long payloads) the lane of
4c8a6f1 gets 3 of 3,200 wrong at TAPS 4 (draws 104, 215 and 344) and the
mended one 1 (draw 344), and neither any of 1,600 at TAPS 5. In draws 215
and 344 two loud packets overlap and the converter clips. In draw 344 the
wrong code is a 90 degree change between a 180 and a -135 degree change at
m = 5, 29 degrees off before any bias, which no bias of this form reaches.
The ``edroffset`` case is window 0 of draw 104; alone on air its packet on
channel 52 is read right by both lanes.

Other candidates, as worst margins of fits on the TAPS 4 symbols
themselves (upper bounds): the next change's sign as a linear term, 23,
and a free bias by fraction, boundary, last and next sign, 42, each with
about 10 bits of state that the full EDR layout does not have; a
predictor from the pair's own ``s1``, worst residual 115 to 110; a
three-point interpolation through the sample before the pair, raw worst
error 126 to 84, with about 20 bits of state.

On RTL
------

The bench at TAPS 5 on main (the trees of commits fbf7d67 and cb5651d) passes every run but
packets (5 of 79 missing and 0 not exact, as before), and ``make
bench-taps`` passes at TAPS 4 and 6. With the lanes of 4c8a6f1 and the same
testbench and cases, ``+then=transient +also=edroffset`` fails: 2 of 3
``transient`` packets missing at TAPS 5 and at TAPS 6, and 1 ``edroffset``
packet not exact at TAPS 4.

Not checked
-----------

- The three reported EDR packets were not rebuilt; their errors (21 to 30
  degrees) are larger than any clean packet of these draws gave.
- Earlier draw sets 121-200 without offset and 1-40 with long payloads,
  and the weak-packet search of M9 in full, for the offset estimate.
- The timing and frequency loops were not retuned; they take the same
  unbiased residual.
