Model run M3: the lost symbol of channel 8 in the packets case
==============================================================

Run M3 traces channel 8 of the packets case through the bit-exact model
(``model/btrx.py`` with ``model/lane.py``) at commit 17599de, slot by slot,
with the lane's centre t, alignment a and mode. A scratch copy of the model
and of the RTL tried the lane change proposed below. The sign-off bench ran
on the new run list, in which align is chained onto ``test=apb,seed=2``.

Cause
-----

Every packet of the packets case has an ideal symbol clock, so its symbol
centre stands still against the channel samples. Channel 8 carries a 2-DH1
with 12 payload bytes (64 payload symbols) and the 4.75 us guard, starting
10 converter samples (a quarter of a channel sample) after the sample grid.
Its neighbours on channels 6, 7, 9 and 10 start within 31 converter samples
of it.

On the last two symbols of the sync word the boundary timing error exceeds
the centre error by more than the vote ratio (83 against 5, then 137 against
31, in 1/8 LSB), so the vote is set and then a whole-sample acquisition step
is taken. The second of these slots is also the one in which the window
matches the sync word. The sync word had decoded without error at the old
timing, which lay 0.13 sample before the symbol centre, so the step moves
the centre to 0.88 sample late. Taken at a = 0, the step also costs an
alignment: the header starts at a = 1 with t = 32.

The GFSK loop then pulls the centre back earlier, raising the alignment to 2
at header symbol 18. The switch to EDR moves it 0.49 sample further
(S = 21, so t -= 126), which is the shift that the 4.75 us guard needs, and
the EDR loop goes on towards the payload's symbol centre. That centre lies
near t = -44 at a = 2 (0.42 sample before the GFSK centre, as on the other
ten 2-DH1 packets of the case), beyond the limit of -32. The step of payload
symbol 16 takes t from -22 to -36, and symbol 17 is lost.

Neither the jump at the switch nor a loop step is at fault, and both move
the centre the right way. A packet starts with 2.625 samples of room (2.5
from the middle of the pair at a = 0, and the hysteresis), which cover one
acquisition step, the guard's shift and a 40 ppm drift (design review A3),
but not a wrong step and its correction. Here the search used 0.38 sample,
the step 1.00, the header and guard loops 0.58 while they undid it, the
switch 0.49 and the EDR loop 0.20, 2.64 in all.

.. list-table::
   :header-rows: 1

   * - slot
     - a
     - t (1/256 sample)
     - centre against the GFSK symbol centre (sample)
     - room to t = -32 at a = 2 (sample)
   * - sync word complete, before the step
     - 0
     - 32
     - -0.13
     - 2.25
   * - header symbol 0, after the step
     - 1
     - 32
     - +0.88
     - 1.25
   * - header symbol 57
     - 2
     - 156
     - +0.36
     - 0.73
   * - guard, last sync change scored
     - 2
     - 140
     - +0.30
     - 0.67
   * - after the switch to EDR
     - 2
     - 14
     - -0.20
     - 0.18
   * - payload symbol 16
     - 2
     - -22, then -36
     - -0.39
     - -0.02

The centre is counted from the sample grid plus the packet's start offset
of 0.25 sample. The 72 packets that the lanes capture end their headers at a
median of -0.04 sample from that reference.

The step is set off by the neighbours. With only channel 8 on air, or with
channels 7 to 9, 6 to 9, 7 to 10, 6 and 8, 8 and 10, or 6, 8 and 10, the
lane takes no step in that slot and the packet is exact. With channels 6 to
10 it loses the same symbol.

In the other cases the step and the sync word fall in the same slot only
in burst (channels 28, 34, 37, 56, 57, 67 and 75), whose test does not judge
the captures.

Proposed change
---------------

The lane should take the acquisition step back in the slot where the sync
word matches, since the match shows that the old timing was good enough.
In ``model/lane.py``, in the search branch of the mode change::

    elif is_sync(full):
        found = 1
        if lock and not v["lock"]:
            time_next -= 256

In ``rtl/lane_update.sv``, stage 7, where ``s6_sync_word`` starts the
header (``s5_state[8]`` is the lock bit that the slot read)::

    if (s5_lock && !s5_state[8])
      time_moved = s6_time - 11'sd256;

Neither change is in this commit. With both in scratch copies:

- the model gives the packets case 71 of 79 exact and no flagged capture,
  and every other case as before, except burst at 938 of 1,106 against
  936;
- ``python3 model/gen_cases.py --check`` passes on all 13 cases, so no case
  file changes;
- the bench gives the packets run two failing checks, 7 of 79 packets
  missing and 1 not exact (channel 38) and 72 header end records for 79
  packets, with no gap flag, and the other eleven runs pass.

Figures
-------

``python3 model/btrx.py tests/cases/packets``::

    435 records, 70 of 79 packets exact, 1 broken with a gap flag
    alignment: 124 lowered, 124 raised, 41 slots without a symbol, 1 symbols lost, 40 acquisition steps

Bench (``signoff run signoff/btrx.toml --only bench -j 4``)::

    OPEN  bench        15 of 16 items passed, 244 s
            fail run/test=packets: BENCH FAIL 3 checks failed, first at packets:
            7 of 79 packets missing and 2 not exact, 70 of 79 channels exact
            note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow

The packets run fails on these checks, as the model predicts:

- ``7 of 79 packets missing and 2 not exact``: no sync record on channels
  17, 34, 41, 46, 62, 63 and 77 and header bit 1 wrong on channel 38
  (design review W2), and channel 8 wrong from bit 109 of 250, the first
  bit of payload symbol 17;
- ``0 loss records and 1 gap flags``: channel 8's second EDR data record;
- ``72 header end records for 79 packets``: the seven missed packets.

``test=apb,seed=2,then=align`` passes with ``align: 32 packets exact on 79
channels``, and ``+test=align`` alone passes in 2.8 s of wall time. The
twelve runs simulate the same time as before, 33.0 s of wall time in run
B8. Here they took 44 to 60 s in the three bench runs of this record, with
the machine at a load average of 15 to 18 on 15 cores.

Gate simulation runs every bench run on the synthesized and the final
netlist, so align now runs there inside ``test=apb,seed=2,then=align``
(items ``synth/test=apb,seed=2,then=align`` and
``final/test=apb,seed=2,then=align``), and the pending row for gatesim
covers ``*/test=packets`` only. No netlist was built for this record. Without
one, ``signoff run signoff/btrx.toml --only gatesim`` now ends in ``ERROR
gatesim`` on ``synth/build`` and ``final/build``.

With a wrong bit planted in the first payload word of ``align``'s
``expect.hex`` in a scratch copy, the bench fails (``FAIL bench 14 of 16
items passed``) on ``run/test=apb,seed=2,then=align`` with ``align: 0 of
32 packets missing and 1 not exact``, which no pending row covers.

The run list that landed chains align onto ``test=resets,seed=1`` instead,
because ``test=apb,seed=2`` carries the offset case; its bench results are
in model run M4.
