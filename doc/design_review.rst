Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second set of cases came from a later
reading of the plan and the requirements. Each finding below names the case
that fails, its severity, the fix taken into the specification, and the test
or run that covers it. The last column says what that test shows on the
design as it stands, with the run or commit behind it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A POLL packet: after 58 header symbols one 32-bit record has left and
       26 header bits are still held when the union changes to the guard
       layout. A DH1 packet's first payload bits arrive in the guard, before
       the BR-or-EDR decision.
     - serious
     - A header-end record carries the held bits. The accumulator stays live
       through the guard, and running match scores replace a phase history.
       Each mode's worst-case layout is in the plan (Lane algorithm).
     - bench run ``test=packets`` (POLL, DH1, 2-DH1, 3-DH1, header ends of 79
       channels in one burst, EDR sync at both guard limits); the workload's
       ``FIGURE channels``
   * - R2
     - With bank = (word div 40) mod 4 at TAPS 5, taps 0 and 4 share a bank
       that the newest word also writes, three accesses on two ports.
     - moderate
     - At most two accesses per bank per cycle, the write included. The plan
       fixes bank = (word div 20 + 3 (word div 40)) mod 4 over a 320-word ring
       with the FFT's prime-factor input order.
     - ``model/bankmap.py`` at TAPS 4, 5 and 6; assertions in ``pfb`` in every
       bench run
   * - R3
     - Raw capture needs two records per 80 cycles, and a fixed-priority raw
       source starves the same lane cycles every period.
     - moderate
     - Raw samples go through a buffer in ``capture``. Priority is a retried
       request, then raw, then a first request.
     - bench run ``test=raw,then=burst``; passes (run L1). The corner turn
       now reads the raw pair in the idle slot 79, so every raw channel
       meets the record slots at one offset and the case's 41 raw channels
       no longer sweep the offsets. The burst still fills 79 slots in a row
       with lane records beside the raw pairs.
   * - R4
     - Records at 1,000 us and 70,000 us carry timestamps 1,000 and 4,464.
     - moderate
     - A time record with the upper time bits at each wrap.
     - bench run ``test=timewrap``
   * - R5
     - Back-to-back APB writes tear a configuration sample, ``presetn`` alone
       clears held words mid-sample, ``rst_n`` alone leaves clk at defaults,
       and ``rst_n`` during a status sample tears the counter.
     - serious
     - Snapshot registers that load only between transfers, a pending flag,
       a full transfer at either reset's release, status invalid after
       ``presetn`` until the first sample taken after the release.
     - bench runs ``test=apb`` (alternating enable bursts) and
       ``test=resets``, one reset kind per seed (rst_n alone, presetn alone,
       both): each in mid-traffic with a full pass after it, and 55 resets of
       exactly the minimum length, one in every clk and every pclk cycle of a
       configuration transfer and of a status transfer, with CTRL and the
       enables alternating around each; all three runs pass on the lanes
       with an interpolated centre (run B6), and ``test=resets +seed=3``
       also runs ``realign``, a rst_n pulse inside a packet
   * - R6
     - A DMA stall at full EDR load fills the buffer in about 35 us, and
       packets lose their middles without a mark.
     - moderate
     - A loss record with count and time once there is room, and a gap flag
       on each affected channel's next record.
     - bench run ``test=stall``, whose time base wraps while the buffer is
       full; passes (100 us stall at full load)
   * - R7
     - A 2,230 x 1,485 um core leaves the logic 947 x 610 um between the
       macro rows, 82% dense before padding.
     - serious
     - Utilization is taken over the core less the macros and their keep-out
       channels; the core is sized from the first netlist's padded area.
     - floorplan and global placement in CI with the floorplan check
   * - R8
     - The SRAM supply stripes are enclosed by a met4 obstruction ring in the
       LEF, so block met4 straps cannot reach them.
     - serious
     - A run-time copy of each SRAM LEF with the obstruction opened where
       the straps land.
     - ``check_power_grid`` on both nets at the floorplan, ``signoff run
       --early``, later the full run's grid, routing, drc and ir checks
   * - R9
     - At any x offset at least 12 SRAM met4 pins lie on reserved tracks.
     - serious
     - The reservation applies outside the macro outlines, pin-access stubs
       are reported apart, and each macro sits at the offset with the
       fewest.
     - the reserved-track check on the floorplan and on the routed block
   * - R10
     - Two sites of padding add 33 to 40% to small five-pin gates, not the
       flat 10% first assumed.
     - moderate
     - The padded area per cell type from the first netlist sizes the core.
     - first synthesis report with padded area against the placed density
   * - R11
     - The FFT must hold at least 78 complex words, 2,496 flops at 16 bits,
       against a plan cap of 2,500.
     - moderate
     - About 3,000 flops are budgeted for ``fft80``.
     - flop count per unit at the first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With 40 ppm of clock error a 2.7 ms EDR packet moves its sampling
       instant across a sample-pair boundary, so one pair holds no symbol
       (or two), and every later bit is misplaced.
     - serious
     - The lane keeps a fractional centre in every mode, EDR payload
       included, and the corner turn's alignment per channel follows it
       across pair boundaries (plan, Lane algorithm, and review A1 to A3
       below).
     - bench run ``test=timewrap,then=drift``; passes (run L1), all ten
       2.7 ms packets exact
   * - S2
     - The converter budgets count from the mean clock arrival, so an
       ``adc_agc`` path leaves the block an insertion delay later than the
       converter expects, and inputs are sampled an insertion delay late.
     - moderate
     - The limits time the ``adc_*`` ports against the ``clk`` pin. The
       converter registers stand beside their pins on a short early branch
       of the tree and are listed as clocked apart. The project's own
       converter check is retired, since sign-off times the ports from the
       pin itself.
     - sign-off's timing check in func mode; on R5's placement with the
       new tree (run C5) the converter ports meet their budgets from the
       pin at ss, tt and ff with the branch at 0.48 ns at ss. The AGC
       outputs' shift-mode hold is open (runs/ record cts-c1). Not yet on
       a routed block.
   * - S3
     - ``presetn`` falls just before clk copies a configuration snapshot, and
       the snapshot flops clear at different times.
     - serious
     - Snapshots in both directions have no reset, and each reset's minimum
       length covers the receiver's last copy.
     - bench runs ``test=resets`` (``presetn`` at six offsets from the copy
       edge, ``rst_n`` at 16 points per seed during a status read); passes
   * - S4
     - A 200 ms DMA stall drops three time records, and later timestamps are
       ambiguous.
     - moderate
     - A time record stays pending while the buffer is full and goes ahead
       of the loss record.
     - bench run ``test=stall``, whose time base wraps while the buffer is
       full; passes
   * - S5
     - A 79-channel record burst with raw mode leaves three raw records
       waiting for a two-entry buffer.
     - moderate
     - A four-entry raw buffer.
     - bench run ``test=raw,then=burst``; passes (run L1), with the raw pair
       now always in the idle slot (see R3).

Findings from the work
----------------------

These came from the reference model and the lane design, not from a
review of the plan. W1 and W2 led to the changes reviewed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - An 8DPSK symbol centre can lie a quarter symbol from both channel
       samples, since the filter bank gives two samples per symbol. The
       phase taken at the nearer sample is then 30 to 45 degrees off,
       against the 22.5 degrees that 8DPSK allows.
     - serious
     - Each symbol is taken at its estimated centre by linear interpolation
       of the two complex samples around it, with a prototype designed
       together with the interpolator (A2).
     - workload ``FIGURE channels`` 79 of 79 (run L1); model run M1 gives
       the worst 8DPSK payload error per case
   * - W2
     - All 79 channels on air at equal power, as the record-burst case
       needs: a neighbour leaks in at about the in-channel level, and the
       lane misses sync words.
     - moderate
     - The stream vote is gone (A4), and a 0.55 MHz prototype raises the
       wanted-to-neighbour ratio. Three attempts on the acquisition (vote
       and lock, detector gain and gating, prototype cutoff) took the
       packets case from 45 to 70 of 79 in the model. Every missed sync
       word is free of errors at the best fixed timing, so the acquisition
       under two neighbours about 16 dB down is what limits it.
     - bench run ``test=packets``: 7 sync words missed and a wrong header
       bit on channel 38, the same packets as the model (run L1); listed as
       open. Channel 8's capture, which loses a payload symbol at the
       alignment limit after a false acquisition step, is traced in model
       run M3
   * - W3
     - A lone channel with an amplitude above about 60 LSB of the converter's
       128 saturated the FFT output, since the channelizer's gain was about
       530.
     - moderate
     - The prototype runs at a quarter of the former gain (branch DC sum
       8,192), so a lone full-range carrier stays below the FFT's limit.
     - case ``strong`` (a 3-DH1 at 18 times the weak packets' amplitude),
       bench run ``test=stall,then=strong``; passes (run L2); its channel
       peaks at 18,397 against 470 clamped parts at the former gain
       (model run M1)

Review of the changes after the first full pass
-----------------------------------------------

The symbol timing, the corner turn with an alignment per channel, the east
end of the floorplan, the macro channels, the converter ports and the size
rule were reviewed as a change to the plan before their RTL and scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The pair area taken as ``(f >> 1) mod 3`` of a 4-bit frame tag gives
       pairs 6, 7 and 8 the areas 0, 1 and 0, so pair 8 overwrites pair 6
       while slots at a = 1 or 2 still read it.
     - serious
     - A pair counter modulo 3 in ``cturn`` (plan, Corner turn).
     - ``cturn``'s assertions in every bench run (areas apart, every read
       address rebuilt from its alignment, no read on a written address);
       the corner turn's unit testbench over 39 pairs with alignments 0 to
       2 and resets (``make unit``, in CI); the align and drift runs, longer
       than the tag's wrap, with channels at every alignment; pass (L2)
   * - A2
     - Linear interpolation at two samples per symbol leaves up to 21
       degrees of 8DPSK phase error with an ideal pulse and the centre
       midway, against 22.5 allowed.
     - serious
     - A prototype with lift near the band edge (0.55 MHz sinc with a
       pre-emphasis of (-0.2, 1.4, -0.2)), designed with the interpolator.
     - model run M1: the worst 8DPSK payload error per case, with the timing
       loop running, 10.4 degrees in the workload and 22.3 in the stall
       case (on the fourth symbol after the switch to EDR, 14.8 from the
       fifth on); workload, raw and stall runs pass (L1). The stall case's
       margin is thin and is listed with W2
   * - A3
     - A packet starting at a = 1 has one sample of room for a faster
       transmitter, and a 2-DH1 that acquires at a = 2 loses a sync symbol
       in a 4.8 us guard.
     - serious
     - The alignment returns to 0 with the centre mid-pair on every search
       symbol without carrier and at the end of every capture, leaving 2.5
       samples against 1 + 0.5 + 0.23.
     - case ``align`` (40 ppm fast and slow, guards of 4.75 and 5.25 us,
       starts stepped through a pair, four channels holding a = 2 through
       their EDR payload), bench run ``test=resets,seed=1,then=align``: align
       exact (M3); case ``realign`` (a reset with channel 20 at a = 2);
       passes (L2)
   * - A4
     - A fine timing loop alone cannot move half a sample within the four
       preamble symbols, so packets starting more than 0.4 symbol off lose
       their sync word.
     - serious
     - Search keeps a whole-sample acquisition step, at most one per
       carrier burst, then tracks finely.
     - workload and packets runs with packet timing spread over a full
       symbol: workload exact (L1); packets misses 7 sync words under
       adjacent-channel leakage (W2), listed as open
   * - A5
     - Fed to a detector that expects the sync sequence, a DH1's GFSK
       guard symbols can pull the centre by half a sample.
     - moderate
     - The GFSK detector keeps running in guard, and the sync residuals are
       summed apart and move the centre once, at the switch to EDR.
     - DH1 and DM-type payloads checked bit for bit past symbol 74 in the
       workload, packets and burst runs; workload and burst pass (L1)
   * - A6
     - When the raw channel's alignment changes, raw records hold
       overlapping or skipped samples with no mark.
     - moderate
     - Raw records take the raw channel's own pair at alignment 0, read in
       the idle slot 79, independent of the alignment.
     - raw and burst runs, raw records bit for bit (L1); a raw run with a
       drifting transmitter is being added (case ``rawdrift``)
   * - A7
     - Every SRAM has its read and write buses on opposite edges, so a lane
       region beside one edge reaches the other bus only round the macro.
     - moderate
     - The macros stand in three columns and an east stack of the three
       state macros, with the lane region west of the stack reaching into
       the gaps between them (plan, Macro placement).
     - global placement P4 on P3's netlist: lane, state and capture net
       lengths and WNS (runs/ record place-p4); the routed block is not
       yet built
   * - A8
     - TAPS stayed at 5 although TAPS 4 comes nearest 38,000 cells.
     - moderate
     - Constant logic removed at its cause in the FFT and filter bank, then
       TAPS chosen by the rule with the new lanes.
     - synthesis S6 (cells per unit at TAPS 4 and 5); model run M1 and bench
       runs L2 and L3: TAPS 4 loses 12 more sync words in the packets case
       and one stall packet in the model, so TAPS stays at 5
