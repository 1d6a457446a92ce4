Maceio-BTRX integration notes
=============================

``btrx`` is the capture receiver of the protocol analyzer's chip: one flat
hard block on sky130_fd_sc_hd with ten OpenRAM SRAM macros, a converter
interface on the west edge, the capture stream on the east edge, an APB slave
on the north edge and the scan ports on the south edge. It runs on two
asynchronous clocks, ``clk`` at 80 MHz from the converter and ``pclk`` at
50 MHz from the APB host.

The block is not signed off. The closing database is that of run R11
(``make signoff`` of commit e17873a, sign-off run S-R11), and ``make views``
and ``make views-check`` build and check its views. The figures below are
R11's unless a table or sentence names another run.

Closing run
-----------

Figures of S-R11 on R11's final database, in func mode unless marked:

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup slack, func
     - +0.073 ns
     - +2.804 ns
     - +3.245 ns
   * - hold slack, func
     - +0.367 ns
     - +0.176 ns
     - +0.099 ns
   * - removal in shift mode
     - +0.670 ns
     - +0.346 ns
     - +0.223 ns
   * - mean clock arrival, ``clk``
     - 3.041 ns
     - 1.710 ns
     - 1.117 ns
   * - mean clock arrival, ``pclk``
     - 2.152 ns
     - 1.216 ns
     - 0.816 ns

Clock-pin slew at tt is at most 97.8 ps and the port-register skew
0.515 ns, within the command's bound. DRC and LVS are clean with the SRAMs
as the kit's black boxes, the router left no marker, and no net breaks an
antenna rule. The block's power at the workload's activity is 250.1 mW.
Open on this database:

- Static IR drop on VDD is 3.013 % of the supply (54.2 mV) against the
  3 % limit, at a diode in the top row at the north-east corner (VSS
  2.430 %).
- 40 pins at ss are over the 1.5 ns slew limit, up to 1.645 ns, and 8 pins
  over their load limit, up to 45.9 fF on an SRAM output against 27.6.

In R11 ``make views-check`` passed for the LEF, the pin order and each
Liberty model against flat timing at each corner, and caught each planted
fault.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/flow/btrx/handoff/``, and ``make views-check`` checks them against
that database. Both build the database first unless ``VIEWS_BUILD=no`` is
given, which takes the database that ``FLOW_BUILD`` holds as it stands.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``btrx.gds``
     - the block's stream with fill, the flow's ``6_final.gds`` unchanged
   * - ``btrx.lef``
     - abstract: outline, pins, supply straps as pins, obstructions on li1
       to met4 with the reserved met4 tracks left open
   * - ``btrx.pins``
     - pin order: every port by edge, with direction, layer, position and
       clock
   * - ``btrx.v``
     - netlist without taps, fill, decap and antenna diodes, for simulation
       and equivalence
   * - ``btrx_physical.v``
     - netlist with every cell, the one to time with the SPEF, which names
       the diodes' pins
   * - ``btrx_ss.lib``, ``btrx_tt.lib``, ``btrx_ff.lib``
     - timing models of func mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
   * - ``btrx_ss.spef``, ``btrx_tt.spef``, ``btrx_ff.spef``
     - parasitics of the routed block, maximum, nominal and minimum RC
   * - ``btrx_ss_setup.txt``, ``btrx_ss_hold.txt`` and the same for tt and ff
     - the three worst setup and hold endpoints of each path group in func
       mode, from the session that wrote the corner's model
   * - ``btrx_func.sdc``, ``btrx_shift.sdc``
     - the block's constraints of each mode, resolved against its own
       registers

The two checks of ``make views-check`` hold the LEF's outline, pins and open
tracks against the GDS and the pin order against the LEF, and each Liberty
model's port arcs against flat timing of the netlist and SPEF at the same
corner. For the views of R11 both passed at every corner, and each caught its
planted faults.

Block
-----

.. list-table::
   :header-rows: 1

   * - item
     - value (R11)
   * - die (LEF outline, GDS boundary)
     - 2,648.68 x 1,757.12 um, origin at the lower left corner
   * - core
     - 2,567.72 x 1,675.52 um
   * - signal and clock layers
     - met1 to met4
   * - supply
     - met1 rails and met4 straps, the straps being the supply pins
   * - met5
     - the chip's, with no block shape on it
   * - ports
     - 193 signal ports and the supplies VDD and VSS

The outline is fixed at the RTL freeze. The pin positions below are R11's,
unchanged from R8. The east, south and north groups moved in R8 with the new
macro arrangement, and the west group is where it was in R4.

Pins
----

The pins are placed on the layer's tracks, spread evenly and kept off
the reserved met4 tracks. Each met3 pin is 0.6 x 0.3 um at the west or east
die edge, and each met4 pin 0.3 x 0.6 um at the north or south edge. The
positions are the pin centres from the pin-order file of R11.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - count
     - span (um)
     - pitch (um)
   * - west
     - met3
     - ``adc_agc[0:5]``, ``adc_i[0:7]``, ``clk``, ``rst_n``, ``adc_q[0:7]``
     - 24
     - y 855.100 to 902.020
     - 2.04
   * - east
     - met3
     - ``cap_data[0:63]``, ``cap_valid``, ``cap_ready``
     - 66
     - y 146.540 to 279.140
     - 2.04
   * - south
     - met4
     - ``scan_in[0:8]``, ``scan_en``, ``scan_mode``, ``scan_out[0:8]``
     - 20
     - x 2,180.860 to 2,250.780
     - 3.68
   * - north
     - met4
     - ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``, ``pclk``,
       ``presetn``, ``apb_paddr[0:11]``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata[0:31]``
     - 83
     - x 1,690.500 to 1,992.260
     - 3.68

The pin-order file has a line per port, west and east edges from south to
north, south and north edges from west to east:

.. code-block:: text

   west  clk              input  met3     0.300   883.660  clk (clock)
   west  rst_n            input  met3     0.300   885.700  async
   north apb_psel         input  met4  1867.140  1756.820  pclk

The last column is the clock of the registers behind the port in func mode,
``async`` for a reset and ``-`` for ``scan_en`` and ``scan_mode``, which each
mode holds constant.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, func / shift
     - source
     - pin capacitance, ss
   * - ``clk``
     - west, met3
     - 12.5 ns / 40 ns
     - the converter
     - 0.052 pF
   * - ``pclk``
     - north, met4
     - 20 ns / 40 ns
     - the APB host
     - 0.035 pF

The clocks are asynchronous. Every path between them is a synchronized
handshake over a held snapshot, which the block's SDC bounds at 12.5 ns with
hold cut, so the chip needs no timing relation between them. In R11 the
``clk`` pin drives three ``buf_16`` placed beside it: the root of the tree
to the SRAM clock pins and two clock gates, the root of the register tree
and the converter branch. The converter branch clocks the 16 sample
registers directly and the six ``adc_agc`` registers through a clock mux,
which ``scan_mode`` switches to the register tree in shift mode.

Insertion delay runs from an ideal edge at the pin to the register clock
pins, without derates. The mean arrival over the registers is the reference
of the port budgets, and it is taken with the SDC's ``buf_4`` driving the
clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, earliest to latest register, skew
     - 0.185 to 3.361 ns, 3.176 ns
     - 0.112 to 1.897 ns, 1.785 ns
     - 0.082 to 1.251 ns, 1.169 ns
   * - ``clk``, mean arrival with ``buf_4`` at the pin
     - 3.041 ns
     - not measured
     - 1.200 ns
   * - ``pclk``, earliest to latest register, skew
     - 1.648 to 2.200 ns, 0.552 ns
     - 0.954 to 1.242 ns, 0.288 ns
     - 0.652 to 0.826 ns, 0.174 ns
   * - ``pclk``, mean arrival with ``buf_4`` at the pin
     - 2.152 ns
     - not measured
     - 0.830 ns
   * - skew at the port registers, ``clk``
     - 0.330 ns (converter), 0.143 ns (capture), 0.681 ns (scan)
     - not measured
     - 0.126 ns (converter), 0.061 ns (capture), 0.313 ns (scan)
   * - skew at the port registers, ``pclk``
     - 1.042 ns (APB), 0.002 ns (scan)
     - not measured
     - 0.392 ns (APB), 0.003 ns (scan)

``tools/integration_figures.py`` prints both tables from the run's build:
the pin capacitance and the earliest and latest register from the models of
the views of R11, the mean arrival and the port-register skew from the port
check of R11.

The earliest ``clk`` registers are the converter registers on their early
branch, so the ``clk`` skew in the table spans that branch as well as the
register tree. The port check gives the spread from the earliest to the
latest register of each port group, at ss and ff only, and it takes both
corners on the ss parasitics. Its APB group also counts the clock gates
whose enables come from APB inputs, and its earliest sink at both corners is
such a gate. R11 did not measure the mean arrival from an
ideal edge, so the share of the ``buf_4`` driver in the insertion delay is
not known for R11.

Sign-off measures the mean arrival on each corner's own parasitics. Its
figures equal the port check's at ss and are earlier at ff, where the port
check of R11 used the ss parasitics. The port check now reads each corner's
own parasitics, and run on R11's database it gives sign-off's ff means
(1.117 ns on ``clk``, 0.816 ns on ``pclk``). Sign-off holds every port register to within a
limit of the mean arrival, apart from the 22 converter registers, which the
sign-off configuration lists as standing ahead of it. In func mode S-R11
gives:

.. list-table::
   :header-rows: 1

   * - figure (S-R11, func)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, mean arrival with ``buf_4`` at the pin
     - 3.041 ns
     - 1.710 ns
     - 1.117 ns
   * - ``pclk``, mean arrival with ``buf_4`` at the pin
     - 2.152 ns
     - 1.216 ns
     - 0.816 ns
   * - ``clk`` port registers, largest distance from the mean (limit 0.5 ns)
     - 0.485 ns
     - 0.276 ns
     - 0.171 ns
   * - ``pclk`` port registers, largest distance from the mean (limit 0.6 ns)
     - 0.308 ns
     - 0.155 ns
     - 0.093 ns

In shift mode the limit is 1.2 ns on both clocks, and the largest distance is
0.515 ns on ``clk`` at ss (S-R11). Clock-pin slew is checked at tt only, at
most 97.8 ps against 150 ps (S-R11).

Port budgets
------------

The budgets are the specification's. The outside delay counts from the edge
at the ``clk`` pin for the converter ports in func mode, and from the mean
clock arrival at the registers for every other port. ``btrx_func.sdc`` and
``btrx_shift.sdc`` name the register that stands for the mean arrival of
each clock (``-reference_pin``).

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - counts from
     - outside delay, in and out
   * - ``adc_i``, ``adc_q``, ``adc_agc``
     - func
     - ``clk``
     - the ``clk`` pin
     - 8.1 ns
   * - ``cap_data``, ``cap_valid``, ``cap_ready``
     - func
     - ``clk``
     - mean arrival
     - 5.6 ns
   * - ``apb_*``
     - func
     - ``pclk``
     - mean arrival
     - 8.0 ns
   * - ``scan_in``, ``scan_out``
     - func
     - own chain's clock
     - mean arrival
     - 4.0 ns
   * - every port
     - shift
     - own clock
     - mean arrival
     - 16 ns

Every input is registered beside its pin and every output leaves a register.
The port timing at each corner follows, from an ideal clock edge at the pin,
with the data inputs driven by ``buf_4``, 20 fF on the outputs, and no
derate or uncertainty (flat timing of the views of R11, the figures that the
models reproduce). A setup or hold time is what the pin needs around the
edge, and the output figures are the latest and earliest arrival at the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``adc_i``, ``adc_q``
     - setup / hold
     - 1.780 / -1.231 ns
     - 0.837 / -0.601 ns
     - 0.528 / -0.401 ns
   * - ``adc_agc``
     - latest / earliest
     - 1.997 / 1.509 ns
     - 1.034 / 0.794 ns
     - 0.669 / 0.522 ns
   * - ``cap_ready``
     - setup / hold
     - 0.835 / 1.542 ns
     - 0.494 / 0.945 ns
     - 0.190 / 0.634 ns
   * - ``cap_data``, ``cap_valid``
     - latest / earliest
     - 5.201 / 4.048 ns
     - 2.717 / 2.235 ns
     - 1.716 / 1.454 ns
   * - APB inputs
     - setup / hold
     - 5.773 / 1.239 ns
     - 2.721 / 0.736 ns
     - 1.497 / 0.516 ns
   * - APB outputs
     - latest / earliest
     - 3.257 / 2.611 ns
     - 1.779 / 1.444 ns
     - 1.170 / 0.970 ns
   * - ``scan_in``
     - setup / hold
     - 0.011 / 1.763 ns
     - 0.017 / 0.920 ns
     - 0.003 / 0.592 ns
   * - ``scan_out``
     - latest / earliest
     - 6.734 / 4.455 ns
     - 3.635 / 2.452 ns
     - 2.308 / 1.593 ns

``tools/integration_figures.py`` prints this table from the flat timing in
the run's build, here R11.

The converter ports meet their budgets in R11, because the converter
registers are clocked from the early branch at the pin. An ``adc_agc`` bit
leaves well within the 4.05 ns that the budget leaves after the pin edge at
ss, and a sample needs no hold after the edge. Sign-off applies 5% OCV, the
SDC's ``buf_4`` on ``clk`` and the clock uncertainty, and S-R11 passes every
converter path at every corner in both modes. Its worst slacks in func mode
are:

.. list-table::
   :header-rows: 1

   * - ports (S-R11, func)
     - check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``adc_i``, ``adc_q``
     - setup
     - +2.450 ns
     - +3.315 ns
     - +3.586 ns
   * - ``adc_i``, ``adc_q``
     - hold
     - +0.816 ns
     - +0.353 ns
     - +0.223 ns
   * - ``adc_agc``
     - output setup
     - +1.659 ns
     - +2.804 ns
     - +3.245 ns
   * - ``adc_agc``
     - output hold
     - +1.650 ns
     - +0.850 ns
     - +0.539 ns

In shift mode the smallest converter slack of S-R11 is +0.392 ns, the
``adc_agc`` output hold at ff.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - alone
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` and 4 ``pclk`` cycles, 100 ns at the func periods
     - Clears every ``clk`` register but the snapshots. While it is low,
       ``cap_valid`` and ``adc_agc`` are 0 and samples are dropped. The APB
       port keeps working, and the programmed configuration returns without
       an APB write after the release.
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` and 8 ``clk`` cycles, 100 ns at the func periods
     - Clears the APB side to its reset values and takes no transfer while
       low. ``clk`` keeps capturing with the configuration it last received
       until the release sends the reset values. Status reads as invalid
       until the first sample taken after the release.

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. Both may be asserted together or overlapping.
In func mode the SDC bounds each reset at 5 ns from its pin to its
synchronizer, with no clock relation. In shift mode ``scan_mode`` bypasses
the synchronizers, and each reset is timed against its clock from the mean
arrival like any other port. The ECO places a delay cell
(``dlygate4sd3_1``) right after each reset pin, ahead of its port buffer, to
meet the removal check of that mode, which S-R8 missed on ``rst_n``. S-R11
meets it at every corner, by 0.223 ns at least (``presetn`` at ff).

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``rst_n``, pin capacitance
     - 0.012 pF
     - 0.011 pF
     - 0.010 pF
   * - ``presetn``, pin capacitance
     - 0.007 pF
     - 0.007 pF
     - 0.007 pF
   * - ``presetn`` rise, setup at ``pclk`` rise, max-delay bound
     - -0.749 ns
     - -0.481 ns
     - -0.314 ns
   * - ``rst_n`` rise, setup at ``clk`` rise, max-delay bound
     - -0.597 ns
     - -0.395 ns
     - -0.256 ns

``tools/integration_figures.py`` prints this table from the models and the
flat timing of the views of R11. The setup rows are the arcs that the models
carry for the resets, which come from the 5 ns bound of func mode.

The reset simulation of R11 passed on the final netlist. It holds both resets
low for 100 ns and checks that ``cap_valid``, ``adc_agc`` and the APB outputs
stay defined from the first clock edge, that the ID reads back over APB after
the release, and that ``adc_agc`` reaches the expected code after five AGC
windows.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - shift clock
     - flops (R11)
   * - 0 to 7
     - ``scan_in[0:7]``, ``scan_out[0:7]``
     - ``clk``
     - 1,406 each
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 567

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - ``clk``, ``pclk``
   * - func
     - 0
     - 0
     - 12.5 ns, 20 ns
   * - shift
     - 1
     - 1
     - 40 ns, 40 ns

The scan stage of the flow, after the floorplan, turns every flop into its
scan twin and stitches the nine chains (11,815 flops in R11). Every chain
stays within one clock and has both ends at the south edge. ``scan_mode``
bypasses the reset synchronizers, so shifting never resets a flop. In R11 the
scan shift simulation passed through all nine chains, and shift mode met
setup by 10.743 ns at ss and hold by 0.099 ns at ff (S-R11).

Power
-----

The supply pins are the met4 straps, 1.6 um wide, 58.88 um apart for each
net, in 137 pieces per net where the macros cut them (LEF of the views of
R11):

.. list-table::
   :header-rows: 1

   * - net
     - strap left edges (um)
     - straps
   * - VSS
     - 42.04 + 58.88 k, to 2,573.88
     - 44
   * - VDD
     - 45.44 + 58.88 k, to 2,577.28
     - 44

The chip's met5 straps join them with via4. The block's IR analysis
assumes horizontal met5 straps 3.2 um wide and 160 um apart for each net,
VSS centred at y = 40 + 160 k um and VDD at y = 120 + 160 k um from the
die's lower edge. The sign-off feed points lie where those straps cross
the pins of the same net (``signoff/btrx.sources.toml``, written by
``tools/ir_sources.tcl`` from the database). A chip grid at another pitch or
phase needs the feed points made again for it. In R11, 84 of the 137 VDD
pieces and 75 of the VSS pieces cross no met5 strap of their net and take no
feed point. They are at most 44.14 um long, and the grid check of S-R11 finds
every strap piece connected.

Sign-off runs static IR drop at tt in func mode with ideal supplies at the
feed points. The block's limit is the specification's 3% on each rail, at
the workload's power with 5 mW for each macro, which was 250.1 mW in S-R11.
Power and drop are estimates, because the SRAMs carry only the power that
their Liberty and those 5 mW give.

.. list-table::
   :header-rows: 1

   * - net
     - feed points
     - static drop (S-R11)
     - worst point
   * - VDD
     - 197
     - 3.01%, 54.2 mV
     - ``ANTENNA_10153`` at (2,599.00, 1,713.60) um
   * - VSS
     - 218
     - 2.43%, 43.7 mV
     - ``clkbuf_leaf_338_clk_regs`` at (311.42, 1,716.32) um

The VDD drop of S-R11 is 3.013%, over the 3% limit, so the IR check fails
on that rail. Its worst point is an antenna diode in the north-east corner
of the core. VSS stays within the limit.

The chip's met5 straps and bumps add their own drop on top of the block's,
and the chip must budget it beyond that 3%. If the chip needs a smaller
share from the block, the block's configuration can set a tighter limit.

Reserved met4 tracks
--------------------

Every fourth met4 track, at x = 0.46 + 3.68 k um from the die origin (720
tracks), is kept free of block shapes outside the macro outlines, over a
band of 0.45 um on either side of its centre. Over a macro the macro's own
met4 blocks every track, so the chip routes there on met5. The LEF leaves
each band open wherever the layout has no met4 within the band and its
spacing, which gives 2,085 open stretches over the 720 tracks in the views of
R11. The LEF check found every stretch that the GDS leaves free, 717,752 um of
track in all, open in the LEF.

Since R8 the ten macros stand in four columns. From south to north the first
column holds ``u_hist_2`` and ``u_hist_0``, the second ``u_hist_3`` and
``u_hist_1``, the third ``u_capbuf``, ``u_frame_1`` and ``u_frame_0``, and the
fourth ``u_state_2``, ``u_state_1`` and ``u_state_0``. Tracks that cross the
block from south to north (R11, the same in the LEF of the views of R11):

.. list-table::
   :header-rows: 1

   * - x (um)
     - tracks
     - where
   * - 0.46 to 37.26
     - 11
     - west die margin
   * - 523.02 to 567.18
     - 13
     - gap between the first and second macro columns
   * - 1,052.94 to 1,097.10
     - 13
     - gap between the second and third macro columns
   * - 1,785.26 to 2,098.06
     - 86
     - gap between ``u_capbuf``, the widest macro of the third column, and
       the fourth column
   * - 2,583.82 to 2,646.38
     - 18
     - east die margin

At the north and south macro edges, SRAM met4 pins meet reserved bands, and
each may take a met4 access stub of up to 2 um on the track. The floorplan of
R11 left 438 stub openings, listed in its reserved-tracks report, and the
router used 357 of them. Two more met4 wires of R11 lie on reserved tracks at
macro edges outside any stub opening, at the ``dout0[6]`` pins of
``u_hist_2`` (track at 342.70 um, north edge) and ``u_frame_1`` (track at
1,402.54 um, south edge). The project's rule check of R11 fails on them as
its two departures. The LEF covers every stub and departure as an
obstruction.

.. list-table::
   :header-rows: 1

   * - macros (R11)
     - stub openings, north edge
     - south edge
     - on the track centre, of all
   * - ``u_hist_0``, ``u_hist_1``, ``u_frame_0``, ``u_frame_1``,
       ``u_state_0``, ``u_state_1``, ``u_state_2`` (MY)
     - 15 each
     - 30 each
     - 18 of 45 each
   * - ``u_hist_2``, ``u_hist_3`` (R180)
     - 30 each
     - 15 each
     - 18 of 45 each
   * - ``u_capbuf`` (MX)
     - 20
     - 13
     - 13 of 33

The stubs of each macro lie on the tracks over its own width: for
``u_hist_0`` from x = 70.38 to 442.06 um, for ``u_capbuf`` from 1,203.82 to
1,693.26 um. The reserved-tracks report of the floorplan gives each one by
macro, pin, edge and track.

Capture stream
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``cap_data[63:0]``
     - out
     - one 64-bit record per beat
   * - ``cap_valid``
     - out
     - a beat is offered, and it stays 1 with ``cap_data`` unchanged until the
       beat moves
   * - ``cap_ready``
     - in
     - the sink takes the beat at this edge, and may change it in any cycle

A beat moves at a rising ``clk`` edge with ``cap_valid`` and ``cap_ready``
both 1. ``cap_ready`` reaches only the enables of a three-entry skid buffer,
so no output depends on it in the same cycle, and the chip may drive it from
a register. The stream sustains one beat every two ``clk`` cycles; after
``cap_ready`` has been low, up to three beats can move in consecutive
cycles.
Records leave in the order in which they were written.

The capture buffer ``u_capbuf`` holds 256 records, and the skid buffer three
more, so with ``cap_ready`` low from an empty buffer the first record is
dropped after 259. At full EDR load that is about 35 us of DMA stall (design
review, finding R6). The input never stops. A stall beyond that drops
records, and each loss is marked in the stream: a loss record with the count
and the time of the first drop once there is room, and a gap flag on the next
record of each channel that lost one. A time record at each wrap of the
16-bit timestamp keeps its place ahead of the loss record. The bench's 100 us
stall at full load checks the loss records, gap flags and counts, which hold.
That run passes in S-R11, on the RTL and on the final netlist.

Timing models
-------------

The models cover func mode only. Shift mode is timed from the netlist, the
SPEF and ``btrx_shift.sdc``.

- Each corner was written in its own session from the routed parasitics
  (views of R11). Each model's 522 arcs agree with flat timing within 10 ps at
  every corner (largest 6.9 ps at ss), and the two reset arcs within 0.3 ps.
- The models carry no OCV derate and no clock uncertainty, which the chip
  applies itself. Setup and hold of the inputs are single values at the
  slew that ``buf_4`` gives on the pin's own load, and the chip's STA adds
  its driver's delay into the pin capacitance. An input edge slower than
  that makes the setup figures optimistic.
- The clock pins are undriven in the models, so the clock arcs start at an
  ideal edge at the pin, and the chip counts its own clock driver into the
  pin capacitance (section "Clocks").
- Each output has only its latest clock-to-output arc, which the chip also
  uses for hold. In the views of R11 an output can arrive up to 6 ps at ss
  (4 ps at tt, 2 ps at ff) before that arc, so the hold figure is
  optimistic by that much and by the chip's own derate.
- ``rst_n`` and ``presetn`` appear as setup arcs against their clocks (the
  recovery checks of their synchronizers). The block treats them as
  asynchronous inputs bounded at 5 ns, and the chip should too.
- No port arc passes an SRAM pin (views of R11), so no model figure rests on
  the SRAMs' typical-only Liberty, apart from their clock-pin capacitances
  in the ``clk`` tree. The block's internal paths through the SRAMs are
  estimates, and they do not enter the models.
- The models do not show the block's internal setup, which S-R11 meets at
  every corner, by 0.073 ns at ss.

Open items that reach integration
---------------------------------

These items of the closing run R11 are open and touch the chip's work:

- Static IR drop on VDD is 3.013 % at a diode in the top row at the
  north-east corner, over the block's 3 % share (S-R11). The drop rests on
  the met5 pitch and feed points assumed above, so a denser feed near that
  corner on the chip's side could lower it.
- 40 pins at ss are over the 1.5 ns slew limit and 8 over their load
  limit, among them SRAM outputs of ``u_frame_0`` (S-R11). They lie inside
  the block and change no port figure.
- 2,419 clock-trunk shapes run on met1 and met2 beyond 2 um of their pins,
  most of them the router's access to the met3 trunk, and 2 met4 wires lie
  on reserved tracks at SRAM pins outside the listed stubs (R11, the
  project's rule check). The LEF covers both.
- The LEF gives no antenna areas for its pins, so the chip's antenna check
  must take the block's gate and diode areas from the netlist.
