Model run M6: where the last wrong EDR codes come from
=====================================================

Run M6 traces the EDR packets that model run M5's clean draws 41 to 120
still capture with a code wrong (4, 1 and 2 of 6,320 at TAPS 4, 5 and 6;
lane of b603b8f). For each of them ``model/edr_window.py`` runs the lane
again with the centre after the switch to EDR shifted in steps of 16/256
sample and the EDR timing loop held, and gives the window of centres at
which every payload code would be exact. Centres are in 1/256 sample
against the channel's sample grid. No design file changes in this run.

Findings
--------

.. list-table::
   :header-rows: 1

   * - TAPS
     - draw, channel, packet
     - centre after the switch
     - where the loop settles
     - window with the loop held
     - wrong codes
   * - 4
     - 62, 54, 2-DH1
     - -150
     - -376 (not settled)
     - -150 to -22
     - 23, from symbol 1
   * - 4
     - 66, 11, 3-DH1
     - 138
     - 133
     - 74 to 122
     - 1, symbol 19
   * - 4
     - 86, 17, 3-DH1
     - -82
     - -84
     - -146 to -114
     - 1, symbol 12
   * - 4
     - 108, 4, 3-DH1
     - -106
     - -101
     - -90 to -26
     - 1, symbol 20
   * - 5
     - 110, 73, 2-DH1
     - -14
     - -37
     - -110 to -30, 34
     - 1, symbol 1
   * - 6
     - 54, 69, 2-DH1
     - -16
     - -29
     - -96 to -48, 16 to 32
     - 1, symbol 3
   * - 6
     - 110, 73, 2-DH1
     - 246
     - 220
     - 150 to 214
     - 1, symbol 1

Two causes remain, both in the symbol timing:

- The switch's move. In four packets the centre after the switch lies
  outside the window, by 16 to 32, or on its edge. The first payload
  symbols are then decided wrong before the loop has moved. In draw 62 the
  first wrong decision turned the timing error's sign, and the loop ran
  away from the window and did not come back within the packet. The move
  still has an error of about 23/256 sample rms (model run M5), while a
  window can be as narrow as 64.
- The settled loop at mid fraction. In three TAPS 4 packets the loop
  settles 11 to 30 outside a window of 32 to 64, with the centre at
  fraction 8 to 10 of the slot. Over all 133 long 3-DH1 packets of draws 1
  to 6 at TAPS 4 the settled centre stands off the window's middle by an
  amount that depends on the fraction: +11 to +31 at fractions 3 to 6 and
  -15 to -24 at fractions 9 to 12, so the loop is drawn towards the middle
  of the slot, where the linear interpolation between the two samples is
  worst.

The 2 Mb/s packets count as wrong at 22.5 degrees from the sent phase, as
3 Mb/s packets do, since the lane decides eight levels for both rates (the
rate is in the whitened header).

Trial left out
--------------

A step added to the EDR timing loop by the fraction, of 1 to 3/256 per
symbol against the offsets above, made the draws worse: 10, 5 and 5
packets not exact at TAPS 4, 5 and 6 against 4, 1 and 2. With the
opposite sign, 5 at TAPS 4. The lane is left as it is. A third sample per
symbol, which the interpolation would need, does not fit the 96-bit state
or the lane's two reads per slot, and a better move at the switch has not
been found (model run M5). Every code exact is not reached after the
attempts of model runs M4, M5 and M6, and stays open with the figures of
M5 (plan, Open points).

The commands, from ``model/``::

    python3 edr_window.py --taps T --seeds 41 120 --jobs 6
    python3 edr_window.py --taps 4 --seeds 1 6 --jobs 6 --settled

The trial ran on a scratch copy of the model with the table in
``lane.symbol``'s EDR step, through ``draws.py --seeds 41 120``.
