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
its hand-off views, but misses the ECO size goal (412 cells added or moved
against 400 in run r15) and setup and slew at the slow corner, so it is
not signed off. A release needs both.

There is no release candidate yet. ``make signoff`` was run as one
command in a clean checkout of 15b03ae on a new machine (run r15,
runs/eco_clamp_trial.rst section 14): it rebuilt the base, applied the
ECO, signed off both revisions with ``--record`` and ran the own checks.
``signoff run --release`` was not run on r15's layouts. Run r14, made
step by step on another machine with the same scripts, met the size goal
(395 of 400) and gave setup -0.419 ns; r15 did not repeat it.

2 Verdicts
==========

Base revision
   ``make signoff`` at 15b03ae (``build/signoff_full``): ``SIGNOFF PASS
   zaurak_ics-base: 29 passed``, every recorded figure equal to the
   earlier ones; its own checks passed.

Clamped revision
   ``make signoff`` at 15b03ae (``build/signoff_clamp``): ``SIGNOFF FAIL
   zaurak_ics-clamp (not signed off): 27 passed; failed: goals; open:
   slack, electrical``. Its own checks passed but bench-figures, which
   read the base's design file (mended in de3b089; it then passes on the
   same run).

3 Pending rows
==============

Every row of ``signoff/pending`` with its figure. All are the clamped
revision's; the base revision has none.

- ``zaurak_ics-clamp:slack``: setup at ss on the extracted route -0.322 ns, 12 of 16,503 endpoints, 1.185 ns in all (run r15, make signoff at 15b03ae on a clean checkout), worst from g_lane[2].u_lane/coefficient_new[9] to g_lane[2].u_lane/product_i_sum[16], a lane path whose nets the ECO's region route released; run r14 of the same scripts gave -0.419 ns on stage E's loop path; the ECO's nets beside stage E are routed round a window that the patch crowds (cell fill 60 to 84% in 20 um squares against 25 to 40% in the base); other global-route adjustments, timing-driven global routing, releasing every net, a wider spread of the patch and a second repair round were tried and were worse (runs/eco_clamp_trial.rst sections 12 to 14)
- ``zaurak_ics-clamp:electrical``: 431 pins over the 0.75 ns slew limit at ss (worst 1.854 ns at u_error_unit/eco_1097/A2), 75 at tt, 4 over the capacitance limit at ss (worst u_error_unit/eco_1093/Y 108.3 fF against 86.07 fF), and eco_fanout_0/X at a fanout of 22 against 20 at every corner (run r15); same cause as the slack row, and the CLAMP read-back selects' long nets; the size goal leaves no room for the buffers they need (runs/eco_clamp_trial.rst sections 13 and 14)
- ``zaurak_ics-clamp:goals``: cells_added + cells_moved is 412 against at most 400 in run r15 (348 added, 64 moved; 161 resized, 36 removed): the repair stage counted 412 against the base and had no room, but its sizing moved 64 base cells where r14's moved 49; r14 of the same scripts gave 395 (runs/eco_clamp_trial.rst section 14)

4 What closes the release
=========================

The clamped revision's stage E patch nets are routed round the window
beside stage E, which the patch's pin-dense cells crowd (cell fill 60 to
84% in 20 um squares, against 25 to 40% in the base), and the size goal
leaves the repair five cells, which a second round spent on the worst
single-load drivers without gaining setup (runs/eco_clamp_trial.rst,
section 13.4). Other global-route adjustments, timing-driven global
routing, releasing every net and a wider spread of the patch did not
route the window more directly (section 13.2). What remains is the
patch's own size and shape: fewer, simpler cells in stage E's select (the
specification estimated about 240 cells; the patch has 290 and 18 flops),
which would leave both routing room beside stage E and room under the size
goal for buffers on the read-back selects' long nets. Then ``make
signoff`` in a clean checkout builds both revisions and signs both off,
the pending rows are removed, and ``signoff run --release`` is run on
both at the commit that this document then names.
