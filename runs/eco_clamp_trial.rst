..
   =====================================================================
   eco_clamp_trial.rst  Trial of the clamp ECO on the r07 layout
   =====================================================================

##########################################
ECO trial: the clamp on the r07 layout
##########################################

1 Run
=====

The physical ECO of the clamped revision was developed on the r07 snapshot
(``build/flow_r07/6_final.odb``, the capped first route with 15,630
router markers) while the base's closure run was still going. The patched
RTL is ``eco/clamp.patch`` as committed in c689df4, and the ECO scripts
are those of commit a51ba26 with the fixes committed beside this record.
The run used the make targets below, stage by stage, and keeps every
output under ``build/eco_r07``.

.. code-block:: text

   make eco eco-signoff-layout ECO_DIR=build/eco_r07 ECO_BASE=build/flow_r07 \
     ECO_ROUTE_ITERATIONS=1 ECO_SIGNOFF_OUT=build/signoff_clamp_dev

``ECO_ROUTE_ITERATIONS=1`` stops the router after its second iteration and
allows one antenna round. It is needed only on this base: the router
cannot move the base's wiring, so the markers that r07 already had stay in
every iteration of every region.

2 Patch
=======

The patched RTL was synthesized by ``flow/synth.tcl`` into
``build/eco_r07/flow``. ``flow/eco_patch.py`` then compared it with the
routed base, register by register. Each compare point and each cut point
was first found by random simulation (8,192 patterns) and then proved by
SAT sweeping in ABC. The figures of ``reports/eco_patch.rpt`` are listed
below.

=================================== ======
Item                                Count
=================================== ======
registers in the base               5,377
registers added                     18
registers removed                   0
compare points                      6,021
compare points changed              69
of these, alike in simulation       9
base nets proved as cut points      6,534
cones cut at base nets              327
cones cut at inverted base nets     37
cells copied from the new netlist   939
inverters added                     35
pins reconnected                    69
cells swept from the base           465
=================================== ======

The nine points that simulation missed are the read-back of CLAMP into
``core_rdata``, which differs only when a read of address 0x04 is served.
Simulation also took the new ``below_i`` for the base's ``negative_i``,
because a random 26-bit error almost never lies within the limit; the
proof rejected that pair. Every cut point is therefore proved, and no
unproved pair is used.

The patch is far over the 400 cells that the specification allows, and
the cause is the patched RTL's netlist rather than the matching. In the
new netlist 865 cells lie downstream of the 18 new flops: synthesis of
the patched error unit carries ``clamp_on``, ``above`` and ``below`` into
the select logic of all 60 changed bits of ``scaled_i``, ``scaled_q``,
``scaled_error_i`` and ``scaled_error_q``, and no net of the base can
stand in for any of these cells. The 939 copied cells are those 865 and
their inputs back to the proved cut points. The two synthesized netlists
themselves differ by 474 cells (error unit +217, each resolver +95, control
registers +67), so even a patch that reused every unchanged gate would
exceed the limit with this RTL.

3 Placement and timing
======================

``flow/eco_place.tcl`` removed the fillers, swept the 465 dead cells,
placed each new cell at the mean of its connections and legalized the new
cells alone with every other cell locked. Each new flop sits at the middle
of the nearest leaf of its own gate: the nine CLAMP flops on a leaf of the
configuration gate and the nine copies on three leaves of the error
unit's gate. Each was put into a chain just ahead of the nearest scan flop
of the same clock. Setup got worse than the base, so ``repair_timing``
ran, and it added 45 buffers and resized 175 cells, 32 of them the base's.

The table below compares the base and the ECO on placement parasitics in
the same session, in ns.

======== ====== ======= ======= ========== ==========
Corner   Check  Base    ECO     Base TNS   ECO TNS
======== ====== ======= ======= ========== ==========
slow     setup  +0.151  -0.151  0          -0.842
slow     hold   +0.269  +0.269  0          0
fast     setup  +4.642  +4.642  0          0
fast     hold   +0.051  +0.051  0          0
======== ====== ======= ======= ========== ==========

The worst path is stage E through the clamp: the resolved error leaves the
41-bit adder at 9.9 ns, and the copied comparison (``above_q``) and the
select take another 3.5 ns after it. The comparison follows the adder
instead of running beside it, so the 2.5 ns that the base kept in E is not
enough for it on this layout.

4 Route
=======

``flow/eco_route.tcl`` read the patched DEF into a scratch session, turned
the other 84,051 signal nets into special nets with their 1,233,713 shapes
as special wires, and routed the 1,637 nets whose pins had changed. The
splice then put those nets, 104 diodes and their vias back into the
patched DEF, and the flow's finishing stage made the final database from
it. The router's lines of the two attempts are below.

.. code-block:: text

   eco_route: 84051 nets held with 1233713 shapes, 1639 nets to route
   eco_route: 15109 markers after the first route, 13553 on the ECO's nets
   Signal 11 received                       (in repair_antennas)

   [INFO GRT-0004] Blockages: 750133
   Total          1975142         79177            4.01%            16 / 14 / 907
   eco_route: 14110 markers after the first route, 13088 on the ECO's nets
   eco_route: 18204 markers after antenna round 1, 16799 on the ECO's nets, 104 diodes
   eco_route: 18204 markers, 16799 on the ECO's nets, 87 antenna nets, 1 antenna rounds, 104 diodes

In the first attempt the global router did not count the held special
wires, so its guides ran through full tracks. Each held metal shape is now
also an obstruction while the global router runs, which it counts (750,133
blockages), and the guides avoid the full tracks, but the ECO's nets still
carry 13,088 markers after two iterations, nearly all shorts and spacing
against held wires on met1 and met2. ``repair_antennas`` stopped with a
segmentation fault in the scratch session, so the script now gives each
pin over the ratio a diode of its own. The round that followed added 104
diodes and left 87 nets over the ratio, with more markers than before.

The table below sets the ECO's route beside the base's.

================================= ========== ==========
Figure                            r07 base   ECO
================================= ========== ==========
router markers, all               15,630     18,204
router markers on the ECO's nets  n/a        16,799
antenna nets                      169        87 of the ECO's nets
nets routed                       85,020     1,637
================================= ========== ==========

The router's report stops each kind at 10,000 markers, so the counts are
lower bounds. The r07 layout is an unfinished route that is crowded on
met1 and met2 in the band, and with every other wire held the ECO's nets
find no clean tracks there. A clean base may give them room; if it does
not, the next step is to let the router move the neighbours of the ECO's
nets (a plain detailed route of the spliced database), which touches more
than the changed nets.

5 Checks
========

The sign-off groups that the ECO touches ran with ``make
eco-signoff-layout`` (``signoff run signoff/zaurak_ics.toml -D
revision=clamp ... --only layout,equiv,rtl,structure,frozen,goals
--out build/signoff_clamp_dev -j 2``), and slack in a second run
(``--only slack --out build/signoff_clamp_dev_slack``). Their results are
below.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 258 s
   FAIL  antenna      0 of 1 items passed, 281 s
         fail nets: 253 nets break an antenna rule: clamp[0] on met3 at u_control_registers/eco_1941/B (ratio 774.56, ...
   PASS  frozen       7 of 7 items passed, 340 s
         note: clock_tree: frozen.except allows 18 changes
   PASS  rtl          6 of 6 items passed, 344 s
   FAIL  routing      3 of 22 items passed, 1389 s
         fail opens: 87 of 85688 signal nets open: clamp[0] (eco_antenna_1_1/DIODE on li1 ... does not reach ...
   FAIL  goals        2 of 5 items passed, 0 s
         fail eco_cells_added_or_moved: 1052 (at most 400)
   figures: ... power_mw=129.78 eco_cells_added_or_moved=1052 eco_cells_resized=32 eco_cells_removed=455

=========== ======= ==================================================================
Group       Result  Figure or cause
=========== ======= ==================================================================
structure   pass    6 of 6
equiv       pass    final netlist equal to the patched synthesized one (scan_en = 0)
rtl         pass    final netlist matches the patched RTL
frozen      pass    ports, pins, pin order, outline and met5 unchanged; the clock
                    tree unchanged but for the 18 new flops, which are excepted
placement   pass    4 of 4
macros      pass    7 of 7
grid        pass    7 of 7
power       pass    129.78 mW on the workload (estimate, typical-only SRAM model)
ir          pass    worst static drop 8.29 mV (0.52%), against 0.42% on the base
goals       fail    cells added 1,037 and moved 15 (1,052 against 400); resized 32,
                    removed 455 and nets rerouted 2,079 recorded. The bench figures
                    of the limits file were not measured, because this run left the
                    bench out
routing     fail    the markers of section 4, and 87 nets open at the new diodes
antenna     fail    253 nets, the base's own 169 among them
slack       fail    setup -52.89 ns at ss, -27.25 at tt, -7.14 at ff, on paths
                    through the ECO's nets, which carry up to 555 fF on this route;
                    hold +0.291, +0.074 and +0.047 ns, met at every corner
=========== ======= ==================================================================

The opens come from the antenna round: the new diodes joined nets that
kept their old guides, and the router left them unconnected. The script
now routes each such net again whole with new guides from an incremental
global route; that change has not yet run on this layout.

``scripts/check_eco_frozen.tcl`` (``make eco-check-frozen``) passed on the
final database. It compared the eight stores' places and orientations and
48,316 supply shapes on met4 and met5 with the base, found all 18 new
flops on leaves that the base's tree had, driven as before, and traced the
eight chains: chains 2, 4 and 5 now hold 771, 768 and 764 flops, and all
5,395 scan flops are in a chain of their own clock. The script was seen to
fail twice, on databases made by throw-away scripts that are not kept:
one with the store ``g_lane[0].u_lane/u_coef_store/u_macro`` moved 10 um
and one met5 strap removed, and one with ``clamp[0]`` moved to a fresh
clock net and its chain successor bypassing it.

.. code-block:: text

   check_eco_frozen: FAIL store g_lane\[0\].u_lane/u_coef_store/u_macro is ... 117640 790100 MX FIRM, was ... 107640 790100 MX FIRM
   check_eco_frozen: FAIL grid shape lost: VPWR met5 0 1669280 2718750 1670880 STRIPE
   check_eco_frozen: FAIL new flop u_control_registers/clamp\[0\]$_SDFFE_PN0P_ is clocked by bad_clock, which is no leaf of the base's tree
   check_eco_frozen: FAIL chain 2: fork after 486 flops

The scan shift simulation (``make eco-scan-shift``) passed on the final
netlist: 8 chains and 5,395 flops, each chain shifting 835 pseudo-random
bits with a delay of exactly its length.

The picture below marks the 1,037 added cells (8 um boxes) on the final
layout; it was made by ``make eco-image``. The cells gather under lane 1's
coefficient store at the error unit, with a trail toward the control
registers at the west end of the band.

.. image:: eco_changes.png

6 Misses and what was not run
=============================

The trial misses the ECO's own limit of 400 cells by a factor of 2.6, for
the reason given in section 2, and the route of the ECO's nets is not
clean on this base (section 4). Stage E with the clamp missed setup by
0.151 ns on placement parasitics after repair. DRC, LVS, the bench,
gatesim, crossings and the timing groups other than slack were not run on
the ECO's layout, and neither were the hand-off views. The diode fix of
section 5 has not run. Section 7 adds what the r08 base showed.

7 Second trial on the r08 base
==============================

The base's closure run (r08) gave a converged route in ``build/flow``
during this work, so the same scripts ran once more on its
``6_final.odb``, with ``make eco ECO_DIR=build/eco_r08 ECO_BASE=build/flow
ECO_ROUTE_ITERATIONS=3``. The patch was the same 939 copied cells, 35
inverters and 18 flops, with 499 cells swept. The placement stage gave the
figures below, in ns on placement parasitics.

======== ====== ======= ======= ========== ==========
Corner   Check  Base    ECO     Base TNS   ECO TNS
======== ====== ======= ======= ========== ==========
slow     setup  -0.027  -0.715  -0.027     -5.385
slow     hold   +0.226  +0.226  0          0
fast     setup  +4.586  +4.584  0          0
fast     hold   +0.005  +0.005  0          0
======== ====== ======= ======= ========== ==========

The worst path now ends at ``clamp[1]``: the new flops sit at the middle of
leaf 8 of the configuration gate, away from the cells that make their
data, and the copied ``a21oi_1`` that drives ``clamp[1]``'s input carries
0.19 pF at a 6.1 ns slew. ``repair_timing`` does not mend slew, and no
``repair_design`` runs on the ECO's nets yet, so their drivers keep the
sizes that the new netlist gave them.

The scratch route held 84,563 nets with 1,144,043 shapes and routed 1,550.
The global router left no overflow on this base (26,921 of 1,977,865
tracks, 28 s), but the detailed router still reported 18,429, 19,773 and
18,780 violations after its first three iterations, about what the ECO's
nets had on r07. The base's own wiring was clean, so these are the ECO's
nets against held wires, or the held wires as special wires, which the
router checks shape by shape. The fourth iteration stood at 18,102 at 70% after
26 minutes, and the run was stopped there for time, so no r08 ECO layout
exists and the split between the two kinds of violation was not measured.
Before the ECO runs on the closed base for sign-off, the scratch route
needs that split (the router's report names both nets of each marker), and
if the held wires themselves are flagged, the held nets must keep their
wiring as merged shapes, or the router must be allowed to move the ECO
nets' neighbours.

8 Third trial: the lean patch
=============================

8.1 Cause and change
--------------------

Section 2 traced the size to the patch itself: it gated every existing
term of the head and tail selects with ``unclamped_i`` or ``unclamped_q``,
so synthesis rebuilt the select of all 60 changed bits and no net of the
base could stand in for those cells. The patch was restructured so that
the base's select stays as it is and the clamp joins it from outside
(specification section 13.3):

* The clamp test sits in each resolver beside the saturation test, and
  is one 9-bit comparison of the low bits, taken in one's complement for
  a negative error, with the high bits judged by the saturation test.
* ``(-L) >>> step_c`` is formed from ``L >> step_c`` and the bits shifted
  out, so that one shifter serves both limits.
* A two-way select between each resolver's shift and E's final select
  replaces the shifted error by the shifted limit when the clamp acts,
  and marks the error as in range. The head and tail selects are the base
  revision's text, unchanged. Their inputs ``shifted_i``, ``shifted_q``,
  ``in_range_i`` and ``in_range_q`` are kept as nets, and the resolvers'
  outputs are renamed ``error_shifted_*`` and ``error_in_range_*``.
* CLAMP's read-back is ORed in after the read select.

``flow/eco_patch.py`` gained three steps, each of which is proved:

* Loads of a net that the RTL names and whose function changed move to
  the new net of that name, where the base's logic beyond them then gives
  the new netlist's function at every compare point it reaches. A net
  that the other moves already explain keeps its loads, a load that feeds
  another moving net keeps its old net, and a point that a move leaves
  unequal gives up every move that reaches it. Here the base's head and
  tail selects take ``shifted_*`` and ``in_range_*`` from the new select,
  and are not copied.
* The copied logic is mapped again for area, part by part, with two ABC
  scripts, and the smaller result is kept after ABC's ``cec`` proves it
  equal to the copied part. Synthesis had mapped these cells for delay
  inside larger cones.
* A new flop's inputs are cut at base nets near the registers of its own
  clock gate, where the placement stage puts the flop, in place of the
  first proved net by name (a lane's net served ``clamp`` in the trial).

8.2 Patch
---------

The synthesized netlists now differ by 300 cells (64,738 to 65,038), of
which the error unit adds 71, each resolver 38 and the control registers
123, against 474 for the trial's patch. The patch is ``eco/clamp.patch``
of commit bb5e27d and the scripts are those of commit 0590986. ``make
eco-synth eco-patch ECO_DIR=build/h5_ecob ECO_BASE=build/flow_r08`` on
the r08 snapshot gave the figures below, beside the r08 trial of section
7.

=================================== ========= ==========
Item                                Trial     Lean patch
=================================== ========= ==========
compare points changed              69        69
loads moved to changed nets         0         85
compare points settled by them      0         60
cones cut at base nets              327       138
cones cut at inverted base nets     37        4
cells copied from the new netlist   939       368
inverters added                     35        3
patch cells after area mapping      n/a       269
flops added                         18        18
pins reconnected                    69        94
cells swept from the base           499       18
=================================== ========= ==========

The 269 patch cells are 226 in E and 43 in the control registers, so the
ECO adds 287 cells with its flops. The log names each move:

.. code-block:: text

   eco_patch: changed net u_error_unit/in_range_i gets 33 loads
   eco_patch: changed net u_error_unit/shifted_i\[0\] gets 1 loads
   eco_patch: changed net u_error_unit/shifted_i\[15\] gets 0 loads
   eco_patch: moved loads leave 4 of 64 points unequal
   eco_patch: patch logic mapped for area by parts: 226 from 317, 43 from 54

The first proof left 4 of the 64 points that the moves reach unequal.
The moves that reach them were given up, and the second proof passed on
the 60 scaled-error bits. The proof of the moves was therefore seen to
fail on a bad input in the run itself, and again on an earlier version
of the step that also moved the loads of ``shifted_i[15]`` inside the
shifter and the saturation test (34 of 94 points unequal). The area
mapping's ``cec`` was seen to fail on a copy of the control part's
mapping with one ``nand2_1`` made a ``nor2_1`` (``Output o11: Value in
Network1 = 0. Value in Network2 = 1``).

8.3 Placement
-------------

``make eco-place ECO_DIR=build/h5_ecob ECO_BASE=build/flow_r08
ECO_THREADS=3`` placed the patch on the r08 snapshot in 3 minutes. It
added 293 cells (the 287 of the patch and 6 repair buffers) and moved 1,
which makes 294 against the limit of 400, and resized 2 and removed 18.
The table below compares the base and the ECO on placement parasitics in
the same session, in ns.

======== ====== ======= ======= ========== ==========
Corner   Check  Base    ECO     Base TNS   ECO TNS
======== ====== ======= ======= ========== ==========
slow     setup  -0.027  +0.026  -0.027     0
slow     hold   +0.226  +0.226  0          0
fast     setup  +4.586  +4.584  0          0
fast     hold   +0.005  +0.005  0          0
======== ====== ======= ======= ========== ==========

Before repair, stage E missed by 3.846 ns on 61 endpoints, and
``repair_timing`` closed it with 16 resized cells and 6 buffers (it also
closed the base's own -0.027 ns path). E's worst endpoint is now
``scaled_error_i[8]`` at +0.030 ns, against +4.18 ns in the base, so the
area-mapped clamp logic takes nearly all of E's margin. The move step
matters here. An earlier version that also moved the loads of
``shifted_i[15]`` inside the shifter put the clamp test in series with
part of the shift, and that placement ended at -0.071 ns (TNS -0.191)
after 96 resized cells and 20 buffers.

8.4 Function
------------

The function groups ran on the patched RTL of the lean patch, whose
copy differed from commit bb5e27d only in the comment on the read-back,
with the configuration and design file copied outside the repository so
that they name the folder of that copy:

.. code-block:: text

   signoff run <copy of signoff/zaurak_ics.toml> -D revision=clamp \
       --only lock,design,bench,mutants,coverage -j 2 --out build/h5_signoff_fn

The bench passed all twelve runs (frame_cycles 256, latency_cycles 267),
coverage 490 of 490 lines and 207 of 207 branches, and mutants 29 of 30
and 17 of 20, with the same four survivors as before. The draw placed
three mutants in the clamp logic and all were caught. The 18 hand
mutants of the verification plan, section 10.3, were all caught, each by
clamp_limits or registers.

8.5 Not run or open
-------------------

The route, the finishing stage, the layout sign-off groups, the frozen
check, the scan shift simulation and the hand-off views were not run on
this patch, and neither were gate simulation, equivalence of a final
netlist, extracted timing and the four-state simulation. E's +0.030 ns
rests on placement parasitics, and the route may take it below zero.
The specification's estimate of about 240 cells is missed by 47 cells
before repair and 54 after it.

9 Fourth trial: the lean patch on the r10 base
==============================================

The lean patch was applied to the signed-off base of r10 (``make eco
ECO_DIR=build/eco`` in the clone of commit 3e11de7, with the fix that lets
diodes reach no compare point). The patch step gave the same moves as on
r08 (4 of 64 points given up, 60 settled) and mapped 241 and 43 cells for
area. Placement added 304 cells and moved none, resized 2 and removed 19,
and setup at ss on placement parasitics went from +0.083 to -0.039 ns after
local repair, with hold unchanged (+0.069 ns at ff). Every new flop sits on
a leaf of its own gate's tree (5 to 46 um from its estimate) and ahead of a
flop of its own gate in a chain.

The scratch route of the 456 changed nets against the held wiring of the
other 85,346 did not converge: 5,448, 4,691, 4,737, 3,894, 3,756, 3,722 and
3,682 markers in its first seven iterations. It was stopped there at the
end of the working period, so this trial has no routed layout, no timing
on extracted parasitics and no sign-off. The held wiring leaves the ECO's
nets too little room, as on r07. Routing the ECO's nets together with
their neighbours, or releasing the held nets of the error unit's region to
the router, was not tried.

10 Fifth trial: the clamp ECO routed in the base's wiring (r11)
===============================================================

The fourth trial's route held every other net's wiring and never
converged. This trial lets the router move the neighbouring wires, and
it found and fixed six faults on the way, each listed below with the run
that showed it. The base is r10's signed-off ``build/flow/6_final.odb``
throughout; the make targets are ``make eco-finish eco-views eco-image
ECO_DIR=build/eco``.

10.1 What each attempt showed
-----------------------------

``eco_route.tcl`` was rewritten to route the ECO's nets by incremental
global routing and the detailed router in ECO mode, which keeps every
other net's wires but may move them (signals stay on met1 to met4; met5
carries only the grid, and the ``[frozen]`` table holds it). The
held-wiring scratch route and its splice (``eco_splice.py``,
``eco_load.tcl``) were dropped.

1. With incremental global routing running through the placement
   session, 904 nets had to be routed (456 changed by the patch and 448
   whose wires repair's tried-and-undone moves had cost), and one router
   window at the error unit stayed busy for 7.5 minutes with 3,750
   markers. The 304 new cells stood where the mean of their pins put
   them: about 200 of them in 60 x 100 um beside stage E, 28 in one
   10 um bin, so the legalizer had filled every free site there.
   Stopped. ``eco_place.tcl`` now gives each new cell the nearest 10 um
   bin whose row area stays under a fill of 0.62 with the base's cells
   and the new cell's padding (median 13 um from its estimate, at most
   55 to 65 um).
2. With the cells spread, and the ECO nets marked for new guides in the
   route session in place of the placement session, the router reported
   0 markers and 0 antenna nets after one antenna round (476 nets to
   route). As item 6 shows, 306 of those nets had in fact been left
   without a route. The flow's route ECO stage then split 36 nets and
   sized 6 cells, and its final extraction showed 18 pins over the slew
   limit and one over the capacitance limit, all on the patch's weakest
   cells (an ``o21ai_0`` driving 40 fF reads 2.4 ns, past the end of its
   table). ``flow/eco_repair.tcl`` was added after it, as an ECO stage on
   the extracted route.
3. A first ``eco_repair`` that sized only the drivers over a limit left
   four pins over behind a ``nor4_4`` that cannot grow; with a buffer for
   such drivers it reached 0 before its route, but 32 pins were over
   after it, since the sized cells loaded their own drivers. The stage
   now first gives every patch cell of drive 0 the next drive (unless its
   hold slack is under 0.05 ns), runs twice, each round on the extraction
   of the one before, and mends hold under 0.02 ns with a delay cell where
   setup leaves 1.5 ns.
4. A sign-off of that layout (``signoff run ... -D revision=clamp``
   on a copy, stopped after the logic, timing and routing groups) failed
   in ways the flow had not shown: ``structure`` found nine undriven
   pins, ``equiv`` and ``rtl`` 69 registers whose next state differed,
   gate simulation failed every run, ``electrical`` found ten drivers
   over the fanout limit of 20 (36 at most), and ``routing`` 292 open
   nets with ``parasitics`` 284 nets without extraction.
5. The undriven pins came from ``flow/eco_patch.py``: the new registers'
   outputs were named after the loads that the patch moves had already
   resolved, so a register's output got a second name and the logic that
   the moves had built hung on the first, which nothing drove. The
   registers are now named first, and a new check ``check_drivers``
   stops the patch when any new net it reads has no driver or more than
   one. It was seen to fail on the old order (a copy of the script with
   the two steps swapped back): ``eco_patch: 9 new nets are undriven or
   multiply driven``, exit 1, naming ``u_error_unit/clamp_error[3]`` to
   ``[8]`` and the three others.
6. The open nets had neither wire nor guide: the global router, started
   in the route session, took up only nets that already had guides, so
   the 306 nets that the patch had made were never routed, and the
   router reports no marker for a net it was never given.
   ``eco_route.tcl`` now stops when a net has neither wire nor guide
   before the route, or no wire after it. With global routing started in
   the placement session before the patch and run to its end, every net
   had a guide, but 965 nets were to be routed (repair's tried and undone
   moves cost about 500 nets their wires) and the router stood at 8,564
   markers after its first iteration; stopped. Global routing now ends in
   the placement session before repair, and repair sizes cells only
   (``-skip_buffering``), so that every net that it changes already has
   a guide and is marked again in the route session. The fanout misses
   are mended in ``eco_repair`` by giving the loads with the most setup
   slack, the patch's own first, to a buffer beside the driver until it
   keeps 16.
7. The machine that held the earlier layouts was replaced, so the base
   was built again from its committed sources (``make flow views``,
   about two hours) and gave r10's figures again: setup +0.073 ns and
   hold +0.046 ns after the route ECO, 0 markers, 0 antenna nets. Its
   sign-off at this state (``signoff run signoff/zaurak_ics.toml
   --record``) gave ``SIGNOFF PASS zaurak_ics-base: 29 passed`` with the
   lock checked.
8. A sign-off of the ECO's placed database alone (``--only
   equiv,rtl,structure,frozen,goals`` with ``eco_flow`` pointing at a
   folder whose ``6_final.odb`` is ``5_1_eco.odb``) passed structure and
   frozen but failed ``equiv`` and ``rtl``: 58 registers, the error ring's
   ``scaled_error_i``/``_q`` bits 0 to 14 and ``scaled_i``/``_q`` bits 48
   to 62, had other next states than the patched RTL. The patch stage's
   own simulation, run again with the placed database as its base,
   showed the same 58 points, and the placed database equalled the base
   with the patch applied, pin for pin. The fault was in
   ``flow/eco_patch.py``: when the moved loads left 4 of 64 points
   unequal, a second round gave up every move that reached them (the
   error select's shared ``in_range`` terms among them) and proved the
   rest again, but the prover's model of the moves kept the first
   round's signals for cells outside the second round's region, so the
   second round proved the select on moves it no longer made. The
   prover now starts each model from the base; the moves are kept and
   the points that they leave unequal are built again from the new
   netlist (bit 15 of each ring, which the RTL change leaves alone but
   the moved ``in_range`` loads reach); base nets beyond a moved load are
   no longer taken as cut points; a register that both netlists have
   keeps its own output where its cut points were given up; and ABC's
   plain connections are read in the area mapping, which had otherwise
   kept 349 copied cells where 247 mapped ones serve. A final simulation
   of the patched base against the new netlist at all 6,021 compare
   points (8,192 random states, scan enable held low) now stops the
   patch on any difference. It was seen to fail on the old prover (a
   copy of the script without the reset): ``eco_patch: the patched base
   differs from the new netlist at 58 compare points (0 missing)``,
   exit 1. The patch is now 290 cells and 18 flops, 37 base cells swept.
9. With the mended patch placed, two routes ran side by side at seven
   threads each (``flow/eco_route.tcl``, ``ECO_ROUTE_RELEASE``), both on
   the same ``5_1_eco.odb``:

   ============================== ================== ==================
   Router markers after           region (15 um)     all signal nets
   ============================== ================== ==================
   nets to route                  3,130              84,442
   iteration 0                    10,406             42,288
   iteration 1                    5,716              15,935
   iteration 2                    4,570              12,393
   iteration 3                    3,561              4,602
   iteration 4                    3,378              3,445
   iteration 5                    3,315              3,019
   iteration 6                    3,173              2,873
   iteration 7                    3,165              2,838
   iteration 8                    not reached        2,772
   ============================== ================== ==================

   The base's own first route on the same guides fell from 33,367 to 632
   markers by its fourth iteration and to 0 by its eighth. The route with
   every net released follows it for three iterations and then stays
   about 3,000 markers above it, which suggests that the markers that
   remain sit where the ECO changed the layout, and that releasing the
   region's wiring does not free them. The ECO places its cells in 10 um
   bins up to a fill of 0.62 with one site of padding, and the placement
   report gives the base's own fill in the bins where the new cells were
   estimated as 0.58 at the median and 0.74 at worst, against the band's
   target density of 0.44: the new cells go where the base is already
   dense. That density, and the pin access of the new cells in it, is a
   likely cause, not a proven one. A fill limit of 0.50 had not helped the
   held-wiring route on the earlier patch (3,903, 2,394 and 2,128 markers
   after three iterations). Neither route had ended when the working
   period closed, each iteration taking 7 to 15 minutes, and no marker
   report was written, so the markers' kinds and places were not read;
   reading them is the next step, before another placement.

10. The markers were read at last, from a copy of the region route with
    a report after every iteration (``-drc_report_iter_step 1``, now the
    stage's setting). After iteration 1 (5,716 markers) 3,490 were met1
    shorts, and 3,800 of all markers sat in one window of 100 x 100 um
    at x = 1,150 to 1,250 um, y = 550 to 650 um, beside stage E, where
    about 240 of the 308 new cells stood. The pairs were base with ECO
    net 1,888, base with base 1,826 and ECO with ECO 1,709, spread over
    many cells rather than a few bad pins.
11. Spreading every new cell did not clear that window and broke timing.
    With a fill limit of 0.50 the cells moved from their estimates by
    27.6 um at the median and 90 um at worst, setup at the slow corner
    fell to -5.701 ns before repair and -1.393 ns after it (251 cells
    sized up), and the route still had 4,682 markers after iteration 1,
    2,878 of them in the same window, where the fill per 25 um square was
    then only 0.35 to 0.51. A limit of 0.45 gave -1.475 ns after repair
    and was stopped before its route. So the window's markers did not come
    from the new cells' density.
12. Marking the released nets for new guides in the incremental global
    route left the detailed route exactly as before (10,406 markers after
    iteration 0 in both): the incremental router gave them their old
    guides again. That change was dropped.
13. ``eco_place.tcl`` now takes each new cell's setup slack with every new
    cell at its estimate and places the 18 flops and the 149 cells under
    1.0 ns of slack first, worst first, up to a fill of 0.62, and the other
    141 only where the fill stays under 0.45. Setup after repair was
    -0.006 ns (TNS -0.010 ns) on placement parasitics, against -0.043 ns
    with one limit, with 25 cells resized and 11 moved. Its region route
    still had 4,347 markers after iteration 1, about 2,500 of them in the
    window.
14. Every signal net released and given new guides by one global route
    from the start (then a mode of its own, now ``ECO_ROUTE_RELEASE=all``
    with ``ECO_ROUTE_GUIDES=fresh``; the clock nets keep the base's wires)
    routed like the base: 36,271,
    5,484, 3,497, 169, 10 and 0 markers in six iterations on 12 threads,
    with the markers of iteration 1 spread over 716 squares of 50 um and
    at most 51 in one. The window's markers thus came from the released
    nets' old guides, which left no room for the ECO's nets; the global
    router, routing every net again, found that room. Its congestion
    report gave an overflow of 458, all in gcells beside the stores'
    pins (capacity 0 or 16), none at the ECO: the base's global route ran
    before the stores' read buffers were added, and the detailed router
    had routed those nets in the base. That route would have made every
    signal wire new; item 16 keeps all but the region's.
15. The first fresh route found 469 nets over the antenna ratio after the
    route, and the antenna repair then crashed (signal 11 in the global
    router's diode placement, ``RepairAntennas::setDiodeLoc``) in the
    session that had run the global route, losing the route with it. The
    stage now runs in two sessions, as the base's global and detailed
    routing do (``ECO_ROUTE_STEP=guides``, then ``route``), and writes
    ``5_2_route_first.odb`` right after the detailed route.
16. Only the region's nets released (15 um around the new cells, 2,762
    base nets and the ECO's 530, 3,292 nets to route), but every net
    given new guides by one global route (``ECO_ROUTE_RELEASE=region``
    with ``ECO_ROUTE_GUIDES=fresh``, now the defaults), routed in 11
    minutes on 12 threads: 6,824, 1,040, 739, 98, 5 and 0 markers in six
    iterations, global overflow 0. Its guides and route steps ran from a
    working copy of ``flow/eco_route.tcl`` that named this mode
    differently and was otherwise the committed script; the steps after
    them ran from the committed script. It left 96 nets (38 of the ECO,
    58 of the base) over the antenna ratio, at 120 gate pins, against 469
    nets with every signal net released. This is the clamped layout's
    route.
17. The antenna repair's crash came from names: it names its diodes
    ``ANTENNA_0``, ``ANTENNA_1`` and on from 0 in every session, the
    base's 4,655 diodes hold those names, and a diode that cannot be made
    under a taken name left a null cell that the diode placement read.
    With the base's diodes named aside during the repair, the first round
    found 141 violations and added 337 diodes (ratio margin 30%, as the
    base), and the route after it went 2,341, 503, 351, 96, 3, 0. A second
    round's diodes, renamed between two routes of one session, had no
    access point for the router (``DRT-1231``), so the names are now set
    aside before the session's first route and settled after its last.
    Repair with jumpers only (``repair_antennas -jumper_only``) left all
    141 violations; with a ratio margin of 0 the repair would have added
    159 diodes.
18. The flow's route ECO stage (``flow/route_eco.tcl``, the first step of
    ``make eco-finish``) read 944 slew and capacitance misses and setup
    at -5.305 ns (TNS -117.3 ns) at ss on the extraction of that route,
    at stage E's patch cells: drive-0 and drive-1 cells now carry the
    region's new wires, and up to ten of the new diodes each (slew up to
    5.22 ns against 0.75 ns). It split 193 nets beside their drivers and
    sized 130 cells (setup 0 endpoints under 0.05 ns on its own
    estimate), but its incremental route of the 685 nets it changed met
    the released region's old problem, 11,481 markers after its first
    iteration, and was stopped. ``eco_repair`` never ran.

11 The clamped layout (r12)
===========================

For lack of time in the working period, the clamped layout that was
signed off is the ECO's route itself, without the route ECO and repair
stages: ``5_2_route.odb`` taken as ``5_3_route_eco.odb`` in a folder of its
own and finished by the flow's own rules (``make FLOW_DIR=build/eco_raw/flow
-o build/eco_raw/flow/5_3_route_eco.odb gds``: fill, final database, GDS).
Its timing and slew misses are those of item 18, so it is not a layout
to hand off; its other groups show where the ECO stands.

.. code-block:: text

   Stage                     Figure
   eco_place                 308 cells added (290 logic, 18 flops), 37 removed,
                             11 moved, 25 resized; 539 nets to route;
                             setup -0.006 ns (TNS -0.010) on placement
                             parasitics, hold at ff +0.020 ns
   eco_route guides          2,762 base nets released (15 um), every net
                             given new guides; global overflow 0
   eco_route route           3,292 nets routed: 6,824 / 1,040 / 739 / 98 /
                             5 / 0 markers; 96 nets over the antenna ratio
   eco_route antennas        341 diodes in two rounds; 0 markers, 0
                             antenna nets
   route ECO stage           stopped (item 18); setup -5.305 ns and 944
                             slew and capacitance misses before it

The layout was signed off in full at 3fa905c (``signoff run
signoff/zaurak_ics.toml -D revision=clamp -D eco_flow=build/eco_raw/flow -D
eco_base=build/flow --out build/signoff_clamp_r12 -j 6 --record``, 55
minutes). Its groups are below, with the run's own lines where it failed.

.. code-block:: text

   PASS  lock design size bench structure coverage crossings equiv antenna
         placement parasitics corners grid macros frozen clocks constrained
         exceptions sdc power routing gatesim rtl mutants ir lvs drc
   OPEN  electrical   1 of 19 items passed
         fail slew/func/ss_100C_1v60: 900 pins over; worst u_error_unit/eco_1093/Y 5.221 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 44 pins over; worst u_control_registers/eco_1342/Y 122.6 fF (at most 42.12)
         fail fanout/func/ss_100C_1v60: 10 pins over; worst u_error_unit/place14846/X 35 (at most 20)
   OPEN  slack        38 of 39 items passed
         fail setup/func/ss_100C_1v60: -5.3054 ns (at least 0), u_error_unit/step_error[1]$_DFFE_PP_/Q
              to u_error_unit/scaled_error_i[8]$_DFF_P_/D; 65 of 16503 endpoints miss, by 117.4 ns in all
   FAIL  goals        5 of 6 items passed
         fail pending/*: nothing fails under the pending row zaurak_ics-clamp:goals: remove the row
   SIGNOFF FAIL zaurak_ics-clamp (not signed off): 27 passed; failed: goals; open: slack, electrical;
         not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=127.93 setup_slack_ns=-5.3054 hold_slack_ns=0.034452
         eco_cells_added_or_moved=324 eco_cells_resized=25 eco_cells_removed=36

The run held a pending row for the size goal, written before it on the
guess that the 341 diodes count as added cells; they do not, the goal
passed with 308 cells added and 16 moved, and the group failed only on
that row, which was then removed. IR drop at ss was 0.506% on VPWR and
0.523% on VGND (8.36 mV), as on the base. The own checks on the same
layout passed: ``make eco-scan-shift`` (8 chains, 5,395 flops, each
shifts with a delay of exactly its length) and ``make eco-check-frozen``
(8 stores, 48,316 grid shapes on met4 and met5, the 18 new flops on their
leaves and in the chains, 5,395 of 5,395 scan flops), both run with
``ECO_FLOW=build/eco_raw/flow`` and the layout taken as made.

The ECO's changed cells are marked in ``runs/eco_changes.png`` (the 308
cells of the patch; the diodes are not marked), drawn by
``flow/eco_image.tcl`` on this layout.

What closes the clamped revision: the slow nets at stage E sized and split
on the extracted route and routed with new guides for the nets they
change, as ``eco_route.tcl`` now gives its own; ``flow/route_eco.tcl`` is
the base's stage and keeps its incremental global route, so the ECO needs
its repair stage (``flow/eco_repair.tcl``) to release and re-guide the
same way, and ``make eco-finish`` to use it in place of the base's stage.
