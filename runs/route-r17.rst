Run R17: the release candidate from an empty build folder (incomplete)
======================================================================

R17 is ``make signoff`` of commit e7f8663 on a clean clone in an empty
build folder, at 8 threads with an empty HOME, started on an idle
machine. Its flow is R16's (commit a6b03c2); the commits since then
change records, the README, ``signoff/pending`` and ``tools/signoff.sh``,
which now runs the sign-off command and the port check beside the views
and the other own checks (commit e7f8663), and nothing that a stage reads.
It was to be the release run. It was stopped before its views,
sign-off and own checks: what follows is what it reached.

Stages
------

Times from the build log of ``make signoff`` (``build`` step), started at
07:51 UTC:

===============  ==========  =================================================
stage            time        result
===============  ==========  =================================================
platform         2 s
synthesis        186 s
floorplan        24 s
scan             45 s        nine chains
global place     2,101 s     utilization 49.2 % (``tools/check_flow.tcl``, see below)
place            192 s
clock trees      120 s       after repair: ss setup +0.082 ns, ff hold +0.100 ns
global route     663 s       no overflow; ss setup -0.201 ns, TNS -1.450 ns after
                             the antenna repair
detailed route   3,355 s     0 markers
ECO              14,738 s    round 7 and antenna round 7: ss setup +0.128 ns,
                             ff hold +0.101 ns, no slew or load pin over, 0
                             antenna nets
finish, GDS      67 s
===============  ==========  =================================================

Every recorded figure equals R14's (stages through detailed routing, commit
e852845) and R16's (the ECO, commit a6b03c2) where they were recorded: the
global route's -0.201 ns and -1.450 ns, and the ECO's report line for line
:

=========================================  =========  =========  ===========  =========
point                                      ss setup   ff hold    slew / load  antenna
=========================================  =========  =========  ===========  =========
routed, before the ECO                     -0.892 ns  +0.072 ns  946 / 88
round 1                                    +0.108 ns  +0.060 ns  217 / 9
round 2                                    -0.049 ns  +0.042 ns  6 / 3
round 3                                    +0.112 ns  +0.100 ns  0 / 0        163
antenna rounds 1 to 3                                                         37, 14, 6
round 5                                    +0.128 ns  +0.101 ns  0 / 0        13
antenna rounds 4 and 5                     +0.132 ns  +0.101 ns  1 / 0        3, 4
round 6                                    +0.129 ns  +0.101 ns  0 / 0        5
antenna rounds 6 and 7                     +0.128 ns  +0.101 ns  16 / 1       1, 0
round 7, the ECO's last report             +0.128 ns  +0.101 ns  0 / 0        0
=========================================  =========  =========  ===========  =========

The first round took the same five edge buffers (``apb_paddr[5]``,
``rst_n``, ``scan_in[0]``, ``scan_in[1]``, ``scan_in[8]``), the same six
trunk and four leaf splits and the same three clock gates to sdlclkp_4 as
R16. The ECO ended with the same figures as R16's, and the feed points
that ``make ir-sources`` wrote from R17's final database equal the
committed ones (the ``ir-sources`` step of ``make signoff`` passed). The
flow is therefore repeatable from an empty folder at a fixed
thread count, and R16's stages through detailed routing, which came from a
kept build folder, are what a clean checkout builds.

Duration
--------

From the empty folder, the stages through detailed routing took 111.5
minutes and the ECO 245.6 (213.7 in R16, whose first 45 minutes ran beside
a CI rehearsal; R17's ECO ran alone on this machine, a different one from
R16's). The views, the sign-off run and the own checks after the GDS took
about 80 minutes in R16, one after another; ``tools/signoff.sh`` of
e7f8663 runs the sign-off and the port check beside the rest. ``make
signoff`` from an empty folder therefore takes about seven hours at 8
threads. The run is completed by ``make signoff`` of the same commit on
the same build folder, which keeps every stage whose inputs' content is
unchanged (here every stage through the GDS) and then builds the views and
runs the sign-off and the own checks.

Layout picture
--------------

``tools/picture.tcl`` with ``PICTURE_UNITS=1`` on R17's ``6_final.odb``
writes ``doc/images/route-r17-units.png``, byte-identical to R16's picture.

Not run
-------

The run was stopped about six hours in, during the ``views`` step and
the sign-off run beside it. The views step had written the abstract views
(GDS, LEF, pin order, netlists; 70 s) and the ss model and SPEF (90 s), and
was writing the tt view; the sign-off run was in its antenna and shift-mode
timing checks. Not run or not finished, so not recorded: the
views and their check, sign-off S-R17, the port, rule, scan-shift and
reset checks, the fault plants, ``--release`` and ``--record``. The
utilization of 49.2 % is the flow check's on the global placement of the
same commit in its CI rehearsal (the same stage, built from an empty
folder). Until these run, S-R16 (``runs/route-r16.rst``) holds the latest
sign-off figures of this flow, and release 1.0 stays R11.
