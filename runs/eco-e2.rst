Run E2: the alternating resizing and antenna rounds on R11's routes
====================================================================

E2 is ``make eco`` of commit fc10847 at 8 threads in a build folder that
began as a copy of R11's, so every stage through detailed routing was kept
by content (R8's routes, the floorplan script of e17873a, whose database
the rewrite of b240050 writes byte for byte). Only the ECO ran. It tests
the change of fc10847 against R11's ECO on the same input: from round 5 on,
a resizing round and up to two antenna rounds follow each other while
timing, slew, load or antennas fail, up to round 7, and these rounds repair
slew to 1.40 ns instead of the 1.5 ns limit. It ran beside the first stages
of R12.

Rounds 1 to 4 and antenna rounds 1 to 3 repeated R11's figures exactly
(the ECO is deterministic at a fixed thread count).

=======================================  =========  =========  ===========  ========
point                                    ss setup   ff hold    slew / load  antenna
=======================================  =========  =========  ===========  ========
round 4 (as R11)                         +0.117 ns  +0.101 ns  1 / 1        167
antenna rounds 1 to 3 (as R11)                                              37, 15, 4
round 5, repair to 1.40 ns               +0.137 ns  +0.100 ns  9 / 5        16
antenna rounds 4 and 5                   +0.136 ns  +0.101 ns  10 / 5       4, 1
round 6, repair to 1.40 ns               +0.137 ns  +0.101 ns  2 / 4        5
antenna round 6                                                             2
antenna round 7                          not applied: DPL-0036
=======================================  =========  =========  ===========  ========

(Slew and load are the timer's violating pins at ss at the 1.5 ns limit,
diode pins among them; antenna is ``ANT-0002`` on the routes.) Against
R11, where antenna rounds 4 and 5 took the stage from 9 / 4 to 40 / 8, the
pair of rounds 5 and 6 ended at 2 / 4 before antenna round 6. The stage
then stopped: ``repair_antennas`` of round 7 could not legalize three
diodes (``ANTENNA_11174`` to ``11176``, ``DPL-0036`` inside the
global router's antenna repair), and the stage left the database of
antenna round 6, with 2 nets over the antenna ratio, and wrote no final
reports. It took 158.2 minutes.

What the rounds could not repair
--------------------------------

The report that opens round 6 (``eco_upsize_6_1.txt``, at 1.40 ns) shows the
nets that resizing leaves:

- ``u_chstate/u_state_1/u_macro/din0[17]`` at 1.59 ns: its driver is
  already a ``mux2_8``, the largest of its kind.
- ``u_chstate/u_state_0/u_macro/addr1[2]`` at 1.51 ns: its driver is a hold
  buffer, ``dlygate4sd3_1``, which has no larger size, 224 um from the pin
  with 22 diodes on the net in R11.
- ``u_chstate/u_state_2/u_macro/din0[2]`` at 1.60 ns: a ``mux2_4`` 500 um
  from the pin, with 22 diodes in R11.
- ``place9134`` to ``u_pfb/u_hist_0/r_rdata[13]`` (scan data), 418 um past
  ``u_hist_0``, with 5 diodes.

Long nets to SRAM inputs collect diodes round after round (60 on
``u_state_2 din0[1]`` in R11), since the antenna check counts the SRAM pin
as a gate, and the diodes then load the far end of a wire whose driver
cannot grow. A repeater on such a net, placed clear of the macros, and a
legalization that does not give up on a crowded channel are what the next
ECO needs; the SRAM output nets that stay over their load limit after
their pin buffer (4 after round 6) point the same way, since the buffer
is legalized away from the pin in the crowded rows beside the macro.
