Maceio-BTRX implementation plan
===============================

Maceio-BTRX is the receive path of a protocol analyzer's capture chip. It takes
the whole 2.4 GHz band from a converter as 80 MSps complex samples, splits it
into the 79 Classic Bluetooth channels with a 2x-oversampled polyphase filter
bank and an 80-point FFT, and demodulates every channel at once, BR (GFSK) and
EDR (pi/4-DQPSK and 8DPSK) alike. Captured bits leave on a 64-bit valid/ready
stream as records tagged with channel, record type and timestamp. A 32-bit APB
port holds enables, parameters and status.

The block is one flat level, ``btrx``, on sky130_fd_sc_hd with ten OpenRAM
SRAM macros, closed at an 80 MHz sample clock. Synthesis keeps the hierarchy
for readable names and per-unit reports, and the layout is flat.

This document is the specification. Port and register behaviour is given in
the interface notes (Maceio-BTRX interface, all sections), the review findings
in the design review table. Every number that verification needs is stated
once, here or there.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (func)
     - source
     - holds
   * - clk
     - ``clk``
     - 12.5 ns
     - converter, west edge
     - all logic but the APB side of the register file
   * - pclk
     - ``pclk``
     - 20 ns
     - APB host, north edge
     - APB slave, register file, its half of both crossings

The two clocks are asynchronous. Each domain has an active-low reset,
``rst_n`` for clk and ``presetn`` for pclk. Each is asserted asynchronously and
released through a two-stage synchronizer in its own domain, and
``scan_mode`` bypasses both synchronizers so that shifting never resets a flop.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clk
     - pclk
   * - func
     - 0
     - 0
     - 12.5 ns
     - 20 ns
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns

Full scan is inserted after synthesis. Every flop becomes a scan flop, chains
stay within one clock domain and none ends on a synchronizer's first stage.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate``
wrapper with the test enable on ``scan_en``.

Clock trees
~~~~~~~~~~~

Each clock has one tree from its pin. The tree builder lays it out on the
placed block, and ``flow/cts.tcl`` then finishes it:

- The roots stand at the pins, so the outside driver sees a few microns of
  wire and the root itself drives the wire into the block.
- Below the clk register tree's root, the builder's own root and its first
  branch buffers are taken out. Each of them added a stage for little wire.
- The tree is built of ``buf`` cells of the builder's drive strengths, which
  are about 50 ps faster a stage than ``clkbuf`` cells at ss_100C_1v60.
- A register or SRAM clock pin that the builder left on a net of its upper
  levels gets a buffer of its own beside it.
- A leaf whose registers see more than 135 ps of clock slew at ss is split
  in two, a copy of its buffer on the same input taking the far half of the
  sinks, so that every register clock pin stays within the 150 ps that
  sign-off allows at tt at the slow corner too.
- Every clock net above the leaf buffers carries the trunk rule (met3 and
  met4 at twice the minimum width).

The SRAM clock pins are sinks of the clk tree, and each clock gate drives a
small tree of its own. The converter registers (the 16 sample registers and
the 6 ``adc_agc`` registers) are the one exception to a balanced tree. They
stand beside the port buffers of their pins at the west edge and take an
early branch, one ``buf_16`` driven from the ``clk`` pin, because the
converter times them from that pin (Port budgets). The AGC registers take
the branch through a ``mux2_8`` that ``scan_mode`` switches to the nearest
leaf of the main tree in shift mode. The sign-off configuration lists the
converter registers as registers clocked apart.

Insertion delay on the placement of run R5, with placement parasitics (run
C10):

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - main clk tree, earliest to latest register
     - 2.79 to 3.63 ns
     - 1.62 to 2.10 ns
     - 1.10 to 1.43 ns
   * - main clk tree, mean over its registers
     - 3.11 ns
     - 1.81 ns
     - 1.23 ns
   * - SRAM clock pins
     - 3.26 to 3.81 ns
     - 1.88 to 2.21 ns
     - 1.29 to 1.51 ns
   * - early branch, sample registers
     - 0.47 ns
     - 0.27 ns
     - 0.18 ns
   * - worst register clock-pin slew
     - 143 ps
     - 99 ps
     - 78 ps

Resets alone
~~~~~~~~~~~~

``rst_n`` alone clears every clk-domain register except the configuration and
status snapshots (see Crossings). While it is low the capture stream shows no
valid beat, converter samples are dropped and ``adc_agc`` reads 0. The APB
port keeps completing every access, because no APB transfer waits on clk.
The status words hold the last sample. After release the pipeline refills:
the first valid channel samples come from frames whose history was written
after the release, so the channelizer output is taken as valid only from
80 x TAPS + 120 samples after the release, and the lanes start every channel
in search with zero state. The clk copy of the configuration holds the
register reset values until the release starts a full configuration
transfer, so clk regains the programmed configuration without any APB write.
clk asks for that transfer with its first status sample.

``presetn`` alone clears the APB side. Registers return to their reset values,
and the release starts a full configuration transfer of the reset values. The
clk domain keeps running with the configuration it last received until that
transfer lands. Its status request stands through the reset with a sample
taken before or during it, and pclk drops that sample. The status words
therefore read as invalid (``STATUS.valid`` is 0, every status word 0) until
a sample that clk takes after the release arrives.

Minimum reset lengths. ``rst_n`` must stay low for at least 8 clk cycles and
at least 4 pclk cycles. ``presetn`` must stay low for at least 4 pclk cycles
and at least 8 clk cycles. At the func periods both come to 100 ns. The clear
itself is asynchronous and needs no clock edge. The cross-domain count makes
the other side finish its half of any handshake before the domain's own
synchronizers leave reset:

- A request cleared by the reset reaches the other side's acknowledge flop
  through two synchronizer stages, with one edge more when the first stage
  resolves late, so that acknowledge is low within four edges of the other
  clock. The domain's acknowledge synchronizer first samples it at edge 3
  after the release. Otherwise the first transfer after the release would
  take the old acknowledge as its own and be lost.
- The other side may already hold an acknowledge that the reset then
  cleared. It drops its request within three of its edges, before the reset
  domain can sample the request again. Otherwise the reset domain could copy
  a snapshot that the other side is about to reload.

The handshake therefore needs four cycles of the other clock, 4 pclk cycles
for ``rst_n`` and 4 clk cycles for ``presetn``. The 8 clk cycles asked of
both resets are margin, since the clear needs no edge of the reset's own
clock. A pulse of one pclk cycle on ``rst_n`` can repeat an old status sample
or lose one. Both resets may be asserted together or in any overlap.

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock
   * - converter
     - west
     - ``clk``, ``rst_n``, ``adc_i[7:0]``, ``adc_q[7:0]`` in, ``adc_agc[5:0]`` out
     - clk
   * - capture stream
     - east
     - ``cap_data[63:0]``, ``cap_valid`` out, ``cap_ready`` in
     - clk
   * - APB
     - north
     - ``pclk``, ``presetn``, ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr`` out
     - pclk
   * - test
     - south
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]`` in, ``scan_out[8:0]`` out
     - both

Every input is registered close to its pin and every output leaves a register
directly. ``cap_ready`` reaches only the enables of the three-entry skid buffer.
The scan ports stand in the RTL with ``scan_out`` tied low, and scan insertion
rewires them. The APB inputs pass through the address decode and read
multiplexer into ``apb_prdata``, which is registered at the end of the setup
cycle, so the slave has zero wait states with registered outputs.

Port budgets
~~~~~~~~~~~~

The budgets are the specification's, apart from the scan ports' func-mode
budget, which is the project's (a third of the period outside, since each
chain's last flop is a functional register). Each counts from the mean clock
arrival at the registers of its clock, except the converter ports in func
mode. The
converter drives ``clk`` and times its samples and the AGC code from the same
edge, so their budgets count from the edge at the ``clk`` pin. The share left
inside is the period less the outside delay and the 0.35 ns setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - mode
     - counts from
     - outside delay
     - left inside
   * - converter in and out
     - func
     - ``clk`` pin
     - 8.1 ns
     - 4.05 ns, the early branch included
   * - capture in and out
     - func
     - mean arrival, clk
     - 5.6 ns
     - 6.55 ns
   * - APB in and out
     - func
     - mean arrival, pclk
     - 8.0 ns
     - 11.65 ns
   * - scan in and out
     - func
     - mean arrival, own clock
     - 4.0 ns
     - 8.15 ns
   * - every port
     - shift
     - mean arrival, own clock
     - 16 ns of 40 ns
     - 23.65 ns

The converter's share is spent as follows, with E the early branch's
insertion delay (0.47 ns at ss_100C_1v60 in run C7) and L the main tree's
mean insertion delay (3.11 ns there):

- A sample may arrive 8.1 ns after the pin edge and is taken at the next
  edge at its register, E after the edge at the pin. The input path has
  4.05 ns plus E, less the register's setup time.
- At hold the earliest sample may change at the pin edge itself, so the
  input path must be longer than E plus the hold time and 0.05 ns. The
  ``adc_i`` and ``adc_q`` paths therefore carry delay cells from hold
  repair, sized at the fast corner.
- ``adc_agc`` must be at its pin 4.05 ns after the edge at the ``clk`` pin.
  The branch and the AGC registers' clock mux take 0.79 ns of it at ss,
  which leaves 3.26 ns for the register's clock-to-output time and the path
  to the pin.
- In shift mode the AGC outputs count from the mean arrival, so they must
  not change before L plus 0.05 ns. Clocked from the branch, an AGC path
  would have to take between L plus 0.05 ns and 4.05 ns at ss and at least
  the fast corner's L plus 0.05 ns at ff. Delay cells grow 2.4 to 2.8 times
  from ff to ss, the tree about 2.5 times, and with 5% derates either way
  that window stays shut unless L is well under 3 ns. The AGC registers are
  therefore clocked from the main tree in shift mode, where their outputs
  follow the mean arrival by a clock-to-output time.
- Every path between the branch and the main tree sees L less E as skew,
  about 2.6 ns at ss. The sample registers launch that much early into the
  filter bank and the power detector, and those paths get hold delay. The
  AGC registers take the code from ``u_agc`` that much late, so that
  register-to-register path loses as much setup slack.

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
     - rate
     - memories
   * - converter interface
     - ``adc_if``
     - registers samples, drives the AGC code
     - 1 sample per cycle
     -
   * - power detector
     - ``agc``
     - band power over a set window, 6-bit code
     -
     -
   * - filter bank
     - ``pfb``
     - 80 branches of TAPS taps, hop 40 samples
     - 2 branches per cycle
     - ``u_hist_0..3``
   * - FFT
     - ``fft80``
     - 80 points, 2x-oversampling correction
     - 2 bins per cycle
     -
   * - corner turn
     - ``cturn``
     - pairs a channel's two samples of one symbol
     - 2 writes and 1 symbol per cycle
     - ``u_frame_0..1``
   * - channel state
     - ``chstate``
     - 96-bit state per channel, read per slot, written back
     - 1 read and 1 write per cycle
     - ``u_state_0..2``
   * - demodulator lanes
     - ``lane`` x2
     - GFSK and EDR demodulation, sync search
     - 1 symbol per 2 cycles each
     -
   * - capture
     - ``capture``
     - arbitration, buffer, stream out
     - 1 record per 2 cycles
     - ``u_capbuf``
   * - register file
     - ``apb_regs``
     - enables, parameters, status, pclk half of the crossings
     - pclk
     -
   * - crossings
     - ``cfg_cross``
     - clk half of the configuration and status crossings
     - clk
     -
   * - time base
     - ``timebase``
     - 1 us time, 48 bits
     -
     -

Band plan
~~~~~~~~~

The converter's LO is at 2441 MHz, so channel k (2402 + k MHz, k = 0 to 78,
Bluetooth Core Specification v5.4, Vol 2 Part A, Section 2) lies at (k - 39)
MHz in the sample stream. An input sample is ``x[i] = adc_i + j adc_q`` with
both parts two's complement. Sample i = 0 is the one presented at the third
rising edge of clk at which ``rst_n`` is high: the reset synchronizer releases
after the second edge, and ``adc_if`` takes a valid sample from the third.

Filter bank
~~~~~~~~~~~

A frame m is formed every 40 samples. Its newest sample is ``N(m) = 40 m +
39``. With the prototype low-pass ``h[0 .. 80 TAPS - 1]`` the branch values are

.. math::

   v_m[p] = \mathrm{rnd}_8\Big(\sum_{t=0}^{TAPS-1} h[p + 80 t] \, x[N(m) - p - 80 t]\Big),
   \quad p = 0 \ldots 79

for I and Q alike, where ``rnd_s(a) = (a + 2^(s-1)) >>> s`` (round half up,
arithmetic shift). ``h`` is 16-bit signed and the coefficient set guarantees
``sum_t |h[p + 80 t]| < 65536`` for every p, so ``v`` fits 16 bits signed
without saturation. Frames with ``N(m) - 80 TAPS + 1 < 0`` are formed from a
history that is not yet written and are marked invalid.

The coefficients come from ``model/coefficients.py``, which also writes the
ROM module ``rtl/pfb_coef_rom.sv``. TAPS = 5 is planned, and 4 to 6 are
allowed by the parameter.

**History.** Samples are stored as 16 bits, I in bits 7:0 and Q in bits 15:8,
two to a 32-bit word: sample i goes to word ``w = (i >> 1) mod 320``, bits
15:0 for even i and 31:16 for odd i, written in the cycle it arrives through
the byte mask. The 320-word ring holds 640 samples, more than the 80 x 6 + 80
that the longest filter and the write-ahead need. The bank map is

.. math::

   \mathrm{bank}(w) = (\lfloor w/20 \rfloor + 3 \lfloor w/40 \rfloor) \;\mathrm{mod}\; 4, \quad
   \mathrm{addr}(w) = 40 \lfloor w/80 \rfloor + (w \;\mathrm{mod}\; 40)

so each bank holds 80 words of its 256.

**Branch order.** The branch pairs of frame m are computed in the 40 cycles
``c = 0 .. 39`` that start when sample ``40 m + 80`` is written; cycle c of
frame m is the cycle that writes sample ``40 m + 80 + c``. Cycle c computes
branches ``n`` and ``n + 1`` with

.. math::

   g = \lfloor c/5 \rfloor,\quad q = c \;\mathrm{mod}\; 5,\quad
   n = (5 A[g] + 16 q) \;\mathrm{mod}\; 80,\quad A = (0, 10, 4, 14, 8, 2, 12, 6)

which is the input order of the FFT's first stage (see FFT). n is even. Tap t
of both branches lies in one word, ``w_t = (20 m + 19 - n/2 - 40 t) mod 320``,
with sample ``x[N(m) - n - 80 t]`` in bits 31:16 and ``x[N(m) - n - 1 - 80 t]``
in bits 15:0. So a cycle reads TAPS words, whose banks are ``bank(w_0) - t``
modulo 4, and writes one half-word. For TAPS = 4, 5 and 6 this map and order
give no bank more than two accesses in any cycle, and the bank being written
at most one read, so every read fits the banks' R ports plus the RW ports not
being written. ``model/bankmap.py`` checks this over all 16 frame phases of
the ring, and ``pfb`` asserts it in simulation.

**Prototype.** The lanes interpolate linearly between channel samples half
a symbol apart, which with the centre midway between samples loses up to
0.45 of the gain at 0.7 MHz and would leave 8DPSK almost no margin. The
prototype is therefore designed together with the interpolator: a
Kaiser-windowed sinc with a cutoff of 0.55 MHz, convolved before the window
with the pre-emphasis (-0.2, 1.4, -0.2) at the channel sample spacing (40
taps), which lifts the band edge. The cutoff sits below half the channel
spacing to keep a neighbour at equal power about 16 dB down while headers
overlap, and the beta is low for a short transition at TAPS 4 and 5.
Content above 1.5 MHz folds into the wanted band at the 2 MSps output rate,
so the rejection from 1.5 MHz out is listed as well.

The set is scaled to a DC gain ``sum h`` of 80 x 8192, so every branch's own
DC sum ``sum_t h[p + 80 t]`` is near 8192 and a constant input x gives branch
values of about 32 x. A lone carrier of the full 8-bit range then gives
channel samples of about 20,000, below the FFT's 16-bit limit, which a gain
four times higher reached at about 60 LSB. The largest branch sum ``sum_t
|h[p + 80 t]|`` stays far below 65536, and ``model/coefficients.py`` also
checks that ``rnd_8`` of any 8-bit input stays in 16 bits. The responses in
the table are relative to DC; the worst 8DPSK phase error with the timing
loop running is in runs/ record model-m1.

.. list-table::
   :header-rows: 1

   * - TAPS
     - beta
     - max branch sum
     - ``sum h``
     - 0.25 MHz
     - 0.4 MHz
     - 0.5 MHz
     - 1 MHz
     - 1.5 MHz
     - worst from 1 MHz
     - worst from 1.5 MHz
   * - 4
     - 4.0
     - 12579
     - 655362
     - +0.76 dB
     - -0.14 dB
     - -2.28 dB
     - -42.6 dB
     - -59.1 dB
     - -42.6 dB
     - -49.4 dB
   * - 5
     - 4.0
     - 13651
     - 655356
     - +0.93 dB
     - +0.67 dB
     - -1.58 dB
     - -48.6 dB
     - -57.5 dB
     - -48.0 dB
     - -52.9 dB
   * - 6
     - 5.0
     - 13883
     - 655356
     - +0.88 dB
     - +0.85 dB
     - -1.43 dB
     - -53.0 dB
     - -66.1 dB
     - -53.0 dB
     - -58.9 dB

The outer taps are small, and the multipliers keep only their significant
bits. The coefficient set must fit these widths (two's complement, sign
included). ``model/coefficients.py`` refuses a set that does not, and
``pfb`` asserts it in simulation.

.. list-table::
   :header-rows: 1

   * - TAPS
     - bits of tap 0 .. TAPS - 1
   * - 4
     - 12, 16, 16, 12
   * - 5
     - 12, 16, 16, 16, 12
   * - 6
     - 10, 13, 16, 16, 13, 10

``pfb_coef_rom`` takes the filter-bank cycle c and returns, one cycle later
from a register, ``coef_a`` with ``h[n + 80 t]`` and ``coef_b`` with ``h[n +
1 + 80 t]``, tap t in bits 16t+15:16t.

**Ports and counts.** Every sample with ``smp_valid`` is written and starts
one filter-bank cycle, so every sample gives exactly one branch beat. A
cycle without a sample changes nothing. The counts start after reset at
frame -2 (``br_frame`` 14), cycle 0, and ``br_ok`` is 1 from frame
``2 TAPS - 1`` on, the first frame with ``N(m) - 80 TAPS + 1 >= 0``.

Bank b takes its first read on the R port. Its RW port writes the sample
when b is the written bank, and otherwise takes the second read when
TAPS > 4. So tap t reads bank ``(bank(w_0) - t) mod 4``, from the R port for
t < 4 and from the RW port for t >= 4.

**Pipeline.** A beat leaves five cycles after its sample. Cycle t below is
the cycle in which the sample is presented on ``smp_data``. The macros take
the addresses at the end of that cycle, so the read data is in the wrapper
registers in cycle t + 2.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - t
     - write the sample and issue the TAPS reads, with addresses and port
       controls from registers loaded one sample ahead
   * - t + 1
     - macros read, ROM addressed with c
   * - t + 2
     - wrapper and ROM registers to a mux4 per tap, radix-4 Booth partial
       products of the samples, the first Dadda stages
   * - t + 3
     - the last three Dadda stages, down to two rows
   * - t + 4
     - 24-bit parallel-prefix add, bits 23:8 are ``rnd_8`` of the sum
   * - t + 5
     - ``br_*`` from registers

Each of the four sums of a cycle (branches n and n + 1, I and Q) is one
Dadda tree over all its taps, so there is one final adder per sum and not
one per product. The partial products enter with inverted sign bits. The
matching correction, the ``rnd_8`` offset and the +1 of each negated top
Booth digit form one constant, whose ones enter the tree as fixed dots, so
that only varying bits reach its full-adder rows. The bound on ``sum_t |h|`` keeps the sum
within 24 bits signed, so the tree works modulo 2^24 and the result is
exact.

FFT
~~~

``fft80`` computes, for each frame,

.. math::

   X_m[k] = \sum_{p=0}^{79} v_m[p] \, e^{-j 2\pi k p / 80}

as a prime-factor transform (80 = 16 x 5, no twiddles between the factors)
with the roundings below, then applies the oversampling correction. Input
index and output index map as

.. math::

   p = (5 n_1 + 16 n_2) \;\mathrm{mod}\; 80, \qquad k = (65 k_1 + 16 k_2) \;\mathrm{mod}\; 80,

with n1, k1 in 0..15 and n2, k2 in 0..4. In filter-bank cycle c the first
branch n is ``(n1, n2) = (A[g], q)`` and the second, n + 1, is ``(n1, n2) =
((A[g] + 13) mod 16, (q + 1) mod 5)``. So two 5-point engines each receive one
group n1 whole in five consecutive cycles, in rotated column order for the
second engine.

**5-point stage.** With ``C5[j] = round(8192 e^{-j 2 pi j/5})``, each part
rounded half away from zero,

.. math::

   Y[n_1][k_2] = \mathrm{sat}\Big(\mathrm{rnd}_{15}\Big(\sum_{n_2=0}^{4} v[5n_1+16n_2]\, C5[n_2 k_2 \;\mathrm{mod}\; 5]\Big)\Big)

where the complex product is formed exactly and ``sat`` clamps each part to
-32767..32767.

**16-point stage.** Radix 4 by 4 with ``n1 = 4a + b`` and ``k1 = c + 4d``
(a, b, c, d in 0..3) and ``D[j] = round(8192 e^{-j 2 pi j/16})``, each part
rounded half away from zero:

.. math::

   U[b][c] = \sum_{a=0}^{3} (-j)^{ac}\, Y[4a+b]

   V[b][c] = \mathrm{rnd}_{13}(D[bc]\, U[b][c])

   Z[c+4d] = \mathrm{sat}\Big(\mathrm{rnd}_2\Big(\sum_{b=0}^{3} (-j)^{bd}\, V[b][c]\Big)\Big)

All sums before a rounding are exact. ``(-j)^e`` is an exact swap and
negation. For ``bc = 0`` the product is exact and V equals U.

**Correction.** ``X_m[k] = Z[k1][k2]`` is negated (each part, after ``sat``,
so negation is exact) when m is odd and k is odd. This removes the factor
``(-1)^(km)`` that a hop of half the FFT length leaves. A constant phase per
bin, ``exp(-j 2 pi 39 k/80)``, is not removed, since every later step is
differential.

**Bins and channels.** Bin k holds frequency -k MHz (modulo 80), so channel c
is bin ``(39 - c) mod 80`` and bin 40 (-40 MHz) carries no channel.

**Output.** Each frame's 80 bins leave in 40 consecutive cycles, an even bin
on output lane 0 and an odd bin on lane 1 in every cycle (k1 even gives an
even k), in an order that ``fft80`` chooses, each tagged with its bin and
frame. Frames follow each other without gaps.

**Structure.** The two input lanes stay apart until the last butterfly. Lane
a carries the even n1 (b = 0, 2), lane b the odd n1 (b = 1, 3).

- A 5-point engine per lane keeps the first four values of a group, and at
  the fifth forms the Winograd basis ``4 v0 - S``, ``T = s1 - s2``, ``d1``
  and ``d2`` (``s1 = v1 + v4``, ``s2 = v2 + v3``, ``S = s1 + s2``). It then
  emits ``Y[n1][k2]`` for k2 = 0 to 4 in the next five cycles. Y0 is
  ``rnd2(v0 + S)``. Y1 to Y4 are one carry-save sum each of
  ``8192 v0 - 2048 S``, ``+-4579 T``, ``+-7791`` and ``+-4815`` times
  the swapped parts of d1 and d2, rounded at bit 15. This equals the exact
  sum with C5, because ``(cr1 + cr2)/2 = -2048`` exactly.
- A store per lane holds the Y values between the group-major writes and
  the k2-major reads.
- A column per lane takes one Y per cycle, in group order 0, 4, 2, 6, 1, 5,
  3, 7 for each k2. It has three radix-2 feedback stages with delays 1, 2
  and 4: a-high, then a-low with -j, then the twiddle and b-high. The read
  order fixes a sign or a power of j on some U. We fold that unit into the
  twiddle coefficient before rounding, so V is exactly the V above.
- A cross stage forms ``Z[c + 4d] = E_d +- (-j)^d O_d``, rounds, applies
  the correction and saturates. Negation goes in before the rounding as
  ``(1 - x) >> 2``, which equals ``-rnd2(x)``.

The twiddles are shared. Lane a needs ``(+-5793, 5793)`` on two elements
of eight and lane b on two others, so one unit serves both. Lane b has its
own unit for the 22.5-degree family on four elements.

**Store.** Reads lag writes by exactly 29 words per lane: the first read of
k2 = 0 takes group 7's Y0 one cycle after it is written. So each store has
29 slots, and every cycle reads one slot and writes the same slot. The slot
sequence has no short period, so every slot keeps a 5-bit link to the slot
read after it. The link is set when the later word of a read-order pair is
written. Groups 0 to 3 keep their slots per k2 until their partner in
groups 4 to 7 arrives. The links and slot registers are shared by both
lanes, because both lanes have the same address sequence. Their reset state
is the read of word 11 of the previous frame from slot 0, with its later
words in slots 1 to 28. The sequencer starts from that state at the first
write of a frame.

**Output order.** In output cycle ``8 k2 + o`` of a frame, lane 0 carries
``k1 = 8 (o mod 2) + 2 floor(o/2)`` and lane 1 carries ``k1 + 1``. The bin
is ``k = (65 k1 + 16 k2) mod 80``. Each cross cycle gives bins k1 and
k1 + 8 of one column, and even and odd columns alternate, so three 32-bit
holding registers pair them up.

**Timing and start.** ``fft80`` starts at the first cycle with ``br_valid``
and ``br_cycle`` 0, and from then on counts freely. The first bin of frame m
leaves 48 cycles after ``br_cycle`` 0 of frame m. A frame is marked valid
only when each of its 40 cycles shows ``br_valid``, the expected
``br_cycle`` and the same ``br_frame``. ``fft_ok`` is ``br_ok`` held over
the whole frame. A phase slip after the start leaves every later frame
invalid until reset. ``br_a``, ``br_b`` and ``br_cycle`` feed logic in
their first cycle, so ``pfb`` must drive them from registers.

.. list-table::
   :header-rows: 1

   * - part of ``fft80``
     - flops
   * - two stores, 29 x 32 bits each
     - 1856
   * - store links and slot registers
     - 255
   * - two engines: slots, basis, carry-save stage
     - 732
   * - two columns: feedback delays and stage registers
     - 904
   * - output holding and output registers, tags, counters
     - 204
   * - timing stages: output rounding, shared twiddle operand, column
       controls, engine phase decode
     - 141
   * - total
     - 4092

The data flops take no reset. Every adder is a Sklansky prefix adder, and
every multiply is a carry-save tree whose final add falls in the next stage.

**Trees.** Every multiply and every sum of more than two operands is a
Dadda tree (``fft80_csa``) over the bits that vary. A parameter gives each
bit's column, and the constant part (rounding, the corrections of rows
whose sign bit is inverted) is a parameter added inside the tree, so no
constant enters a module that synthesis keeps. The +1 of a negated digit
row is a bit of its own in that row's column. The full adders of each
stage form one row in a module of its own, which synthesis maps to an xor3
and a maj3 per adder. Fixed carry-ins are parameters of the adders.

- The output tree of an engine ends at column 30. Column 31 holds only the
  constant's top one, which the stage register takes directly.
- The twiddle trees end at column 30 for the same reason. Their products
  leave as 18-bit sum and carry rows, and the columns set the two top sum
  bits of every product to one and hold no top carry bits.
- Lane b never rotates by -j in its twiddle select, so its column has no
  -j path. The column controls carry one bit for the -j select and one for
  the external product per lane.
- In stage 3 of a column, ``tail - v`` is formed as ``~(~tail + v)``, so
  that the sum and the difference take the twiddle's carry-in alike.
- Each store word is its own register (``g_slot[k].word``).

Corner turn
~~~~~~~~~~~

The ring in ``u_frame_0`` and ``u_frame_1`` holds six frames, three pairs,
in three areas of 80 words, so it uses words 0 to 239 of each macro. Pair j
is frames 2j and 2j + 1. ``cturn`` counts pairs modulo 3 in its own
register p, which steps when the last bin of an odd frame is written, and a
bin k from FFT output lane L of frame f goes to macro ``L xor (f mod 2)`` at
address ``80 p + k``. The two frames of a pair thus put each bin once into
each macro, and a channel's even and odd samples of one pair sit in
different macros at the same address. Only the parity of ``fft_frame`` is
used. The tag wraps after 8 pairs, which is not a multiple of 3, so an area
taken from it would put two live pairs in one area (design review A1).

While pair j is read, two areas hold pairs j - 1 and j and the third takes
pair j + 1.

**Alignment.** A register file of 79 flop pairs, one 2-bit alignment a per
channel, is cleared by ``rst_n``. In pair j's slot of channel c, ``cturn``
reads samples ``2j - a`` and ``2j + 1 - a`` of that channel, where sample i
is bin k of frame i:

.. list-table::
   :header-rows: 1

   * - a
     - ``sym_s0``
     - ``sym_s1``
     - frames read
   * - 0
     - ``X_{2j}[k]``
     - ``X_{2j+1}[k]``
     - both of pair j
   * - 1
     - ``X_{2j-1}[k]``
     - ``X_{2j}[k]``
     - the odd frame of pair j - 1, the even frame of pair j
   * - 2
     - ``X_{2j-2}[k]``
     - ``X_{2j-1}[k]``
     - both of pair j - 1

Every choice reads one even and one odd frame, so one sample comes from each
macro on its R port, as at a = 0. ``sym_s0`` is always the earlier sample and
``sym_align`` gives the a used. Alignment 3 is never written, which ``cturn``
asserts, and would read as 2.

The lanes write the file with their state write-back (``wbL_valid``,
``wbL_addr``, ``wbL_align``). The lanes alternate, so at most one write-back
is valid in a cycle, which ``cturn`` asserts. The write is registered and
changes the entry two cycles after the write-back, and a slot looks up its
entry one cycle before its frame reads. A write-back therefore reaches the
channel's next slot if it comes at most 75 cycles after the symbol, which
holds for ``LANE_WB`` = 22. ``cturn`` asserts that no write reaches an entry
in the cycle in which that entry is looked up.

**Read schedule.** When the last bin of an odd frame ``2j + 1`` is written,
the 80 symbol slots of pair j are read in the next 80 cycles: slot r (0..79)
reads channel r, bin ``(39 - r) mod 80``. Slot r goes to lane ``r mod 2``.
An even slot holds an odd bin, so its even-frame sample is in ``u_frame_1``
and its odd-frame sample in ``u_frame_0``. An odd slot has them the other way
round. Each macro's address is the bin's word in pair j's area or in pair
j - 1's, as the alignment names for the frame that macro holds.

``cturn`` registers each FFT output cycle and writes both bins on the RW
ports in the next cycle. Counted from the cycle c in which the FFT output
carries ``fft_last`` of an odd frame:

.. list-table::
   :header-rows: 1

   * - cycle
     - ``cturn`` and ``chstate``
   * - c + 1
     - the last two bins of pair j are written; slot 0 looks up its
       alignment and picks its two addresses (slot r in c + 1 + r)
   * - c + 2 + r
     - slot r is read: ``r_en`` and ``r_addr`` on both frame macros,
       ``st_rd_en`` and ``st_rd_addr = r`` on ``u_state_0``
   * - c + 3 + r
     - the macros read, the slot's tags wait in a register
   * - c + 4 + r
     - ``sym_valid``, ``sym_slot = r``, ``sym_align``, ``sym_s0``,
       ``sym_s1``, ``sym_ok``, ``sym_fresh`` and bits 31:0 of ``st_rdata``
       of channel r; in slot 79 also ``raw_valid`` and ``raw_channel``

``sym_s0`` and ``sym_s1`` are the frame wrappers' read registers through one
multiplexer level, and bits 31:0 of ``st_rdata`` are the read register of
``u_state_0``, so the tags are delayed by two registers to stay aligned with
them. ``cturn`` reads only this slice of the state. The lanes read the other
two later, when they need them (Channel state and lanes).

With frames back to back the next pair's reads follow the last slot without
a gap, so once the stream runs ``sym_valid`` is high in every cycle. Every
slot is presented, the idle slot 79 included, so that lane 0 always holds the
even slots and lane 1 the odd ones. An ``fft_last`` of an odd frame during the
reads of a pair would restart the reads with slot 0 of the new pair. The FFT
stream has no gaps, so this does not occur in operation.

**Raw pair.** Slot 79 carries no channel, and its two reads fetch the raw
channel's own pair j at alignment 0, bin ``(39 - cfg_raw_ch) mod 80`` in
pair j's area. With ``cfg_raw_en`` at 0, or a raw channel above 79, they read
bin 40 as before. The raw pair thus never depends on any channel's
alignment, and raw records stay the channelizer's output bit for bit. The
raw configuration of cycle c + 78 decides the pair of the next slot 79, so a
new raw channel or raw mode takes effect five cycles before the pair leaves,
and no sample is held outside the ring. Samples taken from the FFT output as
it is written would fix the raw channel before the pair's even frame, up to
160 cycles before the pair leaves, and a raw record could then still name the
old channel two pairs after a change. In slot 79's output cycle
``raw_valid`` is 1 if raw mode was on with a channel of 79 or below and the
pair is ok at alignment 0. ``raw_channel`` then names the channel, and
``sym_s0`` and ``sym_s1`` hold ``X_{2j}[k]`` and ``X_{2j+1}[k]``. The lanes
treat slot 79 as idle and do not use its samples.

**Pair status.** ``fft_ok`` of a frame is taken in its ``fft_last`` cycle. A
frame counts as ok only if it was also written since reset, so the pair
before the first pair after reset is not ok, and neither is an even frame
that was not seen since the last pair ended (a stream that starts with an
odd frame). ``sym_ok`` is 1 when both frames that the slot reads were ok, so
a slot at a = 1 needs frames of two pairs.

``sym_fresh`` tells the lane to start the channel from zero state and to
ignore ``st_rdata``. It is kept for each alignment alone. It is 1 for a slot
that is not ok, and for a slot with alignment a in pair j when no earlier
pair since reset had both frames of alignment a ok. At a = 0 this is every
slot of the first ok pair after reset. If the frames are ok from frame
``2 j0`` on and frame ``2 j0 - 1`` was not:

.. list-table::
   :header-rows: 1

   * - pair
     - a = 0
     - a = 1
     - a = 2
   * - below j0
     - not ok
     - not ok
     - not ok
   * - j0
     - ok, fresh
     - not ok
     - not ok
   * - j0 + 1
     - ok
     - ok, fresh
     - ok, fresh
   * - j0 + 2 on
     - ok
     - ok
     - ok

Since each alignment is followed alone, a channel whose alignment changes in
the first two ok pairs after reset can see a slot that is not fresh right
after one that was not ok. ``sym_ok`` and ``sym_fresh`` are 0 when
``sym_valid`` is 0, and slot 79 always shows a = 0.

**Registers.**

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - content
   * - pair areas
     - 3 x 2
     - 0, 2, 1
     - areas of the pair being written, of pair j and of pair j - 1
   * - alignments
     - 79 x 2
     - 0
     - a for each channel
   * - frame status
     - 3
     - 0
     - ok of the even frame being written and of pair j's two frames
   * - pair status
     - 3 x 3
     - 0
     - ok, fresh and ok-since-reset for each alignment, for pair j

**Where accesses meet.** Every memory port has a fixed schedule, so only these
cases arise:

- Frame write against frame read. Writes use the RW ports and reads the R
  ports. During the reads of pair j (c + 2 to c + 81) the writes go to pair
  j + 1's area, which no read of pair j uses. The read in c + 1 is slot 79 of
  pair j - 1 and uses only pair j - 1's area, while the write in c + 1 ends
  pair j in its own. Pair j + 2 overwrites pair j - 1's area from
  c + 82 on, after the last read that needs pair j - 1. The last bins of
  pair j are written in c + 1 and read from c + 2 on, which the macros allow
  because a write reaches reads from the next cycle on. ``cturn`` asserts in
  simulation that a read and a write never meet on one address, that the
  three areas differ, and that every read address is the slot's bin in the
  area of the pair it means, rebuilt from the alignment and the frame parity
  that each macro holds. These assertions run in every bench run.
- Alignment write against lookup. An entry changes two cycles after its
  write-back and is looked up one cycle before its slot's reads, in different
  cycles for one channel, which ``cturn`` asserts. Two write-backs in one
  cycle do not occur (asserted), and lane 0 would take the entry.
- State read against write-back. ``chstate`` reads each state macro on its
  R port, once per slot, and writes all three on the RW ports with the lanes'
  write-back. A read and a write may fall in one cycle at different
  addresses, and then the read returns the stored state. A write reaches
  reads from the next cycle on. Counted in the lane's cycles k, with the
  symbol at k = 0, slot r's reads are presented at k = -2 (bits 31:0), 9
  (63:32) and 14 (95:64), and its write-back at k = ``LANE_WB`` = 22. Every
  read of a slot thus comes before its own write-back, and the write-back
  lands before the channel's next read, at k = 78, because ``LANE_WB + 2`` is
  under 80. In the write-back cycle of slot r the three macros read slots
  r + 24, r + 13 and r + 8 (modulo 80), never r itself. A read and a write on
  one address in one cycle would leave the read data undefined, and
  ``chstate`` asserts for each macro that this never happens.
- Two state write-backs, or two lane reads of one macro, in one cycle. The
  lanes alternate, so at most one of ``wb0_valid`` and ``wb1_valid`` is 1, and
  at most one lane reads ``u_state_1`` or ``u_state_2`` in a cycle.
  ``chstate`` asserts both, and lane 0 would take the port.

``chstate`` holds no register of its own. The state read data ``st_rdata``
comes from the wrappers' read registers, slice ``u_state_0`` in bits 31:0,
``u_state_1`` in 63:32 and ``u_state_2`` in 95:64, each in the cycle that its
own read gives, and address bit 7 of every state macro is 0.

**Unit test.** ``tools/unit_cturn.sh`` (``make unit``) builds
``tb/unit/cturn_tb.sv`` with Verilator and runs ``cturn`` alone with frames of
known bin values. It writes alignments 0, 1 and 2 for chosen channels, moves
the raw channel, and checks every slot's samples, alignment, ok and fresh in
three runs of 10 to 14 pairs, each begun by a reset, one of them in the
middle of a pair's reads. It is not part of the sign-off bench.

Channel state and lanes
~~~~~~~~~~~~~~~~~~~~~~~

Each channel has 96 bits of state, one 32-bit slice in each of
``u_state_0..2`` at address c (bits 31:0, 63:32 and 95:64). Each slice is
read once per slot, at a fixed cycle chosen so that it arrives where the lane
first needs it, so bits 63:32 and 95:64 do not wait in the lane's pipeline
from the symbol on. Cycles k count from the symbol (Pipeline):

.. list-table::
   :header-rows: 1

   * - bits
     - read by
     - presented
     - data
     - first use
   * - 31:0
     - ``cturn``, ``st_rd_en`` and ``st_rd_addr``, with the frame reads
     - k = -2
     - k = 0
     - mode and centre, for the interpolation fraction in k = 1
   * - 63:32
     - lane L, ``st_mid_en`` and ``st_mid_addr``
     - k = 9
     - k = 11, registered
     - update stage 1 in k = 12
   * - 95:64
     - lane L, ``st_high_en`` and ``st_high_addr``
     - k = 14
     - k = 16
     - update stage 5 in k = 16 (sync score, newest window bit)

The lane drives its read ports from registers that it holds anyway (the
slot of the symbol at that stage), and ``chstate`` takes the enable and
address of the lane whose enable is set. No field of bits 95:64 is used
before k = 16, and none of bits 63:32 before k = 12. The lane writes the
updated state back on the RW ports exactly ``LANE_WB`` cycles after the
symbol, one write per cycle since the lanes alternate, and never in a cycle
that reads the same address (Corner turn, where accesses meet). With the
state it gives ``cturn`` the channel's alignment for the next slot
(``wbL_align``). The alignment itself is kept by ``cturn`` and is not part of
the 96 bits.

Bits 2:0 hold the mode in every mode, and the mode selects the layout of
bits 95:3 (State layout, below). A zero word is search with the centre in
the middle of the pair and no usable history, which is also the state after
``sym_fresh`` or a disabled channel.

Records
~~~~~~~

A record is one 64-bit beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:57
     - channel 0..78, 79 for raw records of bin 40, 127 for time and loss
       records
   * - 56:54
     - type
   * - 53
     - gap flag
   * - 52:48
     - valid data bits modulo 32
   * - 47:32
     - timestamp, us, bits 15:0 of the time base when the record is accepted
   * - 31:0
     - data, bit 0 first in air order

.. list-table::
   :header-rows: 1

   * - type
     - record
     - data
     - valid bits
   * - 0
     - BR data
     - 32 GFSK bits
     - 32 (field 0)
   * - 1
     - EDR data
     - 32 bits of 3-bit phase codes, code bit 0 first
     - 32 (field 0)
   * - 2
     - sync
     - the last 32 bits of the matched sync word
     - 32 (field 0)
   * - 3
     - header end
     - trailer and header bits still held
     - 0..31
   * - 4
     - end of capture
     - bits still held
     - 0..31
   * - 5
     - raw
     - one channel sample, I in 15:0, Q in 31:16
     - 32 (field 0)
   * - 6
     - time
     - bits 47:16 of the time base
     - 32 (field 0)
   * - 7
     - loss
     - records dropped since the last loss record
     - 32 (field 0)

A lane asks for a record when its accumulator holds 32 bits, when a sync word
is found, at the end of the header and at the end of a capture. If it holds
32 bits or more when an end condition is met, it asks for a data record
first and ends at a later symbol.

Capture
~~~~~~~

``capture`` takes at most one record per record slot of two cycles and
writes it as two words into ``u_capbuf`` (data word at the even address, the
upper word at the odd one). Record slot i pairs the lane requests of symbol
slots 2i (lane 0) and 2i + 1 (lane 1). Its candidates are taken in this order:

1. a retried lane request (lane 0 before lane 1),
2. the head of the raw buffer,
3. a pending time record,
4. a pending loss record,
5. a first lane request (lane 0 before lane 1).

The grant or refusal reaches the lane two cycles after its request. A lane
whose request is refused keeps its bits, sets the retry flag and asks again at
that channel's next symbol. A granted lane request, or a raw record, that
finds the buffer full is dropped and counted, and its channel gets a gap flag
on its next record. A symbol that a lane loses at the alignment limit marks
the channel's next record in the same way. A time or loss record waits while
the buffer is full.
Once there is room, the loss record gives the count and the time of the first
drop. A time record is raised at each wrap of the 16-bit timestamp and keeps
its place while the buffer is full, so it always precedes the loss record and
the next capture. Raw mode puts the chosen channel's two samples of each pair
into a four-entry raw buffer, whatever the channel's alignment.

``u_capbuf`` holds 256 records. Two reads on the R port fill one beat, which
enters a three-entry skid buffer whose first entry drives ``cap_data`` and
``cap_valid``. ``model/capture.py`` models the unit cycle by cycle, and the
rules below are the ones it implements.

**Record slot.** A slot starts in the cycle p in which ``rq0_phase`` is 1.
``rq1_phase`` must be 1 in cycle p + 1 and in no other cycle, and slots start
at least two cycles apart. Lane 1 pulses its phase for the idle slot 79 too,
with ``rq1_valid`` at 0. ``capture`` samples lane 0's request fields in cycle
p and uses lane 1's in cycle p + 1 through logic, so the lanes drive the
request ports from registers.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - p
     - lane 0 request sampled
   * - p + 1
     - lane 1 request and arbitration, the record is accepted and its
       timestamp taken from ``us_time``
   * - p + 2
     - ``grant0``, data word written at address ``2n`` (n is the write
       pointer modulo 256)
   * - p + 3
     - ``grant1``, upper word written at ``2n + 1``, ``rec_count`` has
       counted the record
   * - p + 4
     - the record can be read, and with an empty buffer and ``cap_ready``
       high it shows on ``cap_data`` in cycle p + 8

``grantL`` is 1 only when lane L's request took the slot, also when the
record is then dropped, and it is 0 for a cycle without a valid request.
Only a candidate higher in the list refuses a lane request, never the buffer
state.

**Buffer full.** A record counts as held from the cycle after its arbitration
up to the cycle in which the read of its upper word is presented, and the
buffer is full in a cycle in which it holds 256 records. In a slot that finds
the buffer full, time and loss records are not candidates, and the slot goes
to the highest lane or raw candidate as usual. That record is dropped: it is
not written, it adds one to ``drop_count`` and to the loss count, and it sets
the lost flag of its channel. The raw head is removed from the raw buffer in
that case. A slot with room always writes its record. The skid buffer holds
three more beats, so with ``cap_ready`` low from an empty buffer the first
drop comes after 259 records.

**Gap flag.** ``capture`` keeps one lost flag for each channel 0 to 78. A lane
or raw record of channel c carries the flag of c as it stands in its
arbitration cycle, and writing the record clears the flag. These events set
it:

- a dropped record of c, in its arbitration cycle;
- a dropped raw pair of c, in the cycle of ``raw_valid``;
- a symbol of c lost at the alignment limit, which the lane marks with
  ``rqL_lost`` in its request phase. The flag is set in the arbitration
  cycle p + 1 of that record slot for both lanes, lane 0's pulse being
  registered beside its request in cycle p.

When a clear and a set meet in one cycle, the set wins. A record arbitrated
in the same slot as a lost symbol of its channel holds only bits from before
the loss, so it goes out without the flag, and the channel's next lane or raw
record carries it. A lane marks a lost symbol only while a capture is open,
because a symbol lost in search removes no bit from any record. Time and loss
records, and channels above 78, carry a gap flag of 0.

**Time record.** ``us_wrap`` makes a time record a candidate from its own
cycle on, until it is taken as candidate 3 in a slot with room. The record has
channel 127, type 6, count 0, gap 0, data ``us_time[47:16]`` and timestamp
``us_time[15:0]`` of its arbitration cycle. A wrap while one is pending raises
no second record. Only retried lane requests and raw records can be written
between a wrap and its time record, and their timestamps already belong to
the new period. The host therefore reads a timestamp below that of the
previous record (loss records aside) as a wrap whose time record follows.

**Loss record.** A loss record is pending while there has been a drop since
the previous loss record. It is taken as candidate 4 in a slot with room,
with channel 127, type 7, count 0 and gap 0. Its data is the number of drops
in the cycles from the previous loss record's arbitration cycle up to the
cycle before its own, modulo 2^32, and its timestamp is ``us_time[15:0]`` in
the cycle of the first of those drops. A drop in the arbitration cycle of a
loss record goes to the next one. Once the last loss record is out, the loss
records add up to ``drop_count``.

**Raw records.** ``cturn`` reads the raw pair in the idle slot 79 and marks
it with ``raw_valid`` and ``raw_channel`` (Section Corner turn). Raw records
therefore hold samples ``2j`` and ``2j + 1`` of the channel, exactly as the
channelizer gives them, and never follow the channel's alignment. In a cycle
with ``raw_valid``, the pair ``sym_s0``, ``sym_s1`` enters the raw buffer if
it holds two entries or fewer. Otherwise both samples are dropped, counted as
two drops, and the lost flag of ``raw_channel`` is set. The buffer hands out
one entry per slot that takes it, ``s0`` before ``s1``. A raw record has the
channel ``raw_channel`` of its pair, type 5, count 0, and the sample as data.

A pair arrives once every 80 cycles, always at slot 79, so the raw head meets
the same record slots in every period. A first lane request refused there
asks again at its channel's next symbol as a retried request, which comes
ahead of raw. The raw buffer drains at up to 40 records per 80 cycles against
2 arriving, so it fills only when retried requests take nearly every slot.
``cfg_raw_ch`` 79 captures the unused bin 40, and a raw channel above 79
gives no records.

**Timestamps.** Every record but the loss record carries ``us_time[15:0]`` of
its arbitration cycle.

**Counters.** ``drop_count`` counts every dropped record, raw samples
included, and ``rec_count`` every record written. Both wrap at 2^32, and
both show an event two cycles after it (the arbitration cycle, or for a raw
drop the cycle of ``raw_valid``).

**Read and stream.** A beat is read as the data word and then the upper word
in two consecutive cycles on the R port. Each word reaches the wrapper's read
register two cycles after its read, and the beat enters the skid buffer at
the end of the cycle in which its upper word arrives. A beat whose first read
is presented in cycle t therefore shows on ``cap_data`` in cycle t + 4 at the
earliest. A read starts only when the skid entries in use and a beat still in
flight leave an entry free, counted from registers. A beat that leaves in
cycle t + 4 frees its entry for a read in cycle t + 5, and three entries keep
this loop of five cycles at one beat every two cycles.

A record is readable from the cycle after its upper word is written, and its
slot is free for writing only after the read of its upper word is presented,
so the R and RW ports never address one word in one cycle. ``capture``
asserts this in simulation. A beat is transferred in each cycle with
``cap_valid`` and ``cap_ready`` both high, in the order the records were
accepted, and the stream can carry one beat every two cycles. ``cap_ready``
reaches only the enables of the three skid registers and their valid bits, so
no output depends on it in the same cycle.

**Reset.** While ``rst_n`` is low, ``cap_valid`` is 0 and no grant is given.
Reset empties the buffer and the raw buffer, clears the pending time and loss
records, the lost flags and both counters, and discards the records held at
that moment without counting them. The memory contents are kept but are never
read again.

**Time base.** ``timebase`` counts ``us_time`` up by one every 80 clk cycles,
starting from 0 at reset. The pulse ``cfg_time_load`` loads
``cfg_time_preset`` and restarts the count of 80, so the first step after a
load comes 80 cycles later. ``us_wrap`` is 1 for the one cycle in which
``us_time`` first shows a value with bits 15:0 at zero after a step or a load.

Crossings
~~~~~~~~~

Configuration crosses from pclk to clk, and status from clk to pclk, each in
a snapshot register with a four-phase request and acknowledge handshake
through two-stage synchronizers. A snapshot loads only between transfers and
holds until the acknowledge returns, so back-to-back APB writes never tear a
transfer, and a write during a transfer marks another one pending. The
snapshots have no reset, so their data holds through the sender's reset
while the receiver may still copy it. The release of either reset starts a
full transfer in both directions.

The two transfers follow the same rules.

- The sender loads its snapshot and raises the request at one edge, and only
  when its request and its synchronized acknowledge are both low and it has
  been out of reset for a cycle. It lowers the request when the synchronized
  acknowledge is high.
- The receiver's acknowledge follows its synchronized request. The receiver
  copies the snapshot at the edge at which the synchronized request is high
  and its acknowledge still low, two or three of its cycles after the
  snapshot loaded.
- Snapshot loads and receiver copies are clocked through ``clock_gate``.
  The copy's gate also opens during reset, because a reset that is already
  low at time zero gives simulation no edge to clear those flops with.

Configuration (``apb_regs`` to ``cfg_cross``, 177 bits). Any write to a
configuration register sets pending, and so do ``presetn`` and a status
sample marked first. A snapshot clears pending. Its top bit marks the first
snapshot after ``presetn``. The time load is a request flag that a snapshot
takes and clears, and the snapshot carries a toggle that changes for each
request taken, so requests between two snapshots merge into one. clk pulses
``cfg_time_load`` for one cycle, starting one edge after a copy whose toggle
differs from the last one, except for the first copy after ``rst_n`` and for a
snapshot marked first, where the toggle is only recorded.

Status (``cfg_cross`` to ``apb_regs``, 151 bits). ``agc_code``,
``drop_count``, ``rec_count``, the sync count (the sum of both lanes'
``syncL_found`` pulses, kept in ``cfg_cross``) and ``us_time`` are sampled at
one edge, and a new sample starts as soon as the previous one is
acknowledged. The top bit marks the first sample after ``rst_n``, which is
clk's request for the configuration. After ``presetn``, pclk acknowledges the
first request without copying the sample or setting valid, and keeps only
the top bit, so that a dropped sample marked first still sets pending. A
flag that ``presetn`` sets and the acknowledge clears marks that request.

The bit order of both snapshots is set in ``apb_regs`` and ``cfg_cross``.
Transfer times and the register behaviour are in the interface notes,
Sections Configuration transfer and Status samples.

Bluetooth facts
---------------

The receiver relies on the air-interface facts below. Bit sequences are in
air order, first bit on the left, which is also the order in which the
specification numbers its fields (LSB first). ``model/bluetooth.py`` holds
the same values and checks the sync word construction and the HEC against the
access code and HEC sample data of the specification (Vol 2, Part G, Sections
3 and 4).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - Bluetooth Core Specification v5.4
   * - channels
     - 79, channel k at 2402 + k MHz
     - Vol 2, Part A, Section 2
   * - symbol rate
     - 1 Msym/s, BR and EDR
     - Vol 2, Part A, Section 3
   * - GFSK
     - BT = 0.5, modulation index 0.28 to 0.35 (0.32 in every case but
       offset)
     - Vol 2, Part A, Section 3.1
   * - transmitter tolerances
     - carrier within 75 kHz of its channel at the start of a packet,
       symbol clock within 20 ppm
     - Vol 2, Part A, Section 3.1
   * - sync word code
     - (64,30) expurgated block code, g(D) = 260534236651 (octal, g34 first)
     - Vol 2, Part B, Section 6.3.3.1
   * - PN overlay
     - p0 to p63 = 3F2A33DD69B121C1 (hex, p0 first)
     - Vol 2, Part B, Sections 6.3.3.1 and 6.3.3.2
   * - Barker extension a24 to a29
     - 001101 when a23 = 0, 110010 when a23 = 1
     - Vol 2, Part B, Section 6.3.3.1
   * - preamble
     - 1010 when s0 = 1, 0101 when s0 = 0
     - Vol 2, Part B, Section 6.3.2
   * - trailer
     - 1010 when s63 = 0, 0101 when s63 = 1
     - Vol 2, Part B, Section 6.3.4
   * - packet header
     - 18 bits (LT_ADDR 3, TYPE 4, FLOW, ARQN, SEQN, HEC 8), each bit sent
       three times, 54 bits
     - Vol 2, Part B, Sections 6.4 and 7.4
   * - HEC
     - g(D) = D^8 + D^7 + D^5 + D^2 + D + 1, register preset with the UAP
     - Vol 2, Part B, Section 7.1.1
   * - TYPE codes
     - NULL 0000, POLL 0001, DH1 and 2-DH1 0100, 3-DH1 1000 (written
       MSB first here)
     - Vol 2, Part B, Section 6.5
   * - EDR guard time
     - 4.75 to 5.25 us, from the end of the last header symbol to the start
       of the reference symbol
     - Vol 2, Part B, Section 6.6
   * - EDR synchronization sequence
     - a reference symbol and 10 DPSK symbols with phase changes 3, -3, 3,
       -3, 3, -3, -3, 3, 3, 3 (units of pi/4)
     - Vol 2, Part B, Section 6.6
   * - EDR trailer
     - two symbols of all-zero bits (phase change pi/4 at 2 Mb/s, 0 at
       3 Mb/s)
     - Vol 2, Part B, Section 6.6
   * - pi/4-DQPSK
     - 00 to pi/4, 01 to 3pi/4, 11 to -3pi/4, 10 to -pi/4
     - Vol 2, Part A, Section 3.2.1.2
   * - 8DPSK
     - 000 to 0, 001 to pi/4, 011 to pi/2, 010 to 3pi/4, 110 to pi, 111 to
       -3pi/4, 101 to -pi/2, 100 to -pi/4
     - Vol 2, Part A, Section 3.2.1.2
   * - EDR pulse
     - square-root raised cosine, roll-off 0.4
     - Vol 2, Part A, Section 3.2.1.3

A packet with a header therefore starts with 72 access code bits, and its
header ends 126 symbols after the first preamble bit. In ``expect.hex`` an
EDR payload symbol is given as its phase change in units of pi/4 modulo 8,
so the DQPSK symbols give the codes 1, 3, 5 and 7, and the synchronization
sequence the codes 3 and 5.

The AGC code follows from the band power. Over each window of 2^W samples
(W = ``cfg_agc_window``, windows counted from sample 0) the power P is the
sum of I^2 + Q^2. With mean = P >> W, e the position of the leading one of
mean (0 when mean is 0) and m the two bits below it (zero-filled), the code
is 4 e + m, clamped to 63. It is updated at the end of each window.

Unit interfaces
---------------

Units pass data with a valid bit and tags and never stall. Apart from the two
fixed latencies named here (``LANE_WB`` and the two-cycle grant), no unit
depends on another's pipeline depth. Widths in brackets; complex samples are
32 bits with I in 15:0 and Q in 31:16. All clk-domain units take ``clk`` and
the synchronized active-low ``rst_n`` of their domain (``rst_sync_n``).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - meaning
   * - ``adc_if``
     - ``pfb``, ``agc``
     - ``smp_valid``, ``smp_data[15:0]``
     - one sample per cycle, I in 7:0, Q in 15:8
   * - ``agc``
     - ``adc_if``, ``cfg_cross``
     - ``agc_code[5:0]``
     - code of the last complete window
   * - ``pfb``
     - ``fft80``
     - ``br_valid``, ``br_ok``, ``br_frame[3:0]``, ``br_cycle[5:0]``,
       ``br_a[31:0]``, ``br_b[31:0]``
     - branches n and n + 1 of frame ``br_frame`` (mod 16) in cycle
       ``br_cycle``; ``br_ok`` marks a frame formed from written history
   * - ``fft80``
     - ``cturn``
     - ``fft_valid``, ``fft_ok``, ``fft_frame[3:0]``, ``fft_last``,
       ``fft_bin0[6:0]``, ``fft_x0[31:0]``, ``fft_bin1[6:0]``, ``fft_x1[31:0]``
     - an even bin on lane 0 and an odd bin on lane 1; ``fft_last`` on the
       frame's 40th cycle
   * - ``cturn``
     - ``chstate``
     - ``st_rd_en``, ``st_rd_addr[6:0]``
     - read of state bits 31:0 of slot r, issued with the frame reads
   * - ``cturn``
     - lanes, ``capture``
     - ``sym_valid``, ``sym_ok``, ``sym_fresh``, ``sym_slot[6:0]``,
       ``sym_s0[31:0]``, ``sym_s1[31:0]``
     - symbol of slot r, two cycles after the reads are presented; lane ``r mod 2`` takes
       it; ``sym_fresh`` tells the lane to start from zero state
   * - ``cturn``
     - ``capture``
     - ``raw_valid``, ``raw_channel[6:0]``, with ``sym_s0`` and ``sym_s1``
     - in slot 79's output cycle, the raw channel's samples 2j and 2j + 1 of
       pair j, at alignment 0 whatever the channel's own alignment
   * - ``chstate``
     - lanes
     - ``st_rdata[95:0]``
     - state of the slot's channel, bits 31:0 in the cycle of ``sym_valid``,
       bits 63:32 and 95:64 two cycles after the lane's reads
   * - lane L
     - ``chstate``
     - ``midL_en``, ``midL_addr[6:0]``, ``highL_en``, ``highL_addr[6:0]``
     - reads of state bits 63:32 and 95:64, 9 and 14 cycles after the symbol
   * - lane L
     - ``chstate``
     - ``wbL_valid``, ``wbL_addr[6:0]``, ``wbL_data[95:0]``
     - write-back, exactly ``LANE_WB`` cycles after the symbol
   * - lane L
     - ``cturn``
     - ``wbL_align[1:0]``, with ``wbL_valid`` and ``wbL_addr``
     - the channel's alignment from its next slot on
   * - lane L
     - ``capture``
     - ``rqL_phase``, ``rqL_valid``, ``rqL_retry``, ``rqL_channel[6:0]``,
       ``rqL_type[2:0]``, ``rqL_count[4:0]``, ``rqL_data[31:0]``,
       ``rqL_lost``
     - ``rqL_phase`` marks the lane's request cycle of each symbol slot, a
       fixed number of cycles after the symbol, for every slot including the
       idle slot 79; lane 1's falls exactly one cycle after lane 0's; all
       request ports are driven from registers; ``rqL_lost`` with
       ``rqL_phase`` marks a symbol of an open capture lost at alignment 2,
       and ``capture`` sets the channel's lost flag in the slot's
       arbitration cycle, so that the channel's next record carries the gap
       flag
   * - ``capture``
     - lane L
     - ``grantL``
     - two cycles after ``rqL_phase``: 1 if the request was taken
   * - lanes
     - ``cfg_cross``
     - ``syncL_found``
     - one-cycle pulse per sync word found
   * - ``timebase``
     - ``capture``, ``cfg_cross``
     - ``us_time[47:0]``, ``us_wrap``
     - microseconds since reset or preset; ``us_wrap`` for one cycle when
       bits 15:0 become 0
   * - ``capture``
     - ``cfg_cross``
     - ``drop_count[31:0]``, ``rec_count[31:0]``
     - records dropped and records written
   * - ``cfg_cross``
     - clk units
     - ``cfg_*`` as in the register map
     - configuration as last received
   * - ``apb_regs``
     - ``cfg_cross``
     - ``cfg_snap``, ``cfg_req``; back ``cfg_ack``
     - configuration snapshot and handshake, crossing to clk
   * - ``cfg_cross``
     - ``apb_regs``
     - ``st_snap``, ``st_req``; back ``st_ack``
     - status snapshot and handshake, crossing to pclk

The configuration fields are, with their register (see the interface notes):
``cfg_enable``, ``cfg_edr_en``, ``cfg_raw_en``, ``cfg_raw_ch[6:0]``
(CTRL), ``cfg_ch_en[78:0]`` (CH_EN0..2), ``cfg_agc_window[3:0]`` (AGC_CFG),
``cfg_carrier_thr[15:0]``, ``cfg_loss_len[1:0]`` (CARRIER),
``cfg_max_sym[11:0]`` (MAXLEN), ``cfg_edr_thr[3:0]`` (EDR),
``cfg_time_preset[47:0]`` and the load pulse ``cfg_time_load`` (TIME_LO,
TIME_HI, CTRL.time_load).

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - holds
     - ports
   * - ``sram_256x32``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``clk``; RW port ``rw_en``, ``rw_we``, ``rw_wmask[3:0]``,
       ``rw_addr[7:0]``, ``rw_wdata[31:0]``, ``rw_rdata[31:0]``; R port
       ``r_en``, ``r_addr[7:0]``, ``r_rdata[31:0]``
   * - ``sram_512x32``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - the same with 9-bit addresses
   * - ``clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``sync2``
     - two flops
     - ``clk``, ``rst_n``, ``d``, ``q``
   * - ``reset_sync``
     - two flops and the scan bypass
     - ``clk``, ``rst_n``, ``scan_mode``, ``rst_sync_n``

A macro takes its address and controls at the rising edge that ends the
cycle in which the wrapper's inputs present them, and its read data arrives
after the following falling edge. The wrapper registers that data at the next
rising edge, with nothing but the macro's output before the register. So data
read with an address presented in cycle t is valid from the wrapper's register
in cycle t + 2, and a write presented in cycle t is seen by reads presented
from cycle t + 1 on.

Lane algorithm
--------------

A lane takes the symbols of every other slot (lane L the slots with r mod 2 =
L) and runs them through one pipeline that accepts a symbol every second
cycle. The slot brings the two channel samples that straddle the symbol's
estimated centre, ``s0`` the earlier one, so the lane keeps the centre as a
fraction of the pair and the corner turn keeps which pair (the alignment).
EDR symbols are taken at the centre by linear interpolation of the two
samples. GFSK bits are decided over one symbol from boundary to boundary,
with the boundary one sample before the centre. ``model/lane.py`` is the
bit-exact reference: ``symbol()`` returns the state to write back if the
request is refused, the next alignment, the request and the sync pulse, and
``grant()`` gives the state and alignment to write back once the grant is
known.

Phases are 8 bits (256 = 2 pi, counter-clockwise positive), and phase
differences are taken modulo 256 as signed values. The frequency offset F is
in 1/8 phase LSB per symbol. A change in "1/8 LSB" is ``8 (a - b) - F``
modulo 2^11, signed.

Pipeline
~~~~~~~~

Cycle k counts from the cycle in which ``sym_valid`` takes the symbol and
``st_rdata`` holds bits 31:0 of its state (k = 0). Lane 1 runs one cycle
behind lane 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - s0, s1, alignment, state bits 31:0 and slot registered
   * - 1
     - CORDIC takes s1; centre fraction from the state, 0 outside the EDR
       modes
   * - 2
     - interpolated centre: s1 - s0 and its products with the fraction,
       reduced to two rows
   * - 3
     - final sums; the first sample goes to the CORDIC (the centre, which
       is s0 itself at fraction 0)
   * - 9
     - phase and carrier check of s1; read of state bits 63:32 presented
   * - 11
     - state bits 63:32 registered
   * - 12
     - phase and carrier check of the first sample; unpacking of bits 63:0
       by mode, loss count, phase differences, the offset estimate's change
       over four samples, the product of F and the bias table C
   * - 13
     - products with the fraction, EDR change and decision bias, half-symbol
       changes
   * - 14
     - interpolated boundary and centre phases, slope products, DPSK code
       with its bias and residual; read of state bits 95:64 presented
   * - 15
     - decision change, frequency at boundary and centre, each also with the
       offset estimate; guard change, DPSK timing error
   * - 16
     - state bits 95:64 arrive and join the state word, and pick F or the
       offset estimate; decision, timing step and vote, frequency loop, sync
       score
   * - 17
     - sync word check, accumulator, sync sum, timing sum
   * - 18
     - mode change, alignment, request, write-back word for a refusal
   * - 19
     - ``rqL_phase`` with the request (request delay 19)
   * - 21
     - ``grantL``: a granted request turns the word into the granted one
   * - 22
     - write-back with ``wbL_align``, ``LANE_WB`` = 22

Each update stage takes the fields it uses from the state word that it
holds, so no field is carried twice, once packed and once unpacked. The
granted word differs from the refused one only in the record's bits taken
out of the accumulator, the bit count and the retry and header flags, or it
is the search state after an end record. The lane forms it in cycle 21 from
the refused word, the request type and the six accumulator bits (33:28) that
the guard layout has no room for, which a header that ends into guard can
still hold.

The idle slot 79 passes through with its ``rqL_phase`` but without a request
or a write-back. A symbol with ``sym_ok`` = 0, or of a channel that
``cfg_enable`` or its ``cfg_ch_en`` bit turns off, writes back zero state
with alignment 0 and asks for nothing. ``sym_fresh`` replaces each slice of
the state with zero as it arrives.

Phase and carrier
~~~~~~~~~~~~~~~~~

- I and Q are shifted right together (arithmetic) by 0 to 3 places, until
  the magnitude of neither, taken as the ones' complement, exceeds 12 bits.
- A vectoring CORDIC on 15-bit x and y with a 12-bit angle (4096 = 2 pi)
  turns the sample by 0 or +-90 degrees into the right half-plane and then
  runs steps k = 0 to 8 with the angles 512, 302, 160, 81, 41, 20, 10, 5 and
  3. A step turns clockwise when y >= 0. Shifts round towards minus infinity.
- The phase is (z + 8) >> 4 modulo 256.
- The magnitude is x before step 8 shifted back left, 1.647 times the sample
  magnitude. A sample is low when its magnitude is below
  ``cfg_carrier_thr``.
- In GFSK modes a symbol is low when both s0 and s1 are, and holds the
  carrier when neither is. In EDR modes the interpolated centre alone
  decides both.

Centre and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~

The centre t is kept in 1/256 sample from ``s0``, from -128 to 383, so it
may stand up to an eighth of a sample outside the pair before the alignment
changes. The fraction is ``m = clamp(t >> 4, 0, 15)`` in the GFSK modes and
``m = clamp(t >> 4, -2, 17)`` in the EDR modes, where a centre outside the
pair is extrapolated along the pair's change rather than read at its end.
The interpolated centre is, for I and Q alike and saturated to 16 bits,

.. math::

   y = s_0 + \big((s_1 - s_0)\, m + 8\big) \gg 4

In EDR modes the CORDIC takes y, in every other mode ``s0``; it always takes
``s1`` as well. Beyond the pair the RTL forms the same value from the nearer
sample, ``s1 + ((s1 - s0)(m - 16) + 8) >> 4`` for m of 16 and 17 and ``s0 +
((s0 - s1)(-m) + 8) >> 4`` for m below 0, so that its products keep a 4-bit
fraction.

**Alignment.** After the timing update of a symbol, t refers to the next
slot's pair at the same alignment a (``sym_align``). The lane folds it back
with a hysteresis of 32:

- t >= 288: the centre has passed a sample. If a > 0 the alignment
  becomes a - 1 and t = t - 256. At a = 0 the next slot holds no symbol, the
  alignment becomes 1 and t = t - 256; the slot after it reads the pair that
  follows.
- t < -32: the centre has moved before ``s0``. If a < 2 the alignment
  becomes a + 1 and t = t + 256. At a = 2 the next symbol is lost, the
  alignment becomes 1, t = t + 256, and, unless the next mode is search, the
  lane pulses ``rqL_lost`` at its request phase, so that the channel's next
  record carries the gap flag.
- otherwise the alignment stays.

In search, a symbol that is low sets the alignment to 0 and t to 128, the
middle of the pair, and at the grant of an end record the same holds. A
packet then starts with 2.5 samples of room before alignment 3 would be
needed.

A slot without a symbol changes nothing but the flag that marked it, asks
for nothing and writes back the alignment it was read with.

**Sample history.** GFSK modes keep the phase of the last ``s1`` (called
L) and the phase of the last boundary (B). The move field tells how the
pair lies against the last one read: 1 (none) when the pair follows it, 2
(lowered) when it starts one sample later, so that L lies two samples before
``s0``, 3 (skip) for a slot without a symbol that is followed by a lowered
pair, and 0 when L and B cannot be used (a symbol without the carrier, zero
state, or a reset of the centre). After a raise the new ``s0`` is the last
``s1``, so L is written with the phase of the last ``s0`` instead and the
next pair counts as following.

Timing loop
~~~~~~~~~~~

All terms are in 1/8 phase LSB. With p0 and p1 the phases of ``s0`` and
``s1``:

- boundary phase ``b = L + (dL m + 8) >> 4`` with ``dL = p0 - L``. On a
  lowered pair the sample between L and ``s0`` is read by no slot, and a
  boundary interpolated from L would miss a turn of the phase at that
  sample, so b is the mean of the boundary interpolated from L and the one
  taken back from ``s0`` along the pair's own change:
  ``b = L + (dL (48 + m) - 32 dP + 2 dP m + 32) >> 6`` with ``dP = p1 -
  p0``;
- decision change ``D = 8 (b - B) - F``; the GFSK bit of the previous
  symbol is 1 when D >= 0;
- half-symbol changes ``u = 8 (p0 - L)`` and ``v = 8 (p1 - p0)``, each
  phase difference taken as signed 8 bits first;
- frequency at the boundary ``fb = u + ((m - 8)(v - u) >> 4) - (F >> 1)``
  and at the centre ``fc = u + ((m + 8)(v - u) >> 4) - (F >> 1)``;
- error ``e = fb (n - d)`` with d the bit just decided and n = 1 when fc >=
  0, so e is fb with a sign at a transition and 0 elsewhere. A positive e
  means a late centre.

The loop runs on symbols that hold the carrier with move 1, and not in the
end modes. In search it takes no step while the offset estimate cannot use
P (Frequency loop), because a sample of the filling channel filter half a
turn from the carrier would give it its largest step. It moves t by ``-clamp(e >> g, -128, 127)``, limited to
+-96, with g = 1 in search and 3 in header, guard and BR payload. In guard it
skips the symbols of the EDR sync changes (centre index 64 to 72), so that
an EDR sync sequence does not steer it.

**Acquisition step.** In search, on a symbol that counts for the loop, a
vote is cast when ``|fb| > 2 |fc| + 32`` and cleared when
``|fc| > |fb| + 32``. Inside a run of equal bits fb and fc are about equal
whatever the timing, so only a transition decided at the right centre
clears a vote, and two voting transitions need not follow each other. A
vote stands only while the loop leaves the lane where it was cast. A loop
step of 32 or more clears it, and a symbol with such a step casts none,
because a vote spent after the loop has moved the lane towards the other
centre steps it one sample the wrong way. A second vote, or a single one
with ``|fb| > 4 |fc| + 64``, moves t by 256 (one sample, half a symbol)
instead of the loop's step, at most once until the next low symbol, which
the lock bit records. During the offset estimate (Frequency loop) only a
symbol that makes an estimate counts for the vote. The step stores as B
the phase interpolated at the old centre, which is the new boundary, so
that the decision after the step spans one symbol. A step taken in the
slot that completes a sync word comes too late for that word and is taken
back, so the header starts at the centre that found it.

**EDR payload.** With r the residual of the DPSK decision (below) and s the
sign of the decided change's sine (+1 for codes 1 to 3, -1 for 5 to 7, 0
for 0 and 4), the error is ``e = E' s - E s'`` with ``E = clamp(r >> 4, -8,
7)`` and the primed values those of the last symbol. E is 0 at n = 73,
whose change is taken from the guard's last centre and so still spans the
switch's move. t moves by ``-clamp(2 e, -96, 96)`` on symbols that hold the
carrier.

**Switch to EDR.** The guard sums the residuals of sync changes 6 and 7
(centre indices 70 and 71), each ``(c - 256 x) >> 3`` with c the change
and x the expected code, into the 7-bit saturating sum S, and the switch
moves t by ``-3 S``. A sync sequence that arrives late by a fraction of a
sample gives a positive S. The two changes and the scale are fitted to the
centre at which the EDR timing loop settles (model run M5).

Frequency loop
~~~~~~~~~~~~~~

F has 9 bits, signed (+-125 kHz), and saturates.

- GFSK modes: on a symbol that counts for the timing loop, F grows by
  ``(D + 8) >> 4`` (D / 16 to the nearest) when the bit just decided differs
  from the bit before it. Transitions alternate in sign, so the modulation
  cancels, and the rounding lets the loop settle on the offset.
- In search F is held in 7 bits as ``(F + 2) >> 2``, saturated, and a
  decision change of 3 pi/4 or more (``|D| >= 768``), which no GFSK symbol
  makes, clears it.
- Offset estimate in search. The transitions only cancel the modulation once
  the decisions are right, and from about 40 kHz an offset alone decides the
  weak bits of the preamble. So from a low symbol on, F is taken from the
  carrier itself. The change ``d = p - P`` is taken with p the phase of the
  newest sample and P that of the sample four before it (two symbols).
  Over the unmodulated carrier ``4 d`` is the offset, and over the
  alternating preamble too, at any timing, but not over a window that
  holds the preamble's start, where it is off by up to a quarter of h
  turns. An estimate is made when the carrier is on this symbol and on the
  one before it with move 1, there is no raise between them, ``|d|`` is at
  most 48 (94 kHz) and P's sample is at most one octave weaker than the
  next sample read (its magnitude level, the leading one's place less one,
  at most 15, is less than 2 below that of the next ``s1``). On a lowered
  pair p is the phase of ``s0``. While the channel filter fills, its
  output passes the prototype's negative outer lobes and can stand half a
  turn from the carrier's phase, or on its way to it, already above
  ``cfg_carrier_thr`` but far weaker than the carrier. The two limits keep
  out most such samples, and the level rule below replaces an estimate
  over the others.
- Each estimate has a level, the lower of the magnitude levels of its two
  newest ``s1``. An estimate whose level is at least 2 above that of the
  last estimate made drops the earlier ones and counts as the first since
  the low symbol, and the marker goes back to the newest place, so that
  the symbol counts as the first modulated one if its ``|fb|`` or ``|fc|``
  with the new F exceeds 40. GFSK has a constant envelope, so an estimate
  over the carrier or the preamble replaces one over the filter's onset.
- An estimate that lies within 12 of the last one made (23 kHz) gives
  ``F = 2 (d + d')``, the mean of the two. Otherwise it gives ``F = 4 d``
  if it is the first since the low symbol or comes before the modulation
  has moved the marker by more than two places, and F holds if not. The
  result replaces F for the symbol's own decision, timing error and vote,
  and the transitions do not move F meanwhile. An estimate with ``|D| >=
  768`` clears F and counts as none.
- The estimates go on while the carrier is unmodulated and for three
  symbols after the first one, with an estimate made before or on it,
  whose ``|fb|`` or ``|fc|`` exceeds 40. Two estimates that agree, both
  made after that symbol, end them at once. Estimates on the preamble's
  start can agree with each other, but the next ones, over the
  alternating bits, are exact and replace them. The preamble and the
  first sync bit alternate for five bits, so with a carrier lead long
  enough for the filter to fill the last estimates lie within them and the
  sync word is decided with the offset removed (model runs M7 and M10).
- In guard F holds, so the header's estimate reaches the EDR payload.
- EDR payload: F moves by one unit towards the residual r, on symbols that
  hold the carrier, from the first payload symbol on.

Modes
~~~~~

**Search.** The 63 stored decisions and the new one form the 64-bit window,
bit 0 the oldest, in air order. The window is a sync word when its syndrome
modulo g(D) equals that of the PN overlay (Bluetooth Core Specification v5.4,
Vol 2, Part B, Section 6.3.3.1), a fixed XOR of 64 bits into 34. On a match
the lane pulses ``syncL_found``, asks for the sync record, enters header mode
and starts the accumulator with the last 32 window bits. The capture count n
counts the bits decided since the sync word, and the centre of a slot is
symbol n of the capture counted from the first trailer bit, so the centre
runs one symbol ahead of the bit it decides.

**Header.** Each symbol adds one decision. A data record leaves when 32 bits
are held. At n = 58 the trailer and header are complete, 26 bits are held,
the header-end record is asked for and the lane enters guard mode.

**Guard.** Decisions keep going into the accumulator, because a BR payload
follows the header directly. The EDR reference symbol is centred 5.25 to
5.75 us after the header end, within half a sample of centre index 63 on
the GFSK grid, so one candidate suffices. Its phase is the phase
interpolation ``p0 + ((p1 - p0) m + 8) >> 4``, and its change c over the
last centre is scored for centre indices 64 to 72 (sync changes 0 to 8):
a match is a change that turns the expected way (c >= 0 for +3 pi/4, c < 0
for -3 pi/4), and at index 72 also by more than 112 degrees (``|c| >=
640``), which no GFSK symbol reaches. At n = 72 the capture switches to
EDR payload when the score reaches ``cfg_edr_thr`` (9 needs every change)
and ``cfg_edr_en`` is set, dropping the guard bits and moving the centre by
the sync sum. Otherwise it goes on as BR payload with every bit kept.

**EDR payload.** The slot at n = 73 takes sync change 9 as the reference of
the first payload symbol and adds no bits. From n = 74 on each symbol adds
the 3-bit code of ``c = 8 (phase(y) - C) - F``, code bit 0 first, for both
EDR rates; C is the phase of the last centre. The code is the nearest one
to c once the boundary between the two codes around c is moved by a bias:

- ``k = (c >> 8) mod 8``, the code just below c;
- ``b = ((A[m] W[k] + 4) >> 3) + B[m] s' + ((C[m] V[k] F + 512) >> 10)``,
  with W = (3, 7, 7, 3, -3, -7, -7, -3) and V = (7, 3, -3, -7, -7, -3, 3,
  7) the mean sine and cosine of codes k and k + 1 in eighths, s' the sign
  of the last change (Timing loop), A, B and C the tables below, read at
  ``clamp(m, 0, 15)``;
- ``code = ((c - b + 128) >> 8) mod 8``.

The linear interpolation at fraction m reads the centre's phase turned by
the two neighbouring changes, so that the measured change is off by about
``-2 a sin(c) + a sin(c') + a sin(c'')`` (c' the last change, c'' the next),
with a largest at mid fraction; at the samples the prototype's
pre-emphasis gives the same form with the opposite sign. At a carrier
offset the channel filter is no longer symmetric about the signal, and
each centre is turned further by an amount that follows F and the cosines
of the changes around it. The bias takes out the known terms, the change's
own sine, the last change's sign and F times the change's own cosine. The
next change is not known when the code is decided, so its term stays in
the error, about 25 in 1/8 LSB rms at m = 8 (model run M10). The tables are
fitted per TAPS by least squares on the model's draws 1 to 20 with offsets
up to 75 kHz and clock errors up to 20 ppm (``model/edr_window.py --bias
--offset 75e3 --ppm 20``). The residual ``r = c - 256 code`` modulo 2^11 is
kept without the bias for both loops.

.. list-table:: Decision bias, 1/8 LSB, by fraction m = 0 to 15
   :header-rows: 1

   * - TAPS
     - table
     - values
   * - 4
     - A
     - 14, 2, -7, -16, -23, -28, -32, -35, -37, -35, -33, -29, -22, -14, -7, 5
   * - 4
     - B
     - -5, 0, 3, 7, 9, 11, 13, 14, 14, 13, 13, 11, 8, 5, 2, -3
   * - 4
     - C
     - 3, -2, -6, -7, -8, -12, -13, -13, -14, -12, -13, -12, -10, -7, -5, 0
   * - 5
     - A
     - 28, 16, 6, -2, -9, -14, -19, -21, -24, -21, -19, -15, -8, -1, 7, 19
   * - 5
     - B
     - -11, -6, -3, 1, 3, 6, 7, 9, 9, 8, 7, 5, 2, 0, -3, -8
   * - 5
     - C
     - 10, 5, 2, -1, -1, -5, -6, -7, -7, -6, -6, -5, -3, -1, 3, 6
   * - 6
     - A
     - 31, 19, 10, 2, -5, -11, -15, -18, -21, -18, -15, -12, -5, 2, 10, 21
   * - 6
     - B
     - -12, -8, -3, 0, 2, 5, 6, 7, 9, 7, 5, 4, 1, -2, -4, -9
   * - 6
     - C
     - 11, 7, 4, 1, 1, -2, -5, -3, -6, -6, -5, -3, -1, 0, 4, 8

**BR payload** adds the symbol's decision.

**End.** A capture ends when ``cfg_loss_len`` symbols in a row are low (0
counts as 4), and the symbol that completes the run adds nothing. At
``cfg_loss_len`` 2 a capture ends about 5 us after its signal (the filter's
tail and the low symbols), and a packet whose carrier starts sooner on the
channel joins the open capture. A capture also ends with the symbol at n =
``cfg_max_sym`` (0 counts as 4096), which adds its bits. At n = 72 the end
comes before the switch to EDR, so the capture keeps its 72 GFSK bits. The
end modes (5 after GFSK, 6 after EDR) take no bits, run no loop
and ask for the records still owed, then for the end record. Its grant
returns the channel to search with an empty window, F kept, the centre in
the middle of the pair and alignment 0.

Records and grants
~~~~~~~~~~~~~~~~~~

Every symbol of a capture asks for the first of these that applies:

1. the pending header record, the sync record while n < 58, else the
   header-end record (count 26, data bits 31:26 zero);
2. a data record when 32 or more bits are held, EDR data in EDR payload and
   its end mode, BR data otherwise;
3. in an end mode, the end record with the bits held.

The data is accumulator bits 31:0, bit 0 first in air order. A granted
request takes its 32 bits (26 for the header end) out of the accumulator. A
refused one keeps them, sets the retry flag and asks again with the same
record at the channel's next symbol, with ``rqL_retry`` set. The lane carries
the refused outcome to the grant in cycle 21 and forms the granted one there
from it, the request type and accumulator bits 33:28, then writes back the
one that the grant picks.

The capture's order (retried requests first, lane 0 before lane 1) refuses a
request at most twice in a row, so the accumulator needs 40 bits in EDR
payload (34 bits, refused twice at three bits a symbol), 34 in header and BR
payload, and 28 in guard (the header-end record refused twice). ``lane``
asserts in simulation that no capture holds more bits than its mode's
accumulator.

State layout
~~~~~~~~~~~~

Every mode's worst case fits. ``python3 model/lane.py`` checks that no
field overlaps another or leaves the 96 bits. Signed fields are two's
complement. t is stored as ``((t + 128) >> 1) - 128`` modulo 256 (1/128
sample) in capture modes and ``((t + 128) >> 4) - 16`` modulo 32 (1/16
sample) in search, so that a zero field is the middle of the pair.

.. list-table:: Search (mode 0)
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - mode
   * - 7:3
     - t, 1/16 sample
   * - 8
     - lock: an acquisition step was taken
   * - 10:9
     - move
   * - 11
     - vote
   * - 18:12
     - (F + 2) >> 2, signed
   * - 25:19
     - B >> 1
   * - 32:26
     - L >> 1
   * - 95:33
     - window, the last 63 decisions, bit 95 the newest; during the offset
       estimate, bits 58:33 as below

A low symbol leaves only a marker, a 1 in window bit 62 (state bit 95), and
clears the rest of the window. While the carrier is unmodulated the marker
stays there, and after that it moves down with the decisions, so the offset
estimate runs while window bits 58:26 (state bits 91:59) are clear, and the
carrier counts as unmodulated while bits 61:26 are. Until the marker has
moved about 36 places no decision reaches bits 25:0, which meanwhile hold:

.. list-table:: Window bits 25:0 during the offset estimate
   :header-rows: 1

   * - state bits
     - field
   * - 39:33
     - P >> 1, the phase of the sample four before the newest (the last L)
   * - 40
     - P can be used: the symbol that wrote it held the carrier with move 1
       and no raise, and its ``s1`` is less than two levels above P's
   * - 41
     - an estimate has been taken since the low symbol
   * - 48:42
     - d of the last estimate made, signed
   * - 52:49
     - magnitude level of the last ``s1``
   * - 53
     - the estimates have ended on two that agree
   * - 54
     - the last estimate was made after the first modulated symbol
   * - 58:55
     - level of the last estimate made

State bits 95:64 arrive three stages after bits 63:0 (Pipeline), so the lane
forms the decision change, the timing error and fb and fc both with F and
with the estimate, and picks one once the marker's region is known.

.. list-table:: Header, BR payload and end after GFSK (modes 1, 3 and 5)
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - mode
   * - 10:3
     - t, 1/128 sample
   * - 12:11
     - move
   * - 21:13
     - F, signed
   * - 29:22
     - B
   * - 37:30
     - L
   * - 39:38
     - carrier-loss count
   * - 40
     - retry
   * - 41
     - header record pending
   * - 42
     - last decision
   * - 54:43
     - n
   * - 60:55
     - bits held
   * - 94:61
     - accumulator, 34 bits, bit 61 first in air order
   * - 95
     - unused, 0

.. list-table:: Guard (mode 2)
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - mode
   * - 10:3
     - t, 1/128 sample
   * - 12:11
     - move
   * - 21:13
     - F, signed
   * - 28:22
     - B >> 1
   * - 35:29
     - L >> 1
   * - 42:36
     - C >> 1, the interpolated phase of the last centre
   * - 44:43
     - carrier-loss count
   * - 45
     - retry
   * - 46
     - header record pending
   * - 47
     - last decision
   * - 51:48
     - n - 58
   * - 56:52
     - bits held
   * - 84:57
     - accumulator, 28 bits
   * - 88:85
     - sync score
   * - 95:89
     - sync sum S, signed

.. list-table:: EDR payload and end after EDR (modes 4 and 6)
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - mode
   * - 10:3
     - t, 1/128 sample
   * - 11
     - the next slot holds no symbol
   * - 20:12
     - F, signed
   * - 28:21
     - C, the phase of the last centre
   * - 32:29
     - E of the last symbol, signed
   * - 34:33
     - s of the last symbol, signed
   * - 36:35
     - carrier-loss count
   * - 37
     - retry
   * - 49:38
     - n
   * - 55:50
     - bits held
   * - 95:56
     - accumulator, 40 bits

At a change of mode the fields move to the new layout: the sync word starts
the header with the full-width phases and F of the symbol, the guard keeps
the high seven bits of each phase, and the switch to EDR keeps n, F and t
and puts the guard's last centre phase in C.

Open points
~~~~~~~~~~~

- The packets case, with all 79 channels on air at equal power during the
  headers, leaves 5 sync words missed in the model and on RTL at TAPS 5
  (channels 5, 13, 39, 73 and 77; model run M9). The timing loop's
  acquisition under neighbour leakage of about 16 dB is the cause (run
  M1).
- Of isolated packets in the model's draws, 1 in 24,000 that switch on
  fast and 1 in 85,320 of the earlier draws are missed (model runs M9 and
  M10). In the first every sample of the onset is at the carrier's level,
  and the timing loop's step on the first estimate, over the preamble's
  start, takes the lane to about 0.4 symbol off (t = 160), where a second
  vote falls short of its contrast until the first sync bit is decided
  wrong. In the second a 1 between two 0s in the sync word falls on a
  lowered pair whose boundary reads only +44 even with the missing sample.
- The EDR decision does not take out the next change's part of the
  interpolation error, about 25 in 1/8 LSB rms at mid fraction (model run
  M10). No code of a clean isolated packet in the model's draws is wrong,
  but a change between two large ones can be turned by more than half a
  code, as in a 90 degree change between changes of 180 and -135 degrees
  that read 29 degrees off before the bias in a draw whose packets overlap
  and clip.
- Captures are held exact only while the neighbouring channels are quiet
  after the headers; with a neighbour on air at about the same power during
  the payload, captured bits can be wrong.

Verification
------------

The reference model in ``model/`` is written from this specification. Its
generator writes the stimulus and the expected results of each bench run into
``tests/cases/NAME/``. The self-checking testbench in ``tb/`` is written from
this specification and the interface notes.

Case files
~~~~~~~~~~

Every file is text with one hexadecimal word per line, read with
``$readmemh``. A case folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - words
     - contents
   * - ``adc.hex``
     - 16 bits
     - line n is driven at the (n + 1)-th rising edge at which ``rst_n`` is
       high, so lines 0 and 1 are never taken and line i + 2 holds converter
       sample i (I in 7:0, Q in 15:8)
   * - ``run.hex``
     - 32 bits
     - line 0 the number of lines of ``adc.hex``, line 1 the raw channel or
       ``ffffffff``, line 2 the number of packets in ``expect.hex``, line 3
       the AGC code or ``ffffffff``, and in a reset case line 4, the
       ``adc.hex`` line at which ``rst_n`` is asserted
   * - ``apb.hex``
     - 32 bits
     - pairs of lines, byte address then data, written in order after
       ``presetn`` is released; ends with address ``ffffffff``
   * - ``expect.hex``
     - 32 bits
     - the packets sent, one block each (below)
   * - ``raw.hex``
     - 32 bits
     - raw, rawdrift and burst cases only: the raw channel's samples,
       ``s0`` and ``s1`` of each symbol slot, from the first symbol with
       valid channelizer output

The burst case moves the raw channel during the run, so its ``raw.hex``
holds one run for each raw channel in turn: the converter sample at which
the bench writes the run's channel into CTRL (0 for the first, whose channel
is in ``apb.hex``), a word with the channel in bits 31:24 and the number of
sample pairs in bits 23:0, then the pairs, ``s0`` first. The drift and
align cases resample each packet for a symbol clock 40 ppm slow or fast
against the sample clock, from the packet's first sample, the rawdrift case
its packet for 1,000 ppm slow and the slip case its three fast packets for
2,500 ppm. The offset case gives each packet
its own symbol clock error within 20 ppm, carrier offset within 75 kHz,
modulation index from 0.28 to 0.35 and 0.5 to 2.5 us of carrier ahead of
the preamble, and the clean case has EDR packets with ideal carrier and
clock over every start phase and the whole guard range. Both put each
channel on air alone, at 10 LSB with 0.3 LSB of noise, and
``model/check_taps.py`` runs them through the model at TAPS 4, 5 and 6. In
the realign case the lines from line 4's value on are the stimulus after the
release of ``rst_n``, counted as a fresh start, and ``expect.hex`` holds only the
packets after the release.

A packet block in ``expect.hex`` is: a word ``{channel[7:0], kind[3:0],
4'b0, payload_bits[15:0]}`` with kind 0 for BR, 1 for EDR 2 Mb/s and 2 for EDR
3 Mb/s; the expected sync record data; the 58 trailer and header bits in two
words (bits 0 to 31, then 32 to 57); then the payload bits, 32 to a word, bit
0 first. An EDR payload is given as its 3-bit phase codes in air order, code
bit 0 first, the code being the phase change rounded to a multiple of pi/4
(counter-clockwise positive) modulo 8. A packet counts as exact when a sync
record with that data is followed on its channel by exactly those header bits
and then by those payload bits, as a prefix of the data that the channel
sends before its end-of-capture record.

Bench runs
~~~~~~~~~~

The bench has twelve runs, listed in ``design.json``. Each ends with
``BENCH PASS`` or ``BENCH FAIL``, and a run with ``+then`` resets both domains
and runs a second test. Both tests count towards the run's one verdict, and
an open item in the sign-off list covers a whole run. A test is therefore
chained only onto a test that passes.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - ``+test=workload``
     - workload
     - every packet exact on all 79 channels, no loss, the counters;
       ``FIGURE cycles``, ``channels`` and ``dropped``
   * - ``+test=packets``
     - packets
     - every packet exact with all neighbours on air, header end at bit 58
   * - ``+test=raw +then=burst``
     - raw, burst
     - raw samples bit for bit, also with the raw channel moved through
       79-record bursts
   * - ``+test=timewrap +then=drift``
     - timewrap, drift
     - times across the 16-bit wrap, long packets with 40 ppm clock error
   * - ``+test=stall +then=strong``
     - stall, strong
     - a 100 us stall at full load: loss records, gap flags, drop count and
       the time record; one channel 18 times stronger than the rest
   * - ``+test=apb``, seeds 1 and 2
     - workload
     - reset values, every register and unmapped address, enable bursts in
       mid-traffic, two passes with complementary enables
   * - ``+then=clean +also=acquire`` on seed 1
     - clean, acquire
     - 2-DH1 and 3-DH1 with ideal carrier and clock over every start
       phase and the whole guard range, every code exact; packets whose
       acquisition meets the filter's onset, a standing vote and moves in
       the sync word, each caught and exact
   * - ``+then=offset +also=weak`` on seed 2
     - offset, weak
     - BR and EDR packets up to 75 kHz off their channel, modulation index
       0.28 to 0.35, clock errors up to 20 ppm, short carrier leads; weak
       packets in noise whose acquisition meets a pair read one sample
       later or a vote cast while the loop moves the lane
   * - ``+test=resets``, seeds 1, 2 and 3
     - workload
     - rst_n alone, presetn alone and both together, one per seed: in
       mid-traffic with a full pass after, and the reset sweep
   * - ``+then=align +also=transient`` on seed 1
     - align, transient
     - long EDR packets at 40 ppm through every alignment, every packet
       exact; packets led by a weak turn-on transient away from the
       carrier's phase, each caught and exact
   * - ``+then=realign +also=edroffset`` on seed 3
     - realign, edroffset
     - a rst_n pulse in a packet held at alignment 2, then packets from the
       first channel samples after it; EDR packets 64 and 74 kHz off with
       converter parts at full scale, every code exact
   * - ``+test=agc``, seeds 1 and 2
     - agc
     - ``adc_agc`` and AGC_CODE against the window rule, a window change
   * - ``+then=rawdrift`` on seed 1
     - rawdrift
     - raw records of a 1,000 ppm packet whose alignment rises and falls,
       equal to ``raw.hex`` from the first, and the packet exact
   * - ``+then=slip`` on seed 2
     - slip
     - three packets 2,500 ppm fast that each lose one symbol: one gap flag
       on each of their channels at the record the case gives, their bits
       exact up to it, and the other packets exact

A case without a test of its own runs through one generic test, named in the
bench's case table: every packet exact, no loss, the counters. If its
``run.hex`` has a line 4, the bench holds ``rst_n`` low for 100 ns from
just before the edge that would take that ``adc.hex`` line, drives the lines
from there on as a fresh start, and checks that every channel then begins
with a sync record.

An entry can also ask for the raw check of the raw test, in which every raw
record names the raw channel and the raw records begin with the lines of
``raw.hex``. For a case with lost symbols the entry names the channels and
the index of the one flagged record on each, counted from the channel's sync
record as 0. Those packets are not held to be exact, because their bits
shift from the lost symbol on. Their sync record and every bit of the
records ahead of the flagged one must equal ``expect.hex``, the flagged
record must be a data record of the packet's modulation, and no record of
any other channel may carry the gap flag.

**Reset sweep.** Each resets run holds its reset low for exactly 100 ns, the
minimum of both resets at the func periods, once in every clk cycle and once
in every pclk cycle of one configuration transfer and of one status
transfer. The configuration transfer is the one that a CTRL write starts.
Its length is measured at the ports before each reset, from the completing
edge of a CTRL write to the first of back-to-back STATUS reads that shows
neither busy nor pending, and the reset then falls into a later transfer
started a multiple of 100 ns later, in the same phase of both clocks. The
status transfer is the first after a release of ``rst_n``, which starts at
clk edge 3 or 4, and the sweep covers 17 clk and 12 pclk cycles from edge 3.

Every reset of the sweep starts from its own random state:

- a random configuration with raw mode on a channel A, and the converter
  at a random line of the workload case;
- pclk at a new random phase to clk, with its edges kept 0.3 ns from the
  clk edges;
- CTRL written in turn with raw channels B and A, each with a bit that the
  other lacks, and the channel enables with their complement, back to back
  up to the reset, and through it for ``rst_n``;
- an APB access whose setup cycle starts at the release.

The raw records show the clk copy of CTRL, so after each reset the bench
checks that every raw record names A or B and none a mixture, and that no
valid beat leaves while ``rst_n`` is low. After ``rst_n`` alone the access
must complete at edge 2, raw records must resume after the channelizer has
refilled with the last CTRL written, and REC_COUNT, DROP_COUNT and TIME_NOW
must count from the release. After ``presetn`` the access must complete at
edge 4 with STATUS 0x0000_0004, every status word must read 0 until
STATUS.valid is 1, every register must read its reset value, and once the
reset values have reached clk no raw record may follow. After both resets
no raw record may follow the release at all.

Size
----

The plan counted about 37,000 logic cells at TAPS = 5. The block is
synthesized in the project's settings, with every module kept, and counted
per unit (runs/ records on synthesis S6 and S7). These figures replace the
estimate as the block's size. The ceiling of 76,000 cells in the limits
stands. The TAPS 5 columns are run S7, with the interpolating lanes that
read each state slice when they need it and the six-frame corner turn. The
TAPS 4 column is run S6, before either of them.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - TAPS 5 (S7)
     - TAPS 4 (S6)
     - flops at TAPS 5 (S7)
   * - ``adc_if`` and ``agc``
     - 0.8k
     - 1,237
     - 1,237
     - 193
   * - ``pfb``
     - 11k
     - 13,053
     - 10,809
     - 1,338
   * - ``fft80``
     - 11k
     - 21,697
     - 21,486
     - 4,102
   * - ``cturn`` and ``chstate``
     - 0.6k
     - 1,752
     - 842
     - 721
   * - lanes
     - 2 x 5.5k
     - 23,648
     - 15,172
     - 3,664
   * - ``capture``
     - 1k
     - 2,315
     - 2,343
     - 799
   * - register file, crossings, time base
     - 1.5k
     - 2,218
     - 2,161
     - 998
   * - total
     - 37k
     - 65,920
     - 54,050
     - 11,815

The first synthesis had 63,870 cells at TAPS 5 and 61,242 at TAPS 4. Its
carry-save trees took rows padded with constants into kept modules, where
synthesis could not fold them, and a tie cell drove over 1,100 pins in each
5-point engine. The trees now take only the bits that vary (see FFT).

The FFT holds about 4,100 flops against about 3,000 budgeted, most of them
in the two 29-word stores. By the size rule TAPS 4 comes nearest 38,000,
2,426 cells below TAPS 5. With the interpolating lanes and their prototype,
TAPS 4 still loses function in both the model and the bench: the packets
case misses 19 sync words at TAPS 4 against 7 at TAPS 5, and the model
loses one stall packet more (runs M1, L2 and L3). TAPS therefore stays at
5. The count stays about 1.7 times the plan's 38,000 and is listed as
open.

Each lane takes about 11,800 cells against 5,500 planned. The CORDIC
(4,450 cells) and the update (5,100) hold most of them, and 1,832 flops
keep the eleven symbols in flight. Before run S7 the lanes carried every
state bit from the symbol on and both candidate write-back words to the
grant, with 12,803 cells and 2,690 flops each.

Floorplan
---------

The ten macros stand in three columns at the west and one stack at the
east edge. Data flows west to east: converter pins and ``adc_if`` at the
west edge, the filter bank between its history banks, the FFT in the band
and round the middle frame macro, the corner turn beside its frames, the
lanes between the frames and the state stack, and capture in the corner
under the stack, beside the capture pins. ``flow/floorplan.tcl`` finds
every macro and port by name and derives every position below from the
netlist and the kit's views, with its settings in ``flow/settings.tcl``.
Figures are those of ``make place`` on the RTL of 18d9a2a, synthesized with
the speed script, from the reports in ``build/flow/btrx/reports``
(``floorplan.txt``, ``units.txt``, ``cell_area.txt``,
``reserved_tracks.txt``, ``scan_chains.txt``, ``global_place.txt``,
``place.txt``), run P5.

Run-time kit
~~~~~~~~~~~~

``make platform`` (``flow/platform.tcl``) applies the manufacturability rules
to copies of the kit's views in ``build/flow/platform``:

- ``padded_masters.txt`` lists the 192 masters with five or more signal pins,
  counted in the kit's LEF and checked against the slow Liberty.
  ``padding.tcl`` gives each one site on both sides, in global and detailed
  placement. ``conb_1`` gets the same padding, because beside some cells it
  breaks npc.2 in the kit's deck.
- The SRAM LEF copies carry ``ANTENNAGATEAREA 0.06`` on every input pin (57
  and 59 pins), so that antenna repair sees the nets into the macros, and
  have the met4 obstruction opened at the supply stripe ends (below).
- The SRAM Liberty copies drop the 0.04 ns transition limit of ``addr0``,
  ``wmask0`` and ``addr1``, which no kit cell meets. The SDC's 1.5 ns holds
  those pins.
- The rule ``clock_trunk``, 0.6 um (twice the minimum width) on met3 and met4,
  is created in the floorplan database for the clock trunks.

Both SRAMs take their supplies on four met4 stripes at their west and east
edges, tied by met3 rings. In the macro's own coordinates (W its width, H its
height):

.. list-table::
   :header-rows: 1

   * - net
     - stripes (x, um)
     - y extent (um)
   * - ``vssd1``
     - 1.36 to 3.10 and W - 3.10 to W - 1.36
     - 1.36 to H - 1.36
   * - ``vccd1``
     - 4.76 to 6.50 and W - 6.50 to W - 4.76
     - 4.76 to H - 4.76

The LEF encloses the stripe ends in its met4 obstruction, but the GDS holds
no met4 within 0.3 um of a stripe between its end and the macro edge. The
copies open the obstruction over that area, the stripe's width plus 0.3 um on
each side, at all eight ends, and ``flow/sram_openings.py`` checks the GDS on
every run.

Core size
~~~~~~~~~

Utilization is the standard-cell area after scan (every flop counted as its
scan twin, without taps, fill or padding) over the core less the macros and
their 40 um keep-out channels. The core was sized for 45 % with the first
arrangement, two rows flush with the north and south edges, and is fixed
since the RTL freeze. The arrangement below keeps the macros about 18 um off
those edges, so their channels take more of the core: the current netlist
starts at 47.8 % (47.0 % with the macros 11 um off, as up to run R12).
Without ``core_size`` the script would size
the core as before: the width from the 1.5 to 1 aspect, rounded so that the
stack stands on the strap lattice at the east edge, and the height from the
utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area as synthesized
     - 764,199 um2
   * - cell area with scan flops
     - 838,498 um2
   * - core
     - 2,567.72 x 1,675.52 um (aspect 1.532)
   * - free area (core less macros and channels)
     - 1,755,346 um2 (1,782,322 um2 with the macros 11 um off the edges)
   * - utilization
     - 47.8 % (47.0 %)
   * - die
     - 2,648.68 x 1,757.12 um

The starting estimate of 2,370 x 1,580 um assumed 0.48 mm2 of cells. The
netlist is 1.56 times that, mostly ``fft80``, so the core grew with it. The
width is rounded to the strap lattice, which leaves the aspect at 1.53.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flops
   * - ``u_fft``
     - 28,254
     - 335,238
     - 4,114
   * - ``u_pfb``
     - 13,856
     - 152,452
     - 1,477
   * - ``u_lane_0``, ``u_lane_1``
     - 7,525 and 7,575
     - 86,612 and 86,935
     - 1,304 each
   * - ``u_capture``
     - 2,391
     - 33,994
     - 798
   * - ``u_agc``, ``u_apb_regs``
     - 1,213 and 1,162
     - 10,246 and 17,777
     - 170 and 565
   * - ``u_cfg_cross``, ``u_timebase``
     - 657 and 348
     - 10,795 and 3,151
     - 372 and 57
   * - ``u_cturn``, ``u_chstate``
     - 518 and 319
     - 7,616 and 5,461
     - 253 and 192
   * - ``u_adc_if``, resets, top
     - 42
     - 708
     - 27

Padding costs 5.7 %. Synthesis maps the adders to ``xor3`` and ``maj3``
(four pins, no padding), so of the padded masters only the scan flops occur
in numbers: ``sedfxtp_1`` (4,884, 36.28 um2, 38.79 padded), ``sdfxtp_1``
(4,175, 26.28 and 28.78) and ``sdfrtp_1`` (1,267, 31.28 and 33.78). The
four-input and AND-OR gates that the review feared (``a22oi_1`` 7.51 to
10.01 um2, ``o22ai_1`` and ``nand4_1`` 6.26 to 8.76) number a few hundred
each. The die adds a margin
of 40.48 um in x and 40.80 um in y, on the site and row grids, which is the
outer keep-out channel of the macros that stand flush with the core edge, so
no short rows without taps remain beside them.

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 18d9a2a, the last change to ``rtl/``, and the
outline with it. It is the outline that the floorplan script derives from
that netlist for 45 % utilization:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,648.68 x 1,757.12 um, 4,654,049 um2 (4.654 mm2), aspect 1.51
   * - core
     - 2,567.72 x 1,675.52 um, 4,302,266 um2
   * - die margin
     - 40.48 um in x, 40.80 um in y

``core_size`` in ``flow/settings.tcl`` holds the core at this size, so a
later netlist no longer moves it. The die area is the figure for a goal on
``die_area_um2`` in the limits. A later RTL change needs a reason from a
report, a review finding or a failing test, and its commit names it.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in three columns from the west edge and one stack at the
east edge. ``flow/floorplan.tcl`` finds them by master and instance name
and places them by coordinates from these rules.

.. code-block:: text

                 north: APB pins between u_frame_0 and u_state_0
   +------------------------------------------------------------------+
   | [hist_0]  [hist_1]  [frame_0]   apb_regs  lanes   [state_0]      |
   |                                            lanes                 |
 W | adc  pfb      fft   [frame_1]  fft  cturn  lanes   [state_1]      | E
   |                                            lanes                 |
   | [hist_2]  [hist_3]  [capbuf ]              lanes   [state_2]      |
   |                                 capture                 cap_* ---|
   +------------------------------------------------------------------+
                 south: scan pins under the stack

- The columns start flush at the west core edge, 529.92 um apart (9 strap
  pitches), which leaves 50.14 um between neighbours. The history banks
  take the first two, and the third holds ``u_frame_0`` at the top,
  ``u_frame_1`` in the band and ``u_capbuf`` at the bottom. The gaps
  between the columns line up from south to north.
- The lowest and highest macro of each column stand at least 16.32 um
  (six rows) from the south and north core edges, 17.90 and 18.12 um after
  the snap below, not flush with them. Every SRAM used here has data pins
  on both horizontal edges (the history banks read on both ports, the
  others write on one and read on the other), so each edge needs rows for
  its read registers or for the logic that drives it. Flush with the edge,
  the far edge's read registers stood up to 700 um from their pins in run
  R4. With 10.88 um, up to run R12, only two rows were left over those
  macros after the halo. They held the read registers, the pin buffers,
  the clock leaves and the antenna diodes, were full after the
  ECO, and its pin buffers and diodes landed up to 265 um from their pins.
  Four rows take them at 29 to 41 % after the global route (run P7).
- The state macros stand in one stack on the last lattice column that fits
  at the east edge (x = 2,101.41 um, 27 um from the edge), from 16.32 um
  under the north edge downwards, with one shared keep-out channel (44.1 um
  after the snap below) between neighbours. The lane region lies west of the
  stack and takes the channels round the state macros, so it borders the
  read and the write edge of every one of them. Gaps wide enough for lane
  logic (run P4, 154.5 um) need a channel on each side, which took another
  45,000 um2 out of the free area and left the placed utilization over the
  plan's bound.
- The corner under the stack (383.6 um tall) is meant for ``u_capture``,
  between the lane region, the east side of ``u_capbuf`` and the capture
  pins, so that no lane-to-capture net crosses a macro. Global placement
  does not yet put it there (Placement).
- Port 0, the busier one, faces the band of its column: north for the
  lowest macro (MX or R180), south for the others (R0 or MY). The stack
  faces port 0 south throughout, so that each channel between two of them
  holds the write bus of the macro above and the read bus of the one below. No macro is turned.
- Every macro shares one x phase against the reserved met4 tracks, so that
  the strap lattice lands on its stripes. The script takes the phase that
  keeps both landing straps clear of the reserved tracks and puts the fewest
  used met4 pins on them, and gives each macro the better of its two x
  mirrors. The phase is 0.13 um.
- Every top edge lies 0.8 um above a multiple of the 6.9 um global-route
  cell, where macro edges routed.

.. list-table::
   :header-rows: 1

   * - macro
     - x, y (um)
     - orientation
     - pins on a reserved track
     - pins beside one
   * - ``u_hist_0``, ``u_hist_1``, ``u_frame_0``
     - 40.61, 570.53, 1,100.45; 1,307.60
     - MY
     - 18 each
     - 27 each
   * - ``u_hist_2``, ``u_hist_3``
     - 40.61, 570.53; 51.80
     - R180
     - 18 each
     - 27 each
   * - ``u_frame_1``
     - 1,100.45, 686.60
     - MY
     - 18
     - 27
   * - ``u_capbuf``
     - 1,100.45, 53.46
     - MX
     - 13
     - 20
   * - ``u_state_0``, ``u_state_1``, ``u_state_2``
     - 2,101.41; 1,307.60, 866.00, 424.40
     - MY
     - 18 each
     - 27 each

"On a reserved track" means the pin overlaps the track's minimum wire,
"beside" that it comes within spacing of it. Each such pin needs an access
stub at the macro edge, and ``reserved_tracks.txt`` lists them with their
places.

Far-edge buses
^^^^^^^^^^^^^^

Before placement, each bus that leaves a macro edge was estimated as the
Manhattan length from the region planned for its logic to the centre of
the bus, round a macro where none of that region borders the edge. For
run R4's arrangement the lanes filled the band east of the FFT, north and
south of ``u_state_2`` and ``u_capbuf``.

.. list-table::
   :header-rows: 1

   * - bus
     - R4 arrangement (um)
     - this arrangement (um)
   * - lanes to ``u_state_0`` read / write
     - 705 round the macro / 40
     - 282 along the north rows / 322 in the upper channel
   * - lanes to ``u_state_1`` read / write
     - 705 round the macro / 40
     - 282 in the upper channel / 322 in the lower one
   * - lanes to ``u_state_2`` read / write
     - 40 and 40, from opposite strips 1,120 apart round the macro
     - 282 in the lower channel / 322 in the channel under it
   * - lanes to capture
     - up to 1,100, from the north strip round ``u_capbuf``
     - adjacent, at y = 384 um
   * - capture to ``u_capbuf`` write / read
     - 40 north and 40 south, 900 apart round the macro
     - 603 / 386 (then 1,220 to the pins, register to register)
   * - corner turn to ``u_frame_0`` write / read
     - 40 / 705 round the macro
     - 40 / 238 to the lane region
   * - corner turn to ``u_frame_1`` write / read
     - 40 / 705 round the macro
     - 40 / 278, both in the band

The state figures are from the lane region's main part at x = 2,061 um to
the bus centre, along a channel that the region includes. The capture
buffer's buses are the longest left: its write bus lies on the west half
of its top edge at the mirror with the fewest reserved-track pins, and its
read bus faces the south edge. Both ends of the read path to the pins are
registers with a whole period between them.

Keep-out channels
^^^^^^^^^^^^^^^^^

Every macro keeps a channel of 40 um, shared with a neighbour, and the
channels hold cells at 30 % density at most: the read registers, port
buffers, antenna diodes and a little logic. The floorplan cuts the union
of the channels into 43 disjoint rectangles and makes each a placement
blockage with a maximum density of 30 %, which global placement fills with
dummy cells (two blockages over one site would fill it twice). Rows run
through the channels above and below each macro and stop 5 um
(``macro_halo``) short of it, which keeps every rail via clear of the
supply-strap ends 4 um from the macro edges. Beside a macro they stop a
whole channel short: no strap of the lattice falls in the 50 um gaps
between the columns or east of the stack, and the grid generator's own
straps there lay on the reserved tracks (run P4). Taps stand every 14 um in
every row (27,280 taps).

Before global placement each read register of the SRAM wrappers, the only
load of its data output, is placed fixed in one of the two rows nearest
its pin, alternating between them in pin order, on the free site nearest
the pin. The timing passes of global placement resize some of them in
place, so they are placed again after it, then legalized with the rest.
The detailed placer takes every blockage that is not soft as hard, so the
channel blockages become soft before it, and placement removes them after
the last legalization, since the clock tree stage takes every blockage
left as a keep-out.

Pins
~~~~

Each interface takes the longest stretch of its edge with no macro within
two keep-out channels of that edge in front of it, and its pins are spread
evenly over the middle of that stretch, at most three tracks apart, on the
layer's tracks and never on a reserved met4 track. A pin in front of a
macro 18 um from the edge would have no room for its buffer.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - stretch
     - pins at
   * - converter, ``clk``
     - west
     - met3
     - the band between the history banks
     - y = 855.1 to 902.0 um
   * - capture stream
     - east
     - met3
     - under the state stack
     - y = 146.5 to 279.1 um
   * - APB, ``pclk``
     - north
     - met4
     - between ``u_frame_0`` and ``u_state_0``
     - x = 1,690.5 to 1,992.3 um
   * - test
     - south
     - met4
     - east of ``u_capbuf``, under the stack
     - x = 2,180.9 to 2,250.8 um

Clock pins sit amid their groups. On the east edge only the corner under
the stack is free, beside capture.

Reserved met4 tracks
~~~~~~~~~~~~~~~~~~~~

The reserved tracks lie at x = 0.46 + 3.68 k um from the die origin, every
fourth met4 track. A track is held free over its band of 0.45 um on either
side of its centre (a minimum wire and its spacing): routing obstructions of
the minimum wire's width cover it outside the macro outlines, and the router
keeps its own spacing to them. Where a used macro pin meets a band, the
first 2 um from the macro edge stay open for the pin's access stub. Power
straps and pins are placed off the bands.

An opening can still take a met4 jog of another pin along the macro edge
(two in each of R12 and R14's detailed routes). The ``tracks`` stage after
the ECO (``flow/tracks.tcl``) finds every met4 shape on a band outside the
macros that is not a stub of its own net's pin on that track, closes each
such crossing with an obstruction of the minimum wire's width on the
band's centre and routes its net again, up to three passes. It stops the
flow if a crossing or a router marker remains (trace T3). It is out of the
chain since R15 (``make tracks`` runs it alone): its detailed route, the
first of a new session on the ECO's database, lost wire pieces of nine
clock nets that it did not reroute, because the ECO's extractions encode
the wires anew before the router reads them (trace T4). The repair belongs
inside the ECO's own session, after its last route.

Of the 720 tracks, 112 cross the core from south to north: 13 in each gap
between the columns (x = 523.02 to 567.18 um and 1,052.94 to 1,097.10 um)
and 86 between ``u_capbuf`` and the stack (x = 1,785.26 to 2,098.06 um).
Another 29 run in the die margins and east of the stack. The macro edges
carry 438 pin stubs, 176 of them on a track and 262 beside one, as before,
since every macro keeps its per-macro counts.

Power grid
~~~~~~~~~~

- met1 rails, 0.48 um, in every row.
- met4 straps, 1.6 um, every 58.88 um for each net: VSS on the centre of
  the macros' west ``vssd1`` stripe and VDD 3.4 um east of it, on the
  ``vccd1`` stripe, both clear of the reserved bands. The straps are the
  block's supply pins. There is no met5.
- Where a strap meets a macro, a met4 bridge of the strap's width continues
  it through the keep-out channel and the opened obstruction onto the
  stripe's end, from each side where a strap reaches it, 40 bridges in
  all.
- Where a macro's met4 geometry meets a strap, pdngen ends the strap 0.6 um
  short of the macro, under the macro's signal pins. The floorplan pulls
  each such end, 112 in all, back to 4 um from the edge (``strap_clear``),
  in the strap and in the block pin, so that the pins' access stubs have
  room; in runs R2 and R3 every router, DRC and LVS marker sat at such an
  end.
- Every strap that meets the north or south core edge goes on across the
  die margin to 10 um from the die edge (``strap_edge_gap``), in the strap
  and in the block pin, 166 strap ends in all. pdngen ends them at the core
  edge, 40.8 um inside the die, and there the chip's met5 straps over the
  margin found no pin: in S-R11 the single row over ``u_state_0``, 570 um
  long, was fed only through its met1 rails from the west and dropped
  3.013% of VDD at its east end, under the VDD met5 strap at y = 1,720 um
  that passed 1.6 um beyond the straps' ends. The 10 um left at the die
  edge keep the north and south port pins' access clear of the straps.
- ``global_connect`` ties VPWR, VPB and ``vccd1`` to VDD and VGND, VNB and
  ``vssd1`` to VSS. ``check_power_grid`` passes on both nets at the
  floorplan, and the floorplan stops if it fails.

Chip met5 and feed points
^^^^^^^^^^^^^^^^^^^^^^^^^

The chip's horizontal met5 straps cross our met4 straps and join them with
via4 wherever a met5 strap meets a supply pin of its own net. The IR
analysis assumes this lattice, measured from the die's lower edge:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - met5 strap width
     - 3.2 um
   * - pitch for each net
     - 160 um
   * - VSS strap centres
     - y = 40 + 160 k um
   * - VDD strap centres
     - y = 120 + 160 k um

The macros cut the straps into pieces, 137 for each net on the floorplan
of run IR-E1. Apart from stubs of at most 44.14 um in the channels between
a macro and the core edge or between the stacked state macros, the shortest
piece is 208.60 um long. A piece of length L crosses at least one met5 strap
of its net at any phase of the chip's lattice when the pitch is at most
L less the met5 width, so the pitch must stay under 205 um. We take 160 um,
which leaves about 45 um for later floorplan changes, gives every piece
over 323 um two crossings, and lies in the range that a sky130 chip grid
uses on met5. The two nets stand half a pitch apart, so that the chip has a
strap every 80 um.

There is one feed point at every crossing, on met4 (the block has no met5),
at the strap's centre x and the met5 strap's centre y. A crossing counts
only where the whole met5 width lies on the pin, so that the chip's via
array lands on it. Over a macro the block's strap is interrupted and
continues only as a bridge onto the macro's stripe, which is no pin, so no
feed point lies there. A met5 strap over a macro can also reach its stripes
through via4, but the analysis counts none of those. Stubs get a point only
where a strap happens to cross them, and their rails tie them to the fed
straps.

``tools/ir_sources.tcl`` finds the pins by query and writes
``signoff/btrx.sources.toml``, which the sign-off configuration includes.
On the floorplan of IR-E1 it gave 197 VDD and 218 VSS points, and left
84 VDD and 75 VSS stubs without one. With the straps continued across the
die margin (floorplan of commit 7a2c897), the VDD strap at y = 1,720 um and
the VSS strap at y = 40 um land on every strap that reaches the north or
south edge: 241 VDD and 262 VSS points, and 48 VDD and 45 VSS pieces of at
most 44.14 um without one. ``make ir-sources`` writes the file
again from the final database, and ``make signoff`` fails when the
committed file differs from it. A different lattice from the chip means
new constants in the script and a new file.

The drops of the chip's grid and of the block add. The block is held to the
specification's 3% of the supply on each rail, counted from these feed
points, at the workload's power with 5 mW for each macro. The chip's met5
straps and bumps add their own drop on top of that, and the chip's budget
must allow for it. If the chip needs a smaller share from the block, the
configuration's ``[limits]`` can tighten ``ir_drop_pct``. Run IR-E1
estimates the block's drop on R4's layout at 1.42% on VDD and 1.40% on
VSS with feed points from the same lattice, most of it on the macros. That
is an estimate, not a sign-off figure.

Scan
~~~~

``flow/scan.tcl`` rebuilds every flop as its scan twin (``sdfrtp``,
``sdfxtp``, ``sedfxtp`` and the like) under its own name, with the enable on
``scan_en``, and stitches the chains after a global placement. Each clock
domain's flops are cut into vertical strips of equal count, one chain each,
and a chain runs north over the west half of its strip and back south over
the east half, so that both ends lie at the south edge. The first stage of
each ``sync2`` and ``reset_sync`` instance is followed by its own second
stage, so no chain ends on it. The flow leaves ``scan_en`` free of case
analysis, so that repair buffers its net and the shift paths are timed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 7 (``scan_in[7:0]``, ``scan_out[7:0]``)
     - ``clk``
     - 1,259 each, 1,253 in chain 7
   * - 8
     - ``pclk``
     - 567

Placement
~~~~~~~~~

``make place`` places each SRAM read register fixed beside its pin, runs a
timing-driven global placement with the padding at a target density of
0.55, places the read registers again at the sizes that its timing passes
chose, makes the channel blockages soft and legalizes. The second stage
repairs slew, capacitance and fanout, legalizes again and removes the
channel blockages. Timing is reported at ss_100C_1v60 with the SDC (5 %
derates, 10 % on the SRAMs' typical view), placement parasitics and ideal
clocks, after global placement (``global_place.txt``, which also gives the
net lengths) and after repair (``place.txt``). The congestion estimate is a
global route on met1 to met4 with the reserved tracks obstructed and
overflow allowed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization after global placement, after repair
     - 47.2 %, 47.5 % (845,921 um2)
   * - SRAM data outputs over 27.6 fF
     - none of 640, heaviest 7.6 fF
   * - densest channel ring
     - 20.3 % (limit 30 %)
   * - lane, capture, state nets: longest, 95th percentile
     - 1,196 and 170 um, 1,068 and 443 um, 1,475 and 819 um
   * - setup WNS, TNS after global placement (func, clk)
     - -0.178 ns, -31.686 ns
   * - setup WNS, TNS after repair (func, clk)
     - -0.178 ns, -31.347 ns
   * - setup WNS (func, pclk)
     - +5.723 ns
   * - densest 100 um tile, without padding
     - 61.7 %, 1 of 217 tiles above 60 %
   * - densest 100 um tile, padding and taps counted
     - 67.6 %, 18 of 217 tiles above 60 %
   * - global-route overflow
     - 0, usage 35.3 % on met1, 33.7 % met2, 19.9 % met3, 11.4 % met4

The failing endpoints are words of the FFT's branch store
(``u_fft/u_store_b/word[0][...]``, all by 0.18 ns), which the repair after
the clock tree takes. Every lane and capture endpoint passes.

The arrangement is not yet filled as it means. The lanes take the north
half of the region west of the stack, the register file north of them, and
the FFT the south half and the corner under the stack, so ``u_state_2``
stands among FFT cells and capture sits in the middle of the lane region
with its output registers at the pins (``doc/images/place-p5-units.png``,
cells coloured by unit; ``place-p3-units.png`` is run P3). The corner
turn's read data enters from the north (the read edge of ``u_frame_0`` and
the band above ``u_frame_1``) and draws the lanes there, while the FFT's
writes to ``u_frame_1`` draw it south. A fence did not hold them (runs P4
and P5): a second region for capture made global placement diverge, a
region lifted before legalization left 1,345 lane cells without a site, and
a region kept through it crashed the legalizer. The state nets keep a
95th percentile of 819 um, since the address and control nets of the
three stacked macros span 1,280 um; their longest fell from 1,864 to
1,475 um and every SRAM output drives its register within 8 fF.

.. list-table::
   :header-rows: 1

   * - stage
     - time (6 threads)
   * - synthesis
     - 3.5 min
   * - platform, floorplan, scan
     - 0.0, 0.6, 0.5 min
   * - global placement and legalization
     - 25.1 min
   * - repair, legalization and reports
     - 2.2 min

Most of global placement goes to the two timing-driven repairs inside it.

Checks
~~~~~~

Every stage stops on an SDC constraint that matches nothing, on an
unconstrained endpoint, on a macro that is turned, overlaps another or leaves
the core or the manufacturing grid, and on a supply net that
``check_power_grid`` finds open. ``tools/check_flow.tcl`` then holds the
placed database and the flow's settings to the targets of this section:

- the utilization within 3 points of 45 %;
- every macro upright or mirrored, and no macro edge with data pins within
  16.32 um of the north or south core edge;
- partial blockages at the channel density over every channel (on the
  global placement's database; placement removes them later), no cell
  within 5 um of a macro, and the cells in each macro's channel ring at
  most 5 points over 30 % of its rows;
- every port on its edge and layer, and none in front of a macro within
  two keep-out channels of that edge;
- every flop a scan flop in one chain of its own domain, with the
  synchronizer rule;
- nothing above met4 and the trunk rule present, no met4 shape in a
  reserved band outside the macros, with every track covered;
- both supplies connected, and the SDC in both modes;
- every SRAM data output driving one scan register, at most 27.6 fF (its
  Liberty ``max_capacitance``) with placement parasitics.

``make flow-check`` runs it on the global placement in both modes.
``tools/plant_flow_faults.sh`` writes one fault at a time into copies under
the build folder and passes only when each fails its own item and the clean
inputs pass: a macro turned to R90, ``u_state_0`` moved flush with the north
edge, a cell 2 um from a macro, 3,000 FFT cells moved into the channel
under ``u_hist_0``, a channel blockage removed, a read register moved 300 um
from its pin, ``cap_data[0]`` moved in front of ``u_state_1``, the VSS
bridges of ``u_capbuf`` removed, an SCD pin disconnected, a VDD strap on a
reserved track, a reserved-track obstruction removed, 4,000 extra cells,
``adc_i[0]`` moved to the east edge, a met5 shape, three SDC faults, and
settings with a 20 um keep-out, clock routing on met2 or a channel density
of 80 %, and the faults of the two port scripts.

Timing
------

The constraints are ``flow/constraints/btrx.sdc``, one file for both modes
(``SIGNOFF_MODE`` func or shift), arranged by clock and interface. Port
budgets count from the mean clock arrival at the registers by
``at_mean_arrival``, apart from the converter ports in func mode, which count
from the ``clk`` pin (Port budgets). The two clocks are bounded against each other by
``set_max_delay -ignore_clock_latency`` of 12.5 ns with hold cut, since
every crossing is a synchronized handshake over a snapshot held for at
least two receiving cycles. In func mode the resets are asynchronous and
bounded at 5 ns to their synchronizers; in shift mode ``scan_mode``
bypasses the synchronizers and each reset is timed as an input of its
domain. The SRAMs carry a 10% derate since they have a typical view only.

The flow reads the SDC again once the tree is built, so that the budgets
count from the built tree, and repairs setup and then hold at ss_100C_1v60
and ff_n40C_1v95 in func mode, with ``scan_en`` left free so that the shift
paths are repaired too. The flow loads no shift-mode constraints.

Placed timing at ss_100C_1v60 with 5% OCV and 0.35 ns uncertainty is
within the plan's 5% of the period (WNS no worse than -0.63 ns): run P3 has
-0.316 ns on three FFT twiddle-carry endpoints, after P2's -0.826 ns on two
engine rounding-carry endpoints called for the last RTL change.
