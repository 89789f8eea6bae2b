..
   =====================================================================
   r20_clamp_guides.rst  Guides of the ECO's later rounds, setup steps
                         held to the limits
   =====================================================================

##########################################################################
Run 20: the clamped revision on the relaid base, routed without shorts
##########################################################################

1 Failure
=========

The clamped revision's ECO of run r19 (scripts of commit 8663680, on the
base of run r19) failed two sign-off groups:

* routing: 34 met1 shorts between lane 2's coefficient store
  (``g_lane[2].u_lane/u_coef_store/u_macro``, x 1456.8 to 1936.6 um,
  y 790.1 to 1187.6 um) and two nets of lane 2's multiplier,
  ``net22285`` and ``slew_split27477``, from (1494.5, 922.6) um to
  (1588.2, 828.5) um;
* electrical: 21 pins over the 0.75 ns slew limit at ss in ``func`` and
  ``shift``, all on ``g_lane[2].u_lane/multiply_i_carry[22]``, worst the
  base's diodes ``ANTENNA_416`` and ``ANTENNA_414`` at 1.216 ns.

The third repair round's route had reported the 34 markers, and the stage
had only warned of them.

2 Cause of the shorts: stale guides in the later rounds
=======================================================

Each net of the two carries one load only: a buffer that the third
round's size step had placed below the store (``eco_single_1_`` at
(1598.0, 756.2) um and ``eco_single_0_`` at (1600.8, 769.8) um), driven by
base buffers at (1425.5, 922.1) um and (1437.0, 943.8) um on the store's
left. The guides that the third round's route used for ``net22285`` were
the ones of its loads before the round (82 boxes over the top of the store
to x = 2,104 um); none came within 150 um of the new buffer. The router
left the guides to reach its pin and crossed the store's met1 obstruction.

The later rounds give their changed nets new guides by an incremental
global route (``ECO_ROUTE_GUIDES=incremental``). The size step, in a
session of its own, had moved the loads to the new buffer and written the
database; the guide step then marked each net by taking one of its pins
off and on again. The global router reads the nets as they stand when the
incremental route starts, so it saw no change in these nets and kept
their old guides. Only the nets made in that session (the new buffers'
outputs) got new guides.

A check that every pin of a net to route lies within one gcell of the
net's guides, run on the guides of that round (the r19 scripts with the
check added, in a scratch folder), fails:

.. code-block:: text

   eco_route: 37 ECO nets, 33 marked for new guides, 4 made again
   eco_route: 37 nets checked, 2 pins off their guides
   Error: eco_route: 2 pins lie off their net's guides, first
     {eco_single_1_/A of g_lane\[2\].u_lane/u_multiplier/net22285}
     {eco_single_0_/A of g_lane\[2\].u_lane/u_multiplier/slew_split27477}

The second round had the same fault: six of its nets had a pin off their
guides (among them the same two drivers' nets, to its buffers
``eco_single_9`` and ``eco_single_2``), and its route left 18 shorts of
those two nets with the same store, of which the stage only warned. The
third round found the two drivers over the slew limit on those detours,
gave each a buffer half way to its loads, which the legalizer put below
the store, and routed them on stale guides again.

Fix (commit 63fac90, ``flow/eco_route.tcl``): the incremental guide step
makes every net of its list again once the incremental route has
started, with the same name, pins, signal type and routing rule, so that
the global router routes it from its pins as they stand; the check above
stops the stage on any pin off its guides (nets of one pin, outputs that
nothing reads, are left out); and a route that leaves markers is written
aside as ``TO_markers.odb`` and stops the stage in place of a warning.

3 Cause of the slews: a setup step that broke the slew limit
============================================================

``g_lane[2].u_lane/multiply_i_carry[22]`` runs 530 um from the full adder
``u_real_tree/_599_`` (x 2,060.8 um) to its product register (x 1,768.2
um), with eleven of the base's antenna diodes. In the base the adder is
an fa_4 and the net's slew is under the sign-off's worst of 0.716 ns. The
first repair round's setup pass tried the adder a step down, as it tries
each stage of a failing path up and then down, and kept fa_2 because the
endpoint through it gained; the net's slew went to 0.97 ns. Each later
round grew it back for the slew and took it down again for setup: 1.19 ns
after the second round, 1.22 ns after the third.

Fix (commit 63fac90, ``flow/eco_repair.tcl``): a setup step, up or down,
and a hold delay cell's shortening are kept only where the endpoint gains
and, as well, no more pins are over the slew or the capacitance limit in
the design (the timer's violation counts) and no pin of the cell's own
nets is over the round's slew limit with a worse slew than before.

4 ECO run
=========

``make eco-finish eco-views eco-image`` at 63fac90 on the base of run r19
(``build/flow/6_final.odb``): the patch and the ECO's placement were
unchanged from r19 and kept; the ECO's route and the three repair rounds
ran again. Every route left 0 markers and 0 antenna nets.

============================ ========= ========= ========= ==========
Stage                        setup at  hold at   pins over  added and
                             ss (ns)   ff (ns)   the slew   moved
                                                 limit      (of 400)
============================ ========= ========= ========= ==========
first round, before          -4.031    +0.009    882        314 + 0
first round, after sizing    +0.238    +0.022    30         336 + 22
second round, before         +0.196    +0.026    223        336 + 22
second round, after sizing   +0.103    +0.026    53         347 + 32
third round, before          -0.104    +0.027    23         347 + 32
third round, after sizing    +0.095    +0.027    0          347 + 32
============================ ========= ========= ========= ==========

The rounds routed 477, 153 and 17 nets again (the first with 5,416 base
nets near its cells released), each with 0 pins off their guides, and
left 0 markers and 0 antenna nets.

The counts of pins over the limit are the repair's own, at 0.75 ns in the
first round and 0.73 ns in the later ones, on the extraction of the
round's input, with each antenna diode counted as a pin; "after sizing"
is before the round's route, with the changed nets' old wires. The setup
passes refused one step for the limits in the first round, two in the
second and one in the third. The third round's 23 pins came from the
second round's route of its own nets and were mended by sizing alone.

Against r19: the second round started at +0.196 ns in place of +0.010 ns,
and the rounds end at 347 added and 32 moved (379 of 400) in place of 353
and 31 (384).

5 Sign-off on the base of r19
=============================

``signoff run`` of the clamped revision on that layout, every group, in
``build/signoff_clamp_r20`` (not recorded; the pending list still held
the two rows of r19 when it started):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row zaurak_ics-clamp:electrical: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row zaurak_ics-clamp:routing: remove the row
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       18 of 22 items passed
   SIGNOFF FAIL zaurak_ics-clamp (not signed off): 28 passed; failed: routing, electrical, record; not applicable: rebuilt, levels, faults

Routing reads 0 shorts and 0 rule violations, and no pin is over the slew,
capacitance or fanout limits at any corner in either mode (worst slew at
ss 0.716 ns, a store's address pin). The record group compared the run
with the clamped revision's recorded figures, which were still those of
r18 (389 added or moved, 123 resized, 36 removed). Setup +0.096 ns at ss
(lane 2, ``coefficient_new[28]`` to ``product_q_sum[19]``), hold +0.026
ns at ff, 379 of 400 cells added or moved, DRC 0, LVS clean, 127.79 mW,
IR drop 0.52%. The pending rows were then removed (commit ee9228e).

6 make signoff from a clean checkout of ee9228e
===============================================

``make signoff`` ran in a fresh clone of ee9228e with an empty build
folder. Every database of the base up to the detailed route
(``2_1_floorplan.odb`` to ``5_2_route.odb``) came out with the same bytes
as run r19's. The route ECO's first round did not: run r19's first round
had been made by the script before df8ba40 (buffer-cascade reach 150 um)
and renamed, on the ground that the committed reach of 600 um would give
the same round. With 600 um the first round also moves lane 3's gate
``SCE`` from ``net26284`` to ``net26297`` and routes 41 nets in place of
39, and its route differs:

================================= ============= =============
Route ECO                         r19 (renamed) r20 (committed)
================================= ============= =============
first round, after: slew misses   0             53
second round, before              0             53
second round, after               0             31
second round, setup / hold (ns)   +0.067/+0.032 +0.055/+0.030
================================= ============= =============

The misses are frame-sequencer nets that run from buffers near x = 1,800
um to single gates near (1,600, 1,680) um, about 1,100 um, with 22 to 30
antenna diodes each: ``_1477_/A2`` at 0.91 ns after the first round,
``_1594_/A2`` at 0.78 ns after the second. Both rounds split such nets
with a buf_16 beside the driver, which drives the same wire. The counts
are the stage's own (``report_check_types`` on its extraction, each
diode a pin), which gave 0 on r19's base, whose sign-off passed.

The run was stopped during the clamped revision's first repair route: a
base with 31 pins over the slew limit cannot pass its sign-off's
electrical group, and its clamped revision would be laid out on a base
that has to change. Neither sign-off of ee9228e was run.

Fix (commit d8c49d5, ``flow/route_eco.tcl``): when every slow load of a
driver, diodes aside, lies more than 200 um from it, the buffer goes half
way between the driver and the loads' median and takes those loads and
the slow diodes beside them. In the first round 8 of the 9 splits go half
way; the second round splits ``place16424`` half way, and leaves 0 slew
and capacitance misses (below).

7 Layouts of r20 and their sign-off
===================================

The layouts of r20 were made in a fresh clone of the sources, in these
steps. No step was a single ``make signoff``.

1. The clean run of ee9228e (section 6) built the base to the detailed
   route (``5_2_route.odb``) with make, and its route extraction.
2. The route ECO's two rounds were run by the script of d8c49d5 on that
   route in a folder of their own, with the commands that
   ``flow/backend.mk`` gives them (``ROUTE_ECO_TO=5_3_route_eco_1``, then
   ``ROUTE_ECO_FROM=5_3_route_eco_1``).
3. A clone of d8c49d5 took the clean run's build folder; make wrote the
   route ECO stage's stamp from the committed inputs, the two rounds'
   databases, extractions and logs were copied in, and ``make flow views``
   then ran fill, final database, GDS and views.
4. ``signoff run --record`` of the base (the clone moved beside the
   locked limits first, so that the lock group compares them).
5. ``make eco-finish eco-views eco-image`` in that clone, pulled to
   aae7c33 (the guide check on pin shapes), from the ECO's netlist dump
   on: the patched RTL's synthesis was that of the clean run.
6. ``signoff run --record`` of the clamped revision, and the own checks of
   both revisions by the targets that ``make signoff`` runs.

Base: ``SIGNOFF PASS zaurak_ics-base: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Setup +0.051 ns at ss (+3.521 ns in
``shift``), hold +0.029 ns at ff and +0.187 ns at ss, port-register
spread 0.422 ns at ss, clock-pin slew 110 ps at tt, 127.39 mW, IR drop
0.52%, 82,613 placed cells, DRC 0, LVS clean, no pin over the slew,
capacitance or fanout limits.

Clamped revision on that base, by the rounds of aae7c33 (the patch and
placement as on r19's base: 314 cells added, 30 removed, 135 resized):

============================ ========= ========= ========= ==========
Stage                        setup at  hold at   pins over  added and
                             ss (ns)   ff (ns)   the slew   moved
                                                 limit      (of 400)
============================ ========= ========= ========= ==========
first round, before          -3.024    +0.012    935        314 + 0
first round, after sizing    +0.137    +0.026    29         334 + 24
second round, before         +0.028    +0.019    255        334 + 24
second round, after sizing   +0.028    +0.025    82         349 + 32
third round, before          +0.038    -0.009    14         349 + 32
third round, after sizing    +0.038    +0.027    9          351 + 32
============================ ========= ========= ========= ==========

The rounds routed 484, 162 and 19 nets again, with 0 pins off their guides
and 0 markers in each. The setup passes refused 9, 6 and 4 steps for the
limits. The third round left 9 pins over its 0.73 ns limit before its
route; the sign-off reads them at the 0.75 ns limit.

Clamped revision: ``SIGNOFF PASS zaurak_ics-clamp: 30 passed; not
applicable: rebuilt, levels, faults, record``. Setup +0.037 ns at ss
(lane 2, ``coefficient_new[28]`` to ``product_q_sum[19]``), +2.961 ns in
``shift``, hold +0.025 ns at ff and +0.169 ns at ss, port-register spread
0.426 ns, 383 of 400 cells added or moved (351 added, 32 moved; 219
resized, 30 removed), 127.80 mW, IR drop 0.52%, 0 shorts, DRC 0, LVS
clean, no pin over the slew, capacitance or fanout limits.

Own checks, by the targets that ``make signoff`` runs: base, four-state,
scan shift (8 chains, 5,377 flops), bench figures (11 runs), floorplan (88
of 88), clock report at ss, tt and ff (spread 0.421 ns at ss), views (34 of
34); clamped revision, four-state of the patched RTL, scan shift (8
chains, 5,395 flops), bench figures (12 runs), floorplan (88 of 88), clock
report at three corners (spread 0.424 ns at ss), views (34 of 34) and
``make eco-check-frozen``. All pass. The held register-port fields meet
their one-period bound by +3.52 ns at ss on the base's hand-off SPEF
(``core_addr[2]`` to ``core_rdata[11]``). A CI rehearsal of ``.ci/run``
from a fresh clone with an empty HOME passed at 95f0f73 in 6 min 27 s.

8 Not run or not met
====================

* No single ``make signoff`` from a clean checkout made the layouts of
  r20 (section 7); the one run of that kind, of ee9228e, was stopped
  (section 6). One run of the final commit remains to be made; it takes
  about four hours on this machine (two for the base, one for the ECO,
  half an hour for the sign-offs and a quarter for the own checks).
* The route ECO's two rounds of the base were run by hand and taken into
  the build folder with make's stamp written from the committed inputs
  (section 7, steps 2 and 3). The script and the commands are those of
  the commit; the rounds were not run again by make.
* No release run (``signoff run --release``) was made of the r20 layouts.
* The guide check's failure on a bad input was seen on r19's third-round
  guides (a database kept from the start of this run), since the r19
  inputs of the later rounds were overwritten by the run of section 4.
