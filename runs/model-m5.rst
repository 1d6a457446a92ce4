Model run M5: the move at the switch to EDR, and the end of the offset estimate
================================================================================

Run M5 measures, on random draws of isolated 2 and 3 Mb/s packets through
the bit-exact channelizer and lane (``model/draws.py``), where the EDR
payload's wrong codes and the one missed packet of model run M4's kind come
from. It replaces the sync sum that moves the centre at the switch to EDR
(commit 795ce65) and lowers the threshold at which the offset estimate sees
the carrier modulated (commit b603b8f). A draw is M4's clean draw: 79
packets on every fourth channel in four windows, 15 converter LSB with 0.3
LSB of noise, no carrier offset, index 0.32, ideal clock, guards 4.75 to
5.25 us, leads 0.5 to 2.5 us.

Cause
-----

The wrong codes of M4 fall in the first payload symbols. The residual of
the DPSK decision (1/8 LSB, 128 = 22.5 degrees) at TAPS 4, over 20 draws:
1.5 to 5.7 degrees rms by fraction once the loop has settled (fraction 0 to
15, largest at 8), but up to 123 on the first five payload symbols, where
the centre is still moving: the EDR timing loop settles about 20 symbols
after the switch.

``model/sync_fit.py`` gives, per packet, the move that the switch needed:
from the centre before the switch to the mean centre of payload symbols 30
to 49, where the loop has settled. It is about 85/256 sample rms, since the
guard shifts the EDR symbols by up to a quarter symbol. The lane's old rule
(changes at centre indices 69, 70 and 71 with signs -1, +1 and +1, each
``>> 5``, ``-6 S``) left 29 to 32 rms of it, with a mean of -9 to -11. A
least-squares fit of the move on the residuals of changes 69 to 71 gives
coefficients of about -0.2, -0.4 and -0.5 per 1/8 LSB: the sign of change
69 is the opposite of the old rule's, and the other two are twice its
``6/32``. Changes 70 and 71 alone fit almost as well.

Fix
---

The guard sums the residuals of changes 70 and 71 in whole LSB (``>> 3``)
and the switch moves the centre by ``-3 S``, which is -0.375 per 1/8 LSB
on each (plan, Switch to EDR). Left out after a trial on draws 41 to 120:
a constant of 12/256 sample on the move (which the fit's mean suggests)
gave 9, 1 and 4 packets not exact at TAPS 4, 5 and 6 against 4, 1 and 2;
weights on changes 65 to 71 with ``>> 4`` and ``-3 S``, whose fit error is
lower, gave 4, 1 and 4; on 67, 68, 70 and 71, 3, 1 and 1.

``python3 sync_fit.py --taps T --seeds 1 20`` from ``model/``, the error
left by a least-squares fit on the changes named and by each rule:

.. list-table::
   :header-rows: 1

   * - TAPS
     - packets
     - move needed, rms
     - fit on 69 to 71
     - fit on 70 and 71
     - fit on 64 to 71
     - old rule
     - new rule
   * - 4
     - 511
     - 86.7
     - 22.1
     - 22.9
     - 19.2
     - 30.9 (mean -9.1)
     - 25.2 (mean -9.1)
   * - 5
     - 508
     - 83.7
     - 19.0
     - 19.9
     - 14.3
     - 29.1 (mean -8.7)
     - 23.2 (mean -11.1)
   * - 6
     - 508
     - 84.2
     - 22.5
     - 23.4
     - 19.1
     - 31.8 (mean -11.2)
     - 27.8 (mean -14.1)

Figures in 1/256 sample. The tool counts a packet only when the lane has
settled for 20 payload symbols, so shorter packets are left out.

Missed packet
-------------

One clean 2-DH1 at TAPS 4 (draw 77, channel 65) was missed with either
rule. The alternating preamble turned the phase by only 3 to 12 LSB a half
symbol, so ``|fb|`` and ``|fc|`` passed 48 only about three symbols after
the preamble began; the two estimates that follow fell on the first sync
bits, two ones, and the last took F = 180 (about 88 kHz) with no carrier
offset, and the sync word was missed. With the threshold at 40 the
modulation is seen in time and the packet is caught (plan, Frequency loop).

Results
-------

Random draws, packets missing and packets with a bit wrong, the lane of
e3d9fdd (M4) against the lane of b603b8f (both changes). Clean draws as above; offset draws as in
M4 (POLL, NULL, DH1, 2-DH1 and 3-DH1, offsets uniform in +-75 kHz, index
0.28 to 0.35, clock within +-20 ppm, leads 0.5 to 2.5 us, 32 draws of 60).
The rule was chosen on draws 1 to 40 before draws 41 to 120 were run;
the trials left out above ran on draws 41 to 120 after it, and the
threshold was lowered for the miss that draws 41 to 120 showed.

.. list-table::
   :header-rows: 1

   * - draws
     - TAPS 4, old / new
     - TAPS 5, old / new
     - TAPS 6, old / new
   * - clean, draws 1 to 40, 3,160 packets
     - 0 + 10 / 0 + 0
     - 0 + 4 / 0 + 0
     - 0 + 3 / 0 + 0
   * - clean, draws 41 to 120, 6,320 packets
     - 1 + 15 / 0 + 4
     - 0 + 5 / 0 + 1
     - 0 + 10 / 0 + 2
   * - offset, 1,920 packets
     - 0 + 4 / 0 + 3
     - 0 + 2 / 0 + 0
     - 0 + 1 / 0 + 0

The commands, from ``model/``::

    python3 draws.py --taps T --seeds 1 40 --jobs 6
    python3 draws.py --taps T --seeds 41 120 --jobs 6
    python3 draws.py --taps T --seeds 1 32 --count 60 --kinds POLL,NULL,DH1,2-DH1,3-DH1 \
        --offset 75e3 --index 0.28 0.35 --ppm 20 --jobs 6

With the sync rule alone (795ce65) the figures are the same but for the
clean draw 77 miss (1 + 4 at TAPS 4 in draws 41 to 120). Offset draws 33 to
96 (3,840 packets at each TAPS) give 0 + 1, 0 + 0 and 0 + 0 with either
threshold, and clean draws 1 to 40 at 4 LSB of amplitude at TAPS 5 are all
exact with either. The codes still wrong are in the first payload symbols
or at mid fraction. Every code exact is not reached (plan, Open points).

Cases through the model (``model/btrx.py``) give M4's figures: every case
passes but packets (9 missing, 1 not exact, the same channels) and burst
(captures not judged: 983 of 1,106 exact, against 977). In ``slip`` the symbol that
channel 14 loses to the alignment limit now falls in record 35 of 50, one
record earlier, since its EDR payload starts nearer to where the loop
settles; the bench's expected record follows the model.

The sign-off bench on the RTL of b603b8f (``signoff run signoff/btrx.toml
--only design,bench``): every run passes but packets, whose two failed checks give
M4's figures (9 of 79 packets missing and 1 not exact; 70 header end
records for 79 packets). With the bench's old expectation for ``slip``
(record 36 on channel 14), ``run/test=agc,seed=2,then=slip`` fails with
"channel 14 has 1 records with the gap flag, the first at record 35,
expected one at record 36".
