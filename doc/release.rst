..
   =====================================================================
   release.rst  zaurak-ics release 1.0
   =====================================================================

######################
zaurak-ics release 1.0
######################

1 State
=======

Release 1.0 is **not made**. The base revision is signed off. The
clamped revision, which the statement of work's second revision asks for,
is routed as an ECO on the base, repaired on its extracted route and has
its hand-off views, but it is not signed off: in run r16 it meets the ECO
size goal (368 cells added or moved against 400) but misses setup and
slew at the slow corner and changed one clock leaf of the frozen tree. A
release needs both revisions signed off.

There is no release candidate yet. ``make signoff`` was last run as one
command in a clean checkout at 15b03ae (run r15). Run r16 rebuilt the
base from fa48583 on a new machine (``make flow views``, then the base's
sign-off with ``--record`` and its own checks), repeated r15's ECO chain
stage for stage, and made the clamped layout with the median placement of
d7d241c (runs/eco_clamp_trial.rst section 15). ``signoff run --release``
was not run.

2 Verdicts
==========

Base revision
   run r16 (``build/signoff_full``, base rebuilt from fa48583):
   ``SIGNOFF PASS zaurak_ics-base: 29 passed``, every recorded figure
   equal to the earlier ones; its own checks passed.

Clamped revision
   run r16 (``build/signoff_clamp``, median placement of d7d241c):
   ``SIGNOFF FAIL zaurak_ics-clamp (not signed off): 26 passed;
   failed: frozen, goals; open: slack, electrical``. The size goal itself
   is met (368 of 400; 109 resized, 36 removed); goals failed only on the
   stale pending row of r15 for it ("nothing fails under the pending row
   zaurak_ics-clamp:goals: remove the row"), which is now removed. Frozen
   failed on the clock tree (pending row below). Hold +0.035 ns, power
   127.9 mW at ss. DRC, LVS, routing, antennas, equivalence, gate
   simulation, clocks, power and IR passed. Its own checks are in the run
   record, section 15.5.

3 Pending rows
==============

Every row of ``signoff/pending`` with its figure. All are the clamped
revision's; the base revision has none. The goals row of r15 (412 of 400)
was removed, since r16 meets the goal.

- ``zaurak_ics-clamp:slack``: setup at ss on the extracted route -0.144 ns, 4 of 16,503 endpoints, 0.264 ns in all (run r16, the median placement of d7d241c), worst from g_lane[2].u_lane/coefficient_new[5] to g_lane[2].u_lane/product_i_sum[16], a lane path whose nets the ECO's region route released; r15 with the mean placement gave -0.322 ns; the repair stage's sizing reached +0.233 ns before its route, which the route of its 668 changed nets and the 6,555 base nets released beside them took back; the size goal leaves 32 cells of room for a further repair (runs/eco_clamp_trial.rst sections 12 to 15)
- ``zaurak_ics-clamp:electrical``: 176 pins over the 0.75 ns slew limit at ss (worst 1.564 ns at u_error_unit/eco_1107/B, driven by eco_1105), 2 at tt, 1 over the capacitance limit at ss (u_error_unit/eco_1105/Y 87.02 fF against 82.41 fF), and eco_fanout_0/X at a fanout of 22 against 20 at every corner (run r16); r15 gave 431 slew pins at ss; the repair's route leaves stage E's patch nets longer than the sizing saw (runs/eco_clamp_trial.rst sections 13 to 15)
- ``zaurak_ics-clamp:frozen``: clock_tree: the leaf clkbuf_leaf_45 of the error unit's gate took eight of E's copy flops under the median placement, came to 25 loads, and the repair's fanout stage gave ten of its sinks to a buffer (eco_fanout_3), which changes the frozen tree (run r16); the placement now stops a leaf at the fanout limit of 20 and the repair leaves a clock tree's driver alone (commit 7a223eb; placed again, that leaf has 20 loads), not yet run through the route and sign-off (runs/eco_clamp_trial.rst section 15)

4 What closes the release
=========================

Run the ECO chain again with the mended leaf limit and fanout stage
(commit 7a223eb), which keeps E's copy flops on leaves of at most 20
loads and leaves the clock trees alone, so that the frozen group passes.
Setup and slew then rest on stage E's patch nets and a lane path whose
nets the region route released: the repair stage reached +0.233 ns and
20 slew misses before its own route, which took them to -0.144 ns and
176 pins at sign-off, and the size goal leaves 32 cells of room for a
repair on the routed database. Then ``make signoff`` in a clean checkout
builds both revisions and signs both off, the pending rows are removed,
and ``signoff run --release`` is run on both at the commit that this
document then names.

