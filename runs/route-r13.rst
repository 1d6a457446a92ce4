Run R13: slow clock trunks split, antenna rounds that go on (failed at finish)
==============================================================================

R13 is ``make signoff`` on a clean clone of commit 9cc1644 at 8 threads,
with an empty HOME. Its build folder began as a copy of R12's, so every
stage up to detailed routing was kept, since the content of its inputs was
unchanged: the placement, clock tree and routes are those of R12 (commit
7a2c897 from an empty build folder). The ECO stage, fill, GDS, views,
sign-off and the own checks ran again. The ECO differs from R12's in two
ways:

- Round 1 splits every clock buffer above the leaves whose output slew at
  ss is over 0.6 ns: a copy on the same input takes the far half of its
  branch buffers. On R12's routes these were the two trunks over the
  capture registers (``clkbuf_7_65__f_clk_regs`` at 0.673 ns and
  ``clkbuf_7_64__f_clk_regs`` at 0.604 ns), whose leaves made the
  port-register skew of S-R12, the macro tree's ``clkbuf_leaf_3_clk``
  (0.709 ns), and the gated ``pclk`` trunks of the configuration copy
  (0.846 ns) and the snapshot (0.706 ns).
- An antenna round in which the antenna repair finds no legal site for
  some diodes (``DPL-0036``) takes those diodes out and goes on, so that
  the resizing round after it still runs. In R12 that failure ended the
  stage after antenna round 4.

The ECO of R13
--------------

=====================================  =========  =========  ===========  =========
point                                  ss setup   ff hold    slew / load  antenna
=====================================  =========  =========  ===========  =========
routed, before the ECO                 -0.239 ns  +0.042 ns  1,195 / 135
round 1 (five trunks split)            +0.131 ns  +0.040 ns  145 / 17
round 2                                +0.132 ns  +0.093 ns  50 / 5
round 3                                +0.132 ns  +0.102 ns  47 / 1
round 4                                +0.132 ns  +0.097 ns  2 / 0        152
antenna rounds 1 to 3                                                     31, 12, 4
round 5                                +0.134 ns  +0.101 ns  45 / 3       16
antenna rounds 4 and 5 (9 diodes out)                                     3, 2
round 6 (stopped on DPL-0033)          +0.131 ns  +0.102 ns  41 / 8       10
antenna rounds 6 and 7 (2 diodes out)                                     1, 0
round 7 (stopped on DPL-0036)          +0.131 ns  +0.101 ns  27 / 7       7
antenna round 8 (3 diodes out)                                            0
=====================================  =========  =========  ===========  =========

(Slew and load are the timer's violating pins at ss against 1.5 ns and the
Liberty limits, diode pins included; antenna is ``ANT-0002`` on the
routes.) Round 1, with the trunks split, ended at +0.131 ns, where R12's
round 1 ended at +0.016 ns. The antenna rounds that found no site for some
diodes went on as intended and the stage ended with no net over the
antenna ratio, against 6 in R12. Apart from diode pins, the timer's
report after the ECO lists 3 slew pins (``u_fft/u_engine_b`` ``_0887_/C``
and ``_0724_/B`` at 1.63 ns, ``u_pfb/u_hist_1/r_rdata[17]`` at 1.53 ns)
and 7 load pins, SRAM outputs of ``u_frame_0`` and ``u_hist_1`` up to
about 60 fF against 27.6.

The ECO stage ended after 220 minutes, but its database is not legal, and
the finish stage stopped on its placement check::

    [WARNING DPL-0005] Overlap check failed (7).
    [WARNING DPL-0011] Padding check failed (7).
    [WARNING DPL-0006] Site aligned check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

So R13 has no final database, GDS, views or sign-off. ``make signoff``
went on to its other steps, and its sign-off step began on the final
database that R12 had left in the folder; it was stopped, and no figure of
it is used.

Cause
-----

On R13's ECO database the overlapping cells and all 10,955 diodes were
fixed (FIRM), where R12's database after antenna round 4 had every
standard cell placed (PLACED). Replayed on that database, the failing
antenna repair left the older diodes fixed as well. So when its own
legalization fails, it leaves cells fixed, and the cells that it moved to
make room where they were moved. Every later
legalization of the stage could then move nothing: the cells that round 6
resized overlapped their neighbours, and round 7 could not place a pin
buffer at all. The overlaps were ``u_chstate/_062_`` with ``clkload609``,
``_069_`` with ``_070_``, a placement buffer with a pin buffer over
``u_frame_0``, two read registers of ``u_frame_0`` with diodes, and two
pairs in ``u_fft/u_store_b`` and ``u_lane_0``. A legalization with the
diodes movable on that database still left 5 overlaps.

Fix
---

Commit 48c2db7: when the antenna repair fails with ``DPL-0036``, every
cell goes back to the place, orientation and status it had before the
repair, the diodes without a site are taken out, and the round's other
diodes are legalized again. Replayed on R12's database after antenna round
4, where the repair fails on five diodes, the fallback took those five out,
legalized the round's other diodes and left a placement that passes
``check_placement``. The next run with this ECO and the new floorplan of
run P7 is R14.

Port-register skew
------------------

R13 was meant to show whether the trunk split moves the capture buffer's
read registers back within 0.5 ns of the mean ``clk`` arrival. Without its
sign-off this stays open, and only an estimate stands: in an OpenSTA
session on the ECO's database and its ss SPEF, with the mean taken over the
clock pins of all 11,250 ``clk`` registers, the latest port register
(``u_capture/u_capbuf/r_rdata[25]``, as in S-R12) is 0.414 ns after the
mean in R13 against 0.547 ns in R12 measured the same way (sign-off gave
0.521 ns for R12). The split takes about 0.13 ns off that distance.
