Run R18: the lanes with the offset estimate, from an empty build folder (incomplete)
====================================================================================

R18 is ``make signoff`` of the lanes with the offset estimate on a clean
clone in an empty build folder, at 8 threads with an empty HOME. Its RTL
differs from R17's in the lanes (F rounded to the nearest, the offset
estimate after a low symbol, the acquisition step's boundary; model run M4)
and in ``apb_regs`` (the status sample that stands at a ``presetn`` release
is dropped). Its flow is R17's.

It has had three starts:

- on commit 2a83e8f, stopped in global placement, because that commit let
  state bits 95:64, which come from the memory half a cycle late, select
  the decision change, fb and fc ahead of their magnitudes and comparisons;
  commit e3d9fdd forms both outcomes from stage 4 and lets those bits only
  pick one;
- on commit e3d9fdd, started at 00:14 UTC beside a CI rehearsal and bench
  runs; the machine was shut down at about 02:50 UTC during the detailed
  route's third iteration, and its build folder was lost with it;
- on commit 233b18e, whose stage inputs are e3d9fdd's (the commits between
  change the bench, documents and ``signoff/pending``), started at
  02:55 UTC in an empty build folder, beside a CI rehearsal. It was stopped
  at 05:32 UTC in the ECO's first round, once commit 795ce65 had changed the
  lanes' switch to EDR (model run M5); its layout is run R19.

Stages
------

Times from the build logs. Both starts ran beside other work. Every figure
of the second start through the global route equals the first start's:
the stage reports of the global placement, the tree and the global route
give the same slack and utilization lines.

===============  ===========  ===========  ====================================
stage            e3d9fdd      233b18e      result
===============  ===========  ===========  ====================================
synthesis        7.5 min      3.2 min      lanes 12,544 and 12,521 cells (11.8k
                                           each before)
floorplan        0.5 min      0.3 min      48.6 % with scan flops (47.8 % in
                                           R17)
scan             1 min        0.5 min      nine chains
global place     55 min       36.2 min     utilization 49.9 % (49.2 % in R17);
                                           ss setup -0.278 ns, TNS -0.800 ns
                                           before repair
place            5 min        3.7 min
clock trees      3 min        2.1 min      after repair: ss setup +0.100 ns,
                                           ff hold +0.099 ns
global route     19 min       13.2 min     ss setup +0.081 ns after the timing
                                           repair, +0.040 ns after the antenna
                                           repair (R17: -0.201 ns, TNS -1.450
                                           ns); ff hold +0.095 ns
detailed route   stopped      68.9 min     0 violations after the 18th
                                           iteration (65,885 after the first);
                                           4,552,496 um of wire, 687,051 vias
ECO              not started  stopped      stopped in round 1's detailed route,
                                           29 min in
===============  ===========  ===========  ====================================

The detailed route of e3d9fdd had 65,885 violations after its first
iteration and 37,244 after its second, about 17 to 19 minutes each.

After the global route the worst setup path runs from the configuration copy
(``u_cfg_cross/config_copy[123]``) to a lane's stage 7 (``refused[31]``),
the kind of path R17 had there, and no path through the offset estimate's
pick is among the reported ones.

Gate simulation of the synthesized netlist of 233b18e (``signoff run
signoff/btrx.toml --only gatesim``, on the build folder of the second
start): 11 of 13 items passed. Every run passes from every start but
``synth/test=packets``, which fails from seeds 1 to 3 and all ones with the
RTL's figures (9 of 79 packets missing and 1 not exact); ``final/build``
is an error, since no final database exists.

Not run: the ECO to its end, finish, GDS, views, sign-off and the own
checks.
