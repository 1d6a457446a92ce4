Trace T4: an ECO resumed in a new session, and the non-orthogonal wires
=======================================================================

T4 resumes the ECO at round 3 in a session of its own, on a copy of the
build folder of R15's first attempt (``runs/route-r15.rst``), which crashed
in round 3 after writing ``5_3_eco.odb`` at the end of round 2. The script
was an uncommitted copy of ``flow/eco.tcl`` of commit 03aff65 that reads
that database, leaves out round 1 and starts the later rounds at 3, at
8 threads. It answers why R14's replay of round 2 (``runs/route-r14.rst``)
stopped on ``DRT-1010`` while no round of the flow ever did.

==============================================  ==========================================
variant                                         first detailed route of the session
==============================================  ==========================================
parasitics extracted at the session's start     ``DRT-1010`` on 80, 41, 20, 9, 3, 1, 1, 69
(as ``flow/eco.tcl`` does)                      and 28 nets in nine tries of ``route_again``;
                                                stopped
parasitics read from the SPEF files that the    no ``DRT-1010``; rounds 3 and 4 routed, then
crashed session wrote for the same database     stopped by hand in the antenna rounds
==============================================  ==========================================

So the stop comes from the extraction run on a database read from a file
before the session's first detailed route: the extraction orders every
net's wires anew (``odb::orderWires``), and the router, which reads every
net's wires at its first run in a session, finds pieces that it takes for
non-orthogonal segments. Within the flow's ECO, round 1 takes the wires
off every net before its route, so the session's first route reads none
that the extraction re-encoded, and the later rounds' routes in the same
session met no such stop in R12 to R15. Why those later routes are spared
was not traced. The public OpenROAD issue "extract_parasitics corrupts the
routing it measures: odb::orderWires() re-encode is not
geometry-preserving" reports the same re-encoding, with short and spacing
faults in the written database on another kit. The sign-off of the GDS
(DRC and LVS) judges the final geometry of every run, and S-R11 and S-R12
found it clean.

Consequence for the flow: a stage that reads a routed database and routes
again (the tracks stage) routes before any extraction, as it does now. Two
rounds of the resumed ECO ended at -0.100 and -0.051 ns at ss, against
-0.086 and -0.025 ns for the same rounds in R15's second attempt, which ran
them in one session with round 1; a resumed ECO is therefore not a
replacement for the stage, and none was kept.
