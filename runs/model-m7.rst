Model run M7: the offset estimate at the carrier's onset, the EDR decision bias and the acquisition vote
=====================================================================================================

Run M7 measures, on random draws of isolated packets through the bit-exact
channelizer and lane (``model/draws.py``), three faults of the lane of
b603b8f and the mends of commit 569e9d6. The draws gained a power rise of
its own ahead of the carrier lead, amplitudes drawn per packet and a fixed
carrier threshold (commit 65ef2cc), so that they reach packets that switch
on fast with ``cfg_carrier_thr`` at its reset value 256. Every packet is
alone on its channel, with 0.3 LSB of noise and every request granted.

Causes
------

**Onset.** While the channel filter fills, its output passes the
prototype's negative outer lobes and stands up to half a turn from the
carrier's phase, already above a threshold of 256 but one to four octaves
weaker than the carrier. A trace at TAPS 5 (draw 48, channel 17, 12.6 kHz,
30 LSB, 0.5 us rise) reads the first carrier symbol at phases 233 and 237
and the next ones at 104 to 107. The estimate over it saturated at +255,
its fb then exceeded 40, the carrier counted as modulated, and the last
estimates (92, then 132 against an offset of 26) fell across the
preamble's start; the sync word was missed. At TAPS 6 (draw 98, channel
67) the half-turn sample came two symbols before the preamble.

**Last estimate over the preamble's start.** With a short lead the first
estimates straddle the preamble's first bit and are off by a quarter to a
half of h turns. Ending the estimate a fixed two symbols after the first
modulated one keeps whichever came last. Over the alternating preamble the
estimates agree with each other to a few LSB (20, 24 and 28 against 26 in
draw 48), while straddling ones differ from their neighbours by 20 or more.

**EDR codes.** The linear interpolation at fraction m reads the centre's
phase turned by the neighbouring changes, so a measured change is off by
about ``-2 a sin(c) + a sin(c') + a sin(c'')``. At TAPS 4 the settled DPSK
residual is 2.6 degrees rms at fractions 0 and 15 and 6.8 at fraction 8,
where an ideal band-limited interpolation of the same samples gives 2.6
throughout; the largest is 19.7 degrees against the 22.5 that a code
allows. A fit on the three sines gives own, last and next weights of
-6.3, +3.5 and +3.1 degrees at m = 8 (TAPS 4); at the samples the
prototype's pre-emphasis gives the opposite sign. The own and last terms
are known at the decision, the next is not. The tenth sync change (n =
73) is measured from the guard's last centre and still spans the switch's
move; in draw 110, channel 73 (TAPS 5) it saturated E and kicked the
timing loop, and the second payload code came out one off.

**Acquisition vote.** A vote was cleared at ``|fc| > |fb| + 8``. In a run of
equal bits fb and fc are equal to within a few LSB whatever the timing, so
runs between transitions cleared the votes of a lane half a symbol off.
The reported case (TAPS 4, channel 8, +35.55 kHz) was not
reproduced by the project's stimulus. At TAPS 4 the lane of b603b8f
captured all of 800 BR packets started over every phase of the symbol
grid, for four LAPs whose sync word begins with 0000001110001010, indices
of 0.28 to 0.33 and offsets up to 60 kHz, and all of 3,200 BR packets of
15 LSB with a 0.5 us rise (draws 5001 to 5400).

Fix
---

Commit 569e9d6 (plan, Frequency loop and Timing loop; Modes, EDR payload):

- An estimate ``d = p - P`` is made only when ``|d| <= 48`` and P's sample
  is at most one octave weaker than the next ``s1`` (a 4-bit magnitude
  level from the CORDIC, in the window's scratch bits).
- Two estimates within 12 give ``F = 2 (d + d')``. A lone one replaces F
  only as the first or within two decisions of the modulation's start.
  Two that agree, both made after the first modulated symbol, end the
  estimate; otherwise it runs three symbols past that symbol.
- A vote is cleared at ``|fc| > |fb| + 32``.
- The EDR decision moves the boundary between the two codes around the
  change by ``((A[m] W[k] + 4) >> 3) + B[m] s'``, with tables per TAPS
  fitted on clean draws 1 to 20 (``edr_window.py --taps T --seeds 1 20
  --bias``), and E is 0 at n = 73.

Before and after
----------------

Draws with the fast rise (``matrix`` below), BR and EDR kinds, offsets
within 75 kHz (none in s), index 0.28 to 0.35, clock errors within 20 ppm,
threshold 256; packets missing (all others exact):

.. list-table::
   :header-rows: 1

   * - set
     - packets per TAPS
     - b603b8f, TAPS 4 / 5 / 6
     - 569e9d6, TAPS 4 / 5 / 6
   * - p: 15 LSB, ramp inside a 0.5 to 2.5 us lead
     - 3,200
     - 0 (1 not exact) / 0 / 0
     - 0 / 0 / 1
   * - q: 10 to 60 LSB, 0.5 or 2 us rise, 0.5 to 3 us lead
     - 2,400
     - 8 / 14 / 9
     - 1 / 0 / 1
   * - r: one packet at a time, 60 to 106 LSB
     - 800
     - 23 / 23 / 27
     - 0 / 0 / 1
   * - s: as q with no offset
     - 1,600
     - 28 / 26 / 27
     - 1 / 3 / 0

The project's earlier draws (threshold in proportion to the amplitude, ramp
inside the lead, 15 LSB), missing and not exact:

.. list-table::
   :header-rows: 1

   * - draws
     - packets per TAPS
     - b603b8f, TAPS 4 / 5 / 6
     - 569e9d6, TAPS 4 / 5 / 6
   * - clean EDR, 41 to 120
     - 6,320
     - 0+4 / 0+1 / 0+2
     - 0+0 / 0+0 / 0+0
   * - clean EDR, 121 to 200
     - 6,320
     - 1+5 / 0+1 / 0+0
     - 0+0 / 0+0 / 0+0
   * - EDR at 75 kHz and 20 ppm, 121 to 200
     - 6,320
     - 2+16 / 0+0 / 0+0
     - 2+0 / 0+0 / 0+0
   * - EDR near the longest payloads, 1 to 40
     - 3,160
     - 0+11 / 0+0 / 0+0
     - 0+0 / 0+0 / 0+0
   * - BR and EDR at 75 kHz, 20 ppm, index 0.28 to 0.35, 1 to 80
     - 6,320
     - 1+4 / not run / not run
     - 0+0 / 2+0 / 0+0

The figures of b603b8f for draws 121 to 200 and for long payloads were
taken with the tools of commit 65ef2cc, which leave its lane as it was.

Bench on the RTL of 569e9d6 (``signoff run --only lock,design,bench``):
every run passes but packets, which misses 8 sync words with 0 captures
not exact (9 and 1 before). ``tools/bench_taps.sh`` at TAPS 4 and 6: the
clean, offset, onset and edrcode runs pass. The RTL of b603b8f fails the
onset case at TAPS 5 (one packet missing) and edrcode at TAPS 6 (one not
exact); ``python3 model/check_taps.py``: 12 passed. ``.ci/run`` on a fresh
clone of 1bfa5d3 with an empty HOME: 11 steps passed, 0 failed, in about
62 minutes.

Left open
---------

- Eight of 24,000 fast-rise packets and four of 85,320 earlier-draw
  packets are still missed, all in search. Of the eight, seven are
  acquisitions: three take the step two to five symbols into the sync
  word, four take none. One (r, TAPS 6, draw 3170, channel 45, 72.7 kHz)
  keeps F 113 off. The traced one (s, TAPS 5,
  draw 4126, channel 59, index 0.31, no offset) keeps its estimate right
  but sits about 3/8 symbol off through an eight-bit alternating run, with
  ``|fb|`` of 74 to 84 against ``|fc|`` of 35 to 52: no vote, and the
  timing error is zero there. A vote at ``|fb| > |fc| + 32`` took it but
  gave false steps, 232 of 24,000 missed, and was left out.
- The three reported cases of wrong EDR codes and the reported vote case come from a
  stimulus that the project's generator does not reproduce; their kinds
  are covered by the draws above. No bench case fails on b603b8f because
  of the vote's clear rule alone.

The commands, from ``model/``::

    python3 draws.py --taps T --seeds 1001 1400 --count 8 --offset 75e3 --amplitude 15 15 --lead 0.5 2.5 --kinds DH1,POLL,NULL,2-DH1,3-DH1 --ppm 20 --index 0.28 0.35 --threshold 256 --jobs 8
    python3 draws.py --taps T --seeds 2001 2300 --count 8 --offset 75e3 --amplitude 10 60 --lead 0.5 3 --rise 0.5 2 (same kinds, ppm, index, threshold)
    python3 draws.py --taps T --seeds 3001 3200 --count 4 --offset 75e3 --amplitude 60 106 --lead 0.5 3 --rise 0.5 2 (same)
    python3 draws.py --taps T --seeds 4001 4200 --count 8 --offset 0 --amplitude 10 60 --lead 0.5 3 --rise 0.5 2 (same)
    python3 draws.py --taps T --seeds 41 120
    python3 draws.py --taps T --seeds 121 200 [--offset 75e3 --ppm 20]
    python3 draws.py --taps T --seeds 1 40 --long
    python3 draws.py --taps T --seeds 1 80 --kinds DH1,POLL,NULL,2-DH1,3-DH1 --offset 75e3 --ppm 20 --index 0.28 0.35
