Maceio-BTRX interface
=====================

``btrx`` has two clock domains that never wait on each other. The converter
input, the AGC output and the capture stream run on ``clk``. The APB slave and
the register file run on ``pclk``. Configuration reaches clk, and status
reaches pclk, only through the two snapshot transfers described in the
Maceio-BTRX implementation plan, Section Crossings. These notes give what a
testbench sees at the ports and in the registers. Internal structure is in the
plan.

Ports
-----

Every input is sampled at a rising edge of its clock. Every output comes
straight from a register and changes only just after a rising edge of its
clock, apart from the asynchronous clear of a reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - value in reset
     - function
   * - ``clk``
     - in
     - 1
     -
     -
     - sample clock, 12.5 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - clk-domain reset, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 8 each
     - clk
     -
     - converter sample, two's complement
   * - ``adc_agc``
     - out
     - 6
     - clk
     - 0 (``rst_n``)
     - AGC code of the last complete window
   * - ``cap_data``
     - out
     - 64
     - clk
     - not defined
     - record beat
   * - ``cap_valid``
     - out
     - 1
     - clk
     - 0 (``rst_n``)
     - ``cap_data`` holds a beat
   * - ``cap_ready``
     - in
     - 1
     - clk
     -
     - the receiver takes the beat
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 20 ns
   * - ``presetn``
     - in
     - 1
     - async
     -
     - pclk-domain reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     -
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     -
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     -
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 0 (``presetn``)
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 0 (``presetn``)
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 0 (``presetn``)
     - unmapped address
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift enable, 0 in func mode
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - scan mode, 0 in func mode
   * - ``scan_in``
     - in
     - 9
     - shift
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - shift
     - 0
     - scan chain outputs, 0 in the RTL

``scan_en`` and ``scan_mode`` must be 0 in func mode. With ``scan_mode`` at 1
both reset pins act directly on their domains, without synchronizers, and
every clock gate is open while ``scan_en`` is 1.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Each reset is asserted asynchronously
and released through two flops of its own clock. We count the edges after a
release from edge 1, the first rising edge of that clock at which the reset
pin is high. The domain leaves reset just after edge 2 and acts from edge 3.

Each reset must stay low for a minimum time:

.. list-table::
   :header-rows: 1

   * - reset
     - clk cycles
     - pclk cycles
     - at the func periods
   * - ``rst_n``
     - 8
     - 4
     - 100 ns
   * - ``presetn``
     - 8
     - 4
     - 100 ns

The lengths, and how they clear the transfers, are derived in the plan,
Section Resets alone. Both resets may be asserted together or in any overlap,
each for at least its minimum length. Every bound given in cycles of both
clocks holds at any ratio of the two periods; the times in ns are at the
func periods.

Converter interface
-------------------

``adc_i`` and ``adc_q`` go to flops with no logic in front. Sample 0 is the
pair present at edge 3 after the release of ``rst_n``, and sample i the one
at edge 3 + i. Samples at earlier edges, and every sample while ``rst_n`` is
low, are dropped.

The power detector sums ``P = I^2 + Q^2`` over windows of 2^W samples, where
W is the configured AGC window (4 to 15). Window k holds samples k 2^W to
(k + 1) 2^W - 1. At the end of each window the code is formed from
``mean = P >> W``: with e the position of the leading one of ``mean`` (0 when
``mean`` is 0) and m the two bits below it (bits that would lie below bit 0
read as 0), the code is ``4 e + m``, clamped to 63. A window of samples at
(-128, -128) gives mean 32768 and code 60.

``adc_agc`` takes the code of a window at the seventh rising edge of clk after
the edge that took the window's last sample, and holds it until the next
window ends. It reads 0 from ``rst_n`` going low until the first window ends.

When W changes, the window boundaries move to multiples of the new 2^W. The
first window that ends under the new W sums every sample since the previous
window end, so its code is taken with the new shift and can be clamped. All
later windows are exact. A testbench should ignore the first code after a
change of AGC_CFG reaches clk.

Capture stream
--------------

A beat moves at a rising edge of clk at which ``cap_valid`` and
``cap_ready`` are both 1. Once ``cap_valid`` is 1 it stays 1, with
``cap_data`` unchanged, until the beat moves. ``cap_ready`` may change in any
cycle and reaches no output in the same cycle. Each beat is one record in the
format of the plan, Section Records (tables "bits / field" and "type /
record / data / valid bits"). Records leave in the order in which they were
written into the capture buffer.

``cap_valid`` is 0 while ``rst_n`` is low, and a ``rst_n`` pulse discards
every record still in the capture buffer or the skid buffer. A stalled stream
never stops the input. Records that find the buffer full are handled as the
plan, Section Capture, states.

Gap flag. Bit 53 of a lane or raw record is 1 when its channel lost
something since its previous record:

- a lane record or raw pair of the channel was dropped at a full buffer;
- a lane lost a symbol of an open capture because the symbol centre moved
  earlier than the corner turn's alignment allows (plan, Section Centre and
  interpolation), for example with a transmitter whose symbol clock runs
  much faster than the 20 ppm that Bluetooth allows.

Only the first record of the channel after the event carries the flag. A
record accepted in the same record slot as a lost symbol holds only bits
from before the loss and carries no flag, so the flagged record is the first
one whose bits may be shifted. In EDR the first code after a lost symbol
spans two phase changes and is not defined. A symbol lost while the channel searches
flags nothing. Time and loss records always carry 0.

Raw mode. While CTRL.raw_en is 1, every 1 us pair of the raw channel leaves
as two raw records (type 5), the even-frame sample first. The samples are
the channelizer's output for that channel bit for bit, in fixed pairs whose
timing does not follow the lanes' symbol alignment. Both records of a pair
name the same channel. A change of raw_ch or raw_en takes effect from the
first pair whose raw read is chosen after the new value has reached clk, 78
cycles after the pair's last FFT bin (plan, Section Corner turn), and a pair
already chosen keeps the old values. Raw records take their place in the
stream as the plan, Section Capture, gives, behind retried lane requests and
ahead of time, loss and first lane records.

APB
---

The slave follows AMBA APB with zero wait states. An access is a setup cycle
(``apb_psel`` 1, ``apb_penable`` 0) followed by an access cycle
(``apb_penable`` 1). The transfer completes at the rising edge that ends an
access cycle in which ``apb_pready`` is 1. The slave assumes a correct
sequence. It does not check that ``apb_paddr``, ``apb_pwrite`` and
``apb_pwdata`` stay stable.

- ``apb_pready`` is 1 at all times out of reset, so every access completes in
  two cycles. Back-to-back transfers (setup right after access) are allowed.
- A write takes effect in the register at the completing edge.
- ``apb_prdata`` and ``apb_pslverr`` are registered at the edge that ends the
  setup cycle, and again at every edge of a wait cycle, so they hold the
  values of the registers just before that edge. They then hold until the
  next setup cycle. For a write ``apb_prdata`` is 0.
- ``apb_pslverr`` is 1 for an address that is not in the register map,
  including one with ``apb_paddr[1:0]`` not 0. Such a read returns 0 and
  such a write changes nothing.
- A write to a read-only register changes nothing and gives no error.

Reset. While ``presetn`` is low ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` are 0 and no transfer completes. After the release
``apb_pready`` is 1 from edge 3, so an access pending at the release (its
setup cycle before or during the reset) completes at edge 4 with the reset
values. An access whose setup cycle ends at edge 3 completes at edge 4 with no
wait state. ``rst_n`` has no effect on the APB port. Every access while it is
low, and in the cycles after its release, completes with zero wait states.

Register map
------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
   * - 0x000
     - CTRL
     - RW, bit 16 W1
     - 0x0000_0000
   * - 0x010
     - CH_EN0
     - RW
     - 0xFFFF_FFFF
   * - 0x014
     - CH_EN1
     - RW
     - 0xFFFF_FFFF
   * - 0x018
     - CH_EN2
     - RW
     - 0x0000_7FFF
   * - 0x020
     - AGC_CFG
     - RW
     - 0x0000_000A
   * - 0x024
     - CARRIER
     - RW
     - 0x0002_0100
   * - 0x028
     - MAXLEN
     - RW
     - 0x0000_0FFF
   * - 0x02C
     - EDR
     - RW
     - 0x0000_0009
   * - 0x030
     - TIME_LO
     - RW
     - 0x0000_0000
   * - 0x034
     - TIME_HI
     - RW
     - 0x0000_0000
   * - 0x100
     - STATUS
     - RO
     - 0x0000_0004
   * - 0x104
     - AGC_CODE
     - RO
     - 0
   * - 0x108
     - DROP_COUNT
     - RO
     - 0
   * - 0x10C
     - REC_COUNT
     - RO
     - 0
   * - 0x110
     - SYNC_COUNT
     - RO
     - 0
   * - 0x114
     - TIME_NOW_LO
     - RO
     - 0
   * - 0x118
     - TIME_NOW_HI
     - RO
     - 0
   * - 0x1FC
     - ID
     - RO
     - 0x4254_5210 + TAPS

Bits not listed below read 0 and ignore writes. The reset column gives the
value read after ``presetn``. STATUS reads 0x0000_0004 (pending) just after
the release, then 0x0000_0002 (busy) while the first transfer runs.

.. list-table:: Configuration registers
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - CTRL
     - 0
     - enable
     - capture enable (``cfg_enable``)
   * - CTRL
     - 1
     - edr_en
     - EDR detection enable (``cfg_edr_en``)
   * - CTRL
     - 2
     - raw_en
     - raw mode, two raw records per 1 us pair of the raw channel
       (``cfg_raw_en``)
   * - CTRL
     - 14:8
     - raw_ch
     - raw channel, 0 to 78; 79 gives the unused bin 40 and 80 to 127 give
       no records (``cfg_raw_ch``)
   * - CTRL
     - 16
     - time_load
     - write 1 to load TIME_HI:TIME_LO into the time base, reads 0
   * - CH_EN0, 1, 2
     - 31:0, 31:0, 14:0
     - ch_en
     - channel enables 0 to 31, 32 to 63, 64 to 78 (``cfg_ch_en``)
   * - AGC_CFG
     - 3:0
     - window
     - W, window of 2^W samples; a write of 0 to 3 stores 4
   * - CARRIER
     - 15:0
     - carrier_thr
     - carrier threshold (``cfg_carrier_thr``)
   * - CARRIER
     - 17:16
     - loss_len
     - carrier loss length (``cfg_loss_len``)
   * - MAXLEN
     - 11:0
     - max_sym
     - maximum capture length in symbols (``cfg_max_sym``)
   * - EDR
     - 3:0
     - edr_thr
     - EDR sync threshold (``cfg_edr_thr``)
   * - TIME_LO, TIME_HI
     - 31:0, 15:0
     - time_preset
     - time base preset bits 31:0 and 47:16 (``cfg_time_preset``)

The meaning of each field in the receiver is given in the plan, Section Lane
algorithm, and its reset value in the table above. A configuration register
reads back the value stored, whether or not it has reached clk yet.

.. list-table:: Status registers
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - STATUS
     - 0
     - valid: a status sample taken after the release of ``presetn`` has
       arrived
   * - STATUS
     - 1
     - busy: a configuration transfer is in progress
   * - STATUS
     - 2
     - pending: a change waits for the next transfer
   * - AGC_CODE
     - 5:0
     - ``agc_code`` of the sample
   * - DROP_COUNT
     - 31:0
     - records dropped since ``rst_n``
   * - REC_COUNT
     - 31:0
     - records written into the capture buffer since ``rst_n``
   * - SYNC_COUNT
     - 31:0
     - sync words found by both lanes since ``rst_n``
   * - TIME_NOW_LO
     - 31:0
     - time base bits 31:0 of the sample
   * - TIME_NOW_HI
     - 15:0
     - time base bits 47:32 of the sample that the last TIME_NOW_LO read returned
   * - ID
     - 31:0
     - 0x425452 ("BTR"), version 1 in bits 7:4, TAPS in bits 3:0

The counters wrap at 2^32. Reading TIME_NOW_LO and then TIME_NOW_HI gives one
consistent 48-bit time. TIME_NOW_HI reads 0 after ``presetn`` until
TIME_NOW_LO has been read.

Configuration transfer
----------------------

Every write to a configuration register (0x000 to 0x034) sets pending, even
when the value does not change. When no transfer is in progress, the next
rising edge of pclk takes a snapshot of all configuration registers, clears
pending and sets busy. The clk domain copies the snapshot whole, and busy
clears once the acknowledge has returned. A write during a transfer goes into
the register at once and sets pending again, so another transfer follows.

- The clk copy only ever holds a set of values that the register file held at
  one time, and these sets arrive in order. Intermediate sets can be skipped
  when writes come faster than transfers.
- A transfer keeps busy set for at most 6 clk and 5 pclk cycles (175 ns)
  after its snapshot: the request and then its removal each cross to clk,
  and the acknowledge and then its removal each cross back.
- A write lands in clk within 9 clk and 7 pclk cycles (253 ns) of the edge
  that completes it. STATUS with busy 0 and pending 0 means that the clk copy
  equals the register file, with the exception given under Resets below.
- A time_load write requests one load of the time base with the preset that
  the next snapshot carries. Requests written between two snapshots merge into
  one load. The time base shows the preset two clk cycles after the copy that
  carries the request lands, so within 11 clk and 7 pclk cycles of the write,
  and counts on from it. TIME_HI and TIME_LO must be written before
  time_load.
- AGC_CFG reaches the power detector with the rest of the configuration. The
  first code after the change is partial, as described under Converter
  interface.

Status samples
--------------

The clk domain takes a sample of AGC_CODE, DROP_COUNT, REC_COUNT,
SYNC_COUNT and the 48-bit time base in one clock edge and sends it to pclk,
and starts the next sample as soon as the previous one has been
acknowledged. Samples arrive at most 6 clk and 6 pclk cycles (195 ns)
apart, and a status read returns a sample taken at most 6 clk and 9 pclk
cycles (255 ns) before the edge at which ``apb_prdata`` is registered. Each
status word is read from one sample, and one read never mixes two samples.
A sample's AGC_CODE is the code that ``adc_agc`` shows from the sample's edge
on.

After ``presetn`` STATUS.valid is 0 and every status word reads 0 until the
first sample arrives. pclk acknowledges the first request after the release
without copying its sample, because clk can have taken that sample before or
during the reset. The first sample is the next one, which clk takes after
that acknowledge. With clk running the dropped request already stands at the
release and is acknowledged at edge 5, and the first sample arrives at edge
11 at the earliest and within 11 pclk and 6 clk cycles (295 ns) of the
release (edge 13 at the func periods). A read registered at edge 11 or
before (completing at edge 12 or before) therefore returns valid 0. While
``rst_n`` alone is low no samples are taken, and the status words hold the
last sample with valid still 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - channel state, ``u_state_0..2``
     - state read of a slot and the write-back of an earlier symbol
     - never on one address in one cycle, since the write-back comes
       ``LANE_WB`` cycles after its read and each channel is read once per
       80 cycles (plan, Section Channel state and lanes); ``chstate`` asserts it
   * - capture buffer, ``u_capbuf``
     - record write (RW port) and beat read (R port)
     - never on one address in one cycle: a record is read only after both
       its words are written, and its place is written again only after both
       words are read
   * - capture buffer full
     - a granted lane request or raw record, a time or loss record
     - the lane or raw record is dropped and counted in DROP_COUNT, and its
       channel's next record carries the gap flag; time and loss records wait
       (plan, Section Capture)
   * - lost flag of a channel
     - a drop or a lost symbol of the channel, and a record of the channel
       accepted in the same cycle
     - the record carries the flag as it stood before that cycle, and the
       set wins over the record's clear, so the channel's next record
       carries the flag
   * - record slot
     - retried lane requests, raw records, time and loss records, first lane
       requests
     - one record per slot in the priority order of the plan, Section
       Capture; a refused lane request retries at the channel's next symbol
   * - configuration snapshot
     - an APB write and a transfer in progress
     - the write sets pending and lands with the next transfer; the transfer
       in progress carries the values from before the write
   * - time load
     - several time_load writes before one snapshot
     - one load, with the preset of that snapshot
   * - status sample
     - a status read and a new sample arriving
     - the read returns the old or the new sample whole; order free
   * - APB, ``presetn`` low
     - any access
     - not taken; ``apb_pready`` 0 until edge 3 after the release
   * - APB, first cycles after ``presetn``
     - an access with its setup cycle at or before edge 3
     - completes at edge 4 with the reset values and STATUS.valid 0
   * - APB, ``rst_n`` low or just released
     - any access
     - completes with zero wait states; configuration writes land once clk
       has left reset, and status holds its last sample

Resets
------

``rst_n`` alone:

- While it is low ``cap_valid`` and ``adc_agc`` are 0 and converter samples
  are dropped. The APB port works as usual, and writes collect in the
  register file.
- From the release, samples count from 0 again (edge 3), the time base reads
  0 up to edge 81 and 1 from edge 82 and steps every 80 cycles after that,
  and the counters behind DROP_COUNT, REC_COUNT and SYNC_COUNT restart
  from 0. The channelizer output is valid from the sample given in the plan,
  Section Resets alone.
- The clk domain runs with the register reset values until its own request
  for the configuration has been answered. It sends that request with its
  first status sample, so the programmed configuration is back within 7 clk
  and 5 pclk cycles (190 ns) of the release, plus one transfer if a
  transfer was in progress, without an APB write. Until that first sample
  has reached pclk (4 clk and 4 pclk cycles, 130 ns), STATUS can show busy 0
  and pending 0 while clk still holds the reset values.
- A time_load whose transfer is the first to land after the release is not
  carried out, because the time base has just been reset. It must be written
  again after the release.

``presetn`` alone:

- While it is low the APB port takes no transfer. The registers return to
  their reset values at once.
- The clk domain keeps the configuration it last received, and keeps
  capturing with it, until the transfer of the reset values lands, which
  the release starts (within 4 pclk and 3 clk cycles, 118 ns).
- STATUS.valid is 0 and the status words read 0 until the first sample
  taken after the release arrives (Section Status samples).
- The time base is not loaded by that transfer, so TIME_NOW and the
  timestamps run on.

Both resets, together or overlapping, give the union of the two. After both
releases, clk holds the register reset values either way, and the first
sample and the first transfer follow as above.
