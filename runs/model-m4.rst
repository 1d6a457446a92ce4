Model run M4: the lane's frequency loop and acquisition
======================================================

Run M4 takes random draws of isolated packets through the bit-exact
channelizer and lane (``model/draws.py``) with the lane of commit 17599de
and with the lane of commit 2a83e8f, and runs every case through the model
and the sign-off bench on RTL. A draw puts 60 or 80 packets on every fourth
channel in four windows, about 15 converter LSB each with 0.3 LSB of noise,
so no packet has a neighbour on air.

Cause
-----

Three faults of the lane, each seen at the ports.

- The GFSK frequency loop rounded towards minus infinity twice: ``D >> 4``
  on each transition, and ``F >> 2`` into the search layout and at the end
  grant. F settled about 32 units (16 kHz) low in search and 8 low in
  header and BR payload, so every GFSK decision leaned towards 1 and the
  EDR payload started with that error in F.
- Acquisition rested on decisions that a large offset had already spoilt.
  From about 40 kHz the offset alone decides the weak preamble bits, so the
  transitions no longer cancel the modulation, F walks away from the
  offset, and the acquisition vote compares fb and fc with the offset
  still in both.
- A whole-sample acquisition step left B at the old boundary, so the
  decision after it spanned one and a half symbols, and a step in the slot
  that completed a sync word moved the header's centre half a symbol away
  from the one that found it (run M3).

Fix
---

F now rounds to the nearest in both places. After a low symbol the lane
takes F from the phase change over four samples, ``F = 4 (p - P)``, which
is the offset over the unmodulated carrier and over the alternating
preamble at any timing, and uses it for the same symbol's decision, timing
error and vote. The estimates go on while the carrier is unmodulated and
for two symbols after the first modulated one (``|fb|`` or ``|fc|`` over
48; 40 from model run M5), so the last one falls inside the preamble and the first sync bit for
any carrier lead. The window's oldest bits hold P and two flags, and a
marker bit counts the symbols. An estimate with ``|D| >= 768`` counts as
none: in the strong case the first estimate took P from the first sample
above the threshold, on the power ramp, and ended the estimates before the
preamble. A step stores the old centre's phase as B, and a step in the slot
that completes a sync word is taken back (plan, Frequency loop and Timing
loop).

Four other changes were tried in scratch copies of the model on the EDR
payload errors that remain and were left out, since none lowered them:
the sync sum's shift at the switch as ``7 S + 16`` in place of ``6 S``;
one unit of F per symbol replaced by ``r >> 4`` or ``r >> 3`` on the first
16 payload symbols; F updated from the guard's unmodulated changes; and a
doubled EDR timing gain on the first 8 or 16 payload symbols.

Results
-------

Random draws, packets missing and packets with a bit wrong, old lane
(17599de) against new lane (2a83e8f). Clean: 2-DH1 and 3-DH1 with no
offset, index 0.32, ideal clock, guards 4.75 to 5.25 us, leads 0.5 to
2.5 us, 40 draws of 79. Offset: POLL, NULL, DH1, 2-DH1 and 3-DH1, offsets
uniform in +-75 kHz, index 0.28 to 0.35, clock within +-20 ppm, 32 draws of
60.

.. list-table::
   :header-rows: 1

   * - draws
     - TAPS 4, old / new
     - TAPS 5, old / new
     - TAPS 6, old / new
   * - clean, 3,160 packets
     - 0 + 31 / 0 + 10
     - 0 + 11 / 0 + 4
     - 0 + 12 / 0 + 3
   * - offset, leads 0.5 to 2.5 us, 1,920 packets
     - 584 + 4 / 0 + 4
     - 460 + 1 / 0 + 2
     - 423 + 2 / 0 + 1
   * - offset, leads 2.5 to 6 us, 1,920 packets
     - 592 + 6 / 0 + 4
     - 468 + 0 / 1 + 0
     - 427 + 2 / 0 + 3

The commands, from ``model/``::

    python3 draws.py --taps T --seeds 1 40 --jobs 6
    python3 draws.py --taps T --seeds 1 32 --count 60 --kinds POLL,NULL,DH1,2-DH1,3-DH1 \
        --offset 75e3 --index 0.28 0.35 --ppm 20 --jobs 6 [--lead 2.5 6]

Every packet that the new lane gets wrong is an EDR packet with one or a
few codes wrong, most often the second payload code, and the one missed
packet is a NULL 73.8 kHz off with a 5.06 us lead, past the 2.5 us of the
draws that the specification asks for. An instrumented scratch copy of the
model puts the cause of the wrong codes in the linear interpolation: at
TAPS 4 the phase error of payload symbols after the loop has pulled in is
about 2 degrees rms at fractions 0 and 15 and 6 degrees rms at fraction 8,
up to 20 degrees, against the 22.5 degrees that the eight-level decision
allows. This stays open (plan, Open points).

Cases through the model (``model/btrx.py``; ``model/check_taps.py`` for
clean and offset):

.. list-table::
   :header-rows: 1

   * - case
     - old lane
     - new lane
   * - clean, TAPS 4 / 5 / 6
     - 2 / 1 / 1 not exact
     - exact
   * - offset, TAPS 4 / 5 / 6
     - 28 / 24 / 19 missing
     - exact
   * - strong
     - 20 of 20 exact
     - 20 of 20 exact
   * - packets
     - 7 missing, 2 not exact, channel 8 flagged
     - 9 missing (5, 13, 24, 32, 33, 39, 53, 62, 77), 1 not exact (38)
   * - burst (captures not judged)
     - 936 of 1,106 exact
     - 977 of 1,106 exact
   * - the other nine
     - pass
     - pass

The packets case, with every neighbour on air at equal power, misses a
different set of sync words: W2's acquisition under 16 dB of leakage is as
marginal as before, and two more are lost.

The sign-off bench on RTL (``signoff run signoff/btrx.toml --only
design,bench``) at 2a83e8f: every run passes but packets, whose two failed
checks give the model's figures::

    CHECK FAIL cycle 25147: packets: 9 of 79 packets missing and 1 not exact, 69 of 79 channels exact
    CHECK FAIL cycle 25161: packets: 70 header end records for 79 packets

``test=apb,seed=1,then=clean`` and ``test=apb,seed=2,then=offset`` pass, so
their pending rows are removed; the same runs fail on the lane of 17599de
(clean: channel 43 not exact; offset: 24 missing). Commit e3d9fdd forms
stage 5's two outcomes from stage 4 alone, because bits 95:64 reach the
lane half a cycle late, and the bench gives the same results on it. Its
layout is run R18, which also simulates its synthesized netlist.
