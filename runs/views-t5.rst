Traces T5 and T6: the scan_in[8] model arcs and the excepted endpoints of S-R15
===============================================================================

Both traces read R15's final database, its sign-off SPEF files and the
views of ``make views`` (``runs/route-r15.rst``) in sessions of their own,
without changing the build folder.

T5: scan_in[8] in the Liberty models
------------------------------------

The views check of R15 failed only on the four arcs of ``scan_in[8]``, the
input of the pclk scan chain, by up to 36.9 ps at ss against a tolerance
of 10 ps. The model and flat timing take the same path: the pin at
(2210.3, 0.3) um drives ``wire5899``, a buf_16 733 um away at
(2030.9, 554.9) um, which drives ``u_apb_regs/cfg_snap[109]`` SCD. The
register, the pclk edge, the clock latency (1.986 ns) and the library
setup and hold values are the same in both.

The difference is the port net, 0.129 pF and 542 ohm:

- Flat timing drives the extracted wire with the SDC's buf_4. The signal
  reaches ``wire5899/A`` at 0.428 ns with 0.571 ns slew.
- The model session applies the port's slew of 0.565 ns at the pin. That
  slew already holds the wire's load, and the same wire is then passed
  again, so ``wire5899/A`` sees 0.031 ns more delay and 0.628 ns slew.
- Setup rise comes out 50 ps high in the arc, less 20 ps that the check's
  driving buf_4 gains on the lumped 0.129 pF, so 30 ps net; fall 37 ps.

The error grows with the port net's load: ``scan_in[1]`` (0.033 pF) is
5.4 ps off and ``scan_in[0]`` (0.038 pF) 3.7 ps, and on R12 ``scan_in[8]``
had a 0.015 pF port net and was 2.5 ps off. A Liberty pin holds a lumped
load only, so the model cannot stand for such a wire, and its hold figure
is optimistic by as much. The fault is in the block, not in the check.

Cause: ``wire5899`` first appears in ``3_2_global_place.odb``, put there by
the repair inside timing-driven global placement, and ``buffer_ports`` in
the placement stage passes by an input whose only load is a buffer already.
R15 has 70 input buffers against 73 on R12. The inputs left driving long
wires are ``scan_in[8]``, ``rst_n`` (880 um to ``wire5900``), ``scan_in[0]``
and ``scan_in[1]``; the rst_n delay cell that the ECO puts after the port
then drove the whole wire (196.3 fF against its 100.7, the worst slew pin
of S-R15).

Fix (a6b03c2): the ECO's first round gives every input whose farthest load
stands more than 100 um from its pin a buf_4 at the pin. On R15's routed
database this picks ``rst_n`` (881 um), ``scan_in[8]`` (734 um),
``scan_in[0]`` and ``scan_in[1]`` (158 um) and ``apb_paddr[5]`` (133 um).
The placement stage keeps its ``buffer_ports``, since a change there runs
the flow again from placement; that change is open.

T6: 1,344 excepted endpoints against 1,346
------------------------------------------

The record check compares S-R15's 1,344 excepted endpoints with the 1,346
of ``runs/signoff.csv``. The endpoints of every exception were listed on
R12's and R15's final databases with the sign-off SDC, in both modes. The
clk and pclk crossing exceptions cover the same 153 and 179 pins by name
in both runs and both modes, and shift mode covers 664 in both. The
difference is in the func-mode reset exceptions from ``rst_n`` and
``presetn`` (the 5 ns bound and the hold false path), 9 endpoints each in
R12 and 8 in R15.

=========================  ==================  ================
pin on the reset path      R12                 R15
=========================  ==================  ================
synchronizer flops, muxes  6                   6
diode on ``presetn``       ``ANTENNA_10014``   ``ANTENNA_9334``
diode after the delay      ``ANTENNA_5323``    ``ANTENNA_294``
diode on ``rst_n``         ``ANTENNA_10015``   none
=========================  ==================  ================

A diode pin has no timing arc and counts as an endpoint of every exception
that reaches its net. In R12 the rst_n net ran 40 um on met3 from the pin
to the delay cell and the router put a diode on it; in R15 the delay cell
stands at the pin and the net needs none. No register gained or lost a
reset path. The figure follows the diodes on the reset nets, so it changes
with every route; ``--record`` writes it again for a release.
