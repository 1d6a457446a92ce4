Model run M9: the onset's timing step, the standing vote and the lowered pair's boundary
========================================================================================

Run M9 measures three faults of the lane of 569e9d6 and the mends of commit
6676188 on the draws of model run M7 (``runs/model-m7.rst``, "The
commands"): the fast-rise sets p, q, r and s, 8,000 packets at each TAPS
and 24,000 in all, and the earlier draws, 28,440 packets at each TAPS.
Every packet is alone on its channel, with 0.3 LSB of noise and every
request granted. Each candidate rule was tried in a copy of
``model/lane.py``; the adopted one is main's model and RTL.

Causes
------

**The onset steps the timing loop.** The channel filter's first output
above the threshold can stand half a turn from the carrier (model run
M7). The estimate of 569e9d6 keeps that sample out of F, but the timing
loop still stepped on the next symbol, whose half-symbol change then reads
about 1,016 in 1/8 LSB, so the loop took its largest step. In the packet
on channel 67 of the ``acquire`` case (TAPS 4, POLL, no offset, 30 LSB,
1.0 us lead) the symbols after the onset read 133 and 132, then 5 and 6;
the loop stepped +96, from 128 to 224, the lane sat near half a symbol
off through the preamble with too little contrast for a vote, and the
loop walked it across the half-symbol point inside the sync word. The
same happened at TAPS 5 on channel 55 (DH1, 3.5 kHz, 23.8 LSB). In draw
2211 at TAPS 6 (set q, channel 29) a symbol that made no estimate stepped
the loop by +57 with F still 45 off from a first estimate, again towards
half a symbol off.

**A vote spent after the loop has moved the lane.** A vote stood until a
symbol cleared it, however far the timing loop moved t meanwhile. With a
rule that cleared it only at a large step of the spending symbol, draw 74
at TAPS 4 (earlier set e5, channel 32) lost its packet this way: the vote
was cast at symbol 6 while the loop stepped -56 (t = 80), the next symbol
stepped -40 without counting for the vote, and a second vote at symbol 8
moved the lane one sample from t = -32 to 224, the wrong way.

**A lowered pair misses the turn at the sample that no slot reads.** After
a move one sample later the boundary was interpolated from L, two samples
before ``s0``. Measured on the lowered pairs of draws 121 to 180 at TAPS 4
(75 kHz, 20 ppm) against the boundary interpolated with the missing sample
(its phase taken from the channel stream), in 1/8 LSB of D:

==================================  =====  ===================  ==============
boundary                            rms    decisions off ideal  abs(D) below 64
==================================  =====  ===================  ==============
from L (569e9d6), capture modes     37.6   0                    42 (ideal 3)
back from s0 along p1 - p0          154.6  4                    3
mean of the two (adopted)           38.2   0                    3
from L, search                      35.5   1                    256 (ideal 2)
back from s0, search                64.3   0                    1
mean of the two, search             25.7   1                    1
==================================  =====  ===================  ==============

The interpolation from L leaves many weak decisions, the extrapolation
from ``s0`` doubles the noise and corrupted a capture of the packets case
(channel 8, EDR payload from bit 59, with its neighbours on air), and the
mean has the lowest error in search and as few weak decisions as the
ideal. A quadratic through L, ``s0`` and ``s1`` gave 32.1 and 21.4 rms;
it needs a second product by table weights and was not taken.

Attempts
--------

Packets missing (none not exact in any draw set):

==========================================  ===============  =================  ==============
lane                                        fast-rise        earlier draws      packets case
                                            (TAPS 4/5/6)     (TAPS 4/5/6)       (TAPS 5)
==========================================  ===============  =================  ==============
569e9d6                                     2 / 3 / 3        2 / 2 / 0          8 missing
no loop step while P is unusable            0 / 0 / 2 (a)    not run
A: that, vote cleared by a large step of    0 / 0 / 2        1 / 0 / 0          5 missing,
the spending symbol, lowered boundary                                           1 not exact
from s0
B: A with the vote rule as adopted          0 / 0 / 2        0 / 0 / 0          5 missing,
                                                                                1 not exact
B with no loop step during the estimate     23 at p, TAPS 6  not run
B with a fresh vote confirmed at            8 / 3 / 1 (b)    not run
``abs(fb) > abs(fc) + 32``
C: B with the mean boundary                 0 / 0 / 2        1 / 0 / 0 (c)      5 missing
adopted: C, with only an estimate's         0 / 0 / 1        1 / 0 / 0          5 missing
symbol stepping the loop during the
estimate
==========================================  ===============  =================  ==============

(a) set s at TAPS 6 not run. (b) sets r and s at TAPS 6 not run. (c) set e5
at TAPS 5 and the earlier sets at TAPS 6 not run.

Adopted, commit 6676188 (plan, Timing loop and Acquisition step):

- During the offset estimate only a symbol that makes an estimate steps
  the timing loop, as it alone counts for the vote.
- A loop step of 32 or more clears a standing vote, and a symbol with
  such a step casts none.
- A lowered pair's boundary is the mean of the one from L and the one
  taken back from ``s0``.

With it, 1 of 24,000 fast-rise packets is missed (8 before) and 1 of
85,320 earlier-draw packets (4 before); the packets case misses 5 sync
words (8 before), none captured wrong, on the model and on RTL. The
``acquire`` case (tests/cases) is missed on channel 67 at TAPS 4 and on
channel 55 at TAPS 5 by the lane of 569e9d6 and caught in full by the
adopted lane at TAPS 4, 5 and 6. Long BR packets at 20 ppm each way at
every start phase (160 DH5, passing within an eighth of a sample of every
hysteresis point at alignments 0 to 2) are exact at TAPS 4, 5 and 6 with
both lanes.

What is left
------------

- Draw 1284 at TAPS 6 (set p, channel 64, POLL, -67.1 kHz, 15 LSB): the
  first estimate, over the preamble's start, reads F = -20 against -137,
  and its symbol steps the loop by +33 to t = 160, about 0.4 symbol off.
  A vote is cast at symbol 5 (fb -94, fc -14), symbols 6 and 7 fall short
  of a second (82 against 84, 97 against 114), the first sync bit is
  decided wrong with D = -24 at symbol 8, and a strong vote steps at
  symbol 9. The lane of 569e9d6 catches this packet.
- Draw 171 at TAPS 4 (set e3, channel 47, 2-DH1, -65.3 kHz, 20 ppm): the
  centre sits at the pair's edge and the loop moves the lane across the
  hysteresis points of alignments 0 and 1. At a lowered pair sync bit 51,
  a 1 between two 0s, is decided with D = -4; the boundary interpolated
  with the missing sample gives only +44, so the bit is marginal at any
  boundary. The lane of 569e9d6 misses it too.
- The reported standing-vote case and the reported lowered-pair case are
  not reproduced by the project's stimulus: the ``acquire`` case holds
  both packets as far as their traces could be matched (the vote at
  symbol 5, the search moves), and both lanes capture them.

Weak packets
------------

At the draws' noise of 0.3 LSB, some 15,000 packets drawn for the purpose
(short leads and fast rise, 4 to 30 LSB, long BR at 20 ppm) hold no packet
whose outcome the vote rule or the mean boundary alone decides. With more
noise on the converter they do. The adopted lane was run beside the same
lane without one rule on draws of 4 to 8 LSB at 75 kHz and 20 ppm (for
example ``--count 32 --offset 75e3 --amplitude 4 8 --lead 0.5 2.5 --rise
0.5 --kinds DH1,POLL,NULL --ppm 20 --index 0.28 0.35 --noise 1.5``, seeds
20001 on), 81,120 packets each:

============================================  ======  ======  ======  ======
packets, by noise in LSB                      1.0     1.5     2.0     2.5
============================================  ======  ======  ======  ======
drawn                                         16,640  38,400  11,840  8,320
caught only with the vote rule                1       19      9       11
caught only without it                        0       2       5       5
exact only with the mean boundary             0       2       3       7
exact only without it                         0       1       0       0
============================================  ======  ======  ======  ======

Of the 40 packets that only the vote rule catches, the lane of 569e9d6
misses 23; of the 12 that only the mean boundary gets right, it loses
all. In the first kind a vote is cast while the loop steps by -50 or more
and a second vote steps +256 where the loop would have taken about -70.
The 12 packets that only a standing vote catches are lanes that the loop
slides slowly through the boundary, where a vote cleared by the loop's
steps comes after some sync bits are decided wrong (draw 20033, channel
25, TAPS 4); the lane of 569e9d6 catches 11 of them. The one packet that
the mean boundary loses (draw 26234, channel 70, TAPS 6) goes wrong from
bit 58 after a changed decision upstream.

Rebuilt alone with noise of their own seeds (30 seeds each), three of
these packets give the ``weak`` case, exact with the adopted lane at TAPS
4, 5 and 6:

==========  ======  =============================  =================================
channel     seed    without the rule               lane of 569e9d6
==========  ======  =============================  =================================
45 (POLL)   10      mean boundary: wrong, TAPS 4   wrong from bit 2 at TAPS 4
72 (POLL)   30      mean boundary: missed, TAPS 5  missed at TAPS 5
72 (POLL)   56      vote rule: missed, TAPS 6      missed at TAPS 6
==========  ======  =============================  =================================

On RTL the bench runs ``acquire`` and ``weak`` with the block built at
TAPS 4, 5 and 6 (``tools/bench_taps.sh``): main's lane passes every run;
with ``rtl/lane_update.sv`` of 8120515 the run with ``acquire`` fails at
TAPS 4 and 5 (1 of 7 packets missing) and the run with ``weak`` fails at
TAPS 4, 5 and 6, as in the model. Both packets of channel 72 carry the same LAP, so at TAPS 5 the
bench gives the second packet's capture to the first and counts 1 missing
and 1 not exact where the model has the first missed and the second exact.
