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
its hand-off views, but misses setup and slew at the slow corner and the
ECO size goal by one cell, so it is not signed off. A release needs both.

The release candidate is **d19bd16**. Its release runs were made in a
fresh clone of d19bd16 under the project's parent folder, so that the
locked limits were compared, with ``build`` linked to the folder that
holds both revisions' stages (``signoff run ... --release``, which admits
nothing open). The base's sources and scripts are unchanged since
61e1919, where its layout was rebuilt and signed off. The clamped
revision's layout was made by the scripts of 056899f (the commits after it
change only the picture script, the pending list and records) and signed
off in full at 056899f. ``make signoff`` was not run at d19bd16: its
clamped part (``make eco-finish eco-views eco-image``) and its own checks
(``eco-scan-shift``, ``eco-check-frozen``, ``check-views``) were run step
by step on the same folder.

2 Verdicts
==========

Base revision
   ``signoff run --release`` at d19bd16 (``build/release_base_r13``):
   ``SIGNOFF PASS zaurak_ics-base: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (record 19 of 19: the recorded figures agree). The full sign-off with ``--record`` at 61e1919 on the layout
   rebuilt from its sources (``build/signoff_base_r12``): ``SIGNOFF PASS
   zaurak_ics-base: 29 passed``; ``--release`` at 61e1919: ``SIGNOFF PASS
   zaurak_ics-base``, 30 groups passed.

Clamped revision
   ``signoff run signoff/zaurak_ics.toml -D revision=clamp -D
   eco_flow=build/eco/flow -D eco_base=build/flow --record`` at 056899f
   (``build/signoff_clamp_r13``; runs/eco_clamp_trial.rst, section 12):
   ``SIGNOFF FAIL zaurak_ics-clamp (not signed off): 27 passed; failed:
   goals; open: slack, electrical``. The goal ``cells_added +
   cells_moved`` came to 401 against at most 400 and had no pending row
   then; the row is in the list now. ``--record`` wrote the clamped
   revision's 20 figures to ``runs/signoff.csv``. ``signoff run
   --release`` with the same settings at d19bd16
   (``build/release_clamp_r13``): ``SIGNOFF FAIL zaurak_ics-clamp (not signed off): 28 passed; failed: slack, electrical, goals``; the release bars admit no pending row, so the three open groups fail, with the figures of the full run (setup -0.527 ns, 417 slew pins, 401 cells); record passed (22 of 22), the figures recorded at 056899f agreeing with the layout.

3 Pending rows
==============

Every row of ``signoff/pending`` with its figure. All are the clamped
revision's; the base revision has none.

- ``zaurak_ics-clamp:slack``: setup at ss on the extracted route -0.527 ns, 32 of 16,503 endpoints, 8.38 ns in all, from u_error_unit/step_error[0] to scaled_error_q[7] through stage E's patch compare, whose nets are routed round the crowded window beside stage E (nets of two loads 100 um apart routed over about 500 um; u_error_unit/eco_1093, an a2111oi_4, at 2.73 ns of slew); the ECO's repair stage took it from -5.305 ns; a second sizing round gave -0.683 ns and the repair routed with no base net released -9.123 ns (runs/eco_clamp_trial.rst section 12)
- ``zaurak_ics-clamp:electrical``: 417 pins over the 0.75 ns slew limit at ss (worst 2.731 ns at u_error_unit/eco_1246/B), 5 over the capacitance limit (worst 128.7 fF at u_error_unit/eco_1253/Y), 2 drivers at 21 against the fanout limit of 20 (u_control_registers/place18364/X, u_error_unit/u_resolve_q/place18771/X, whose report lines the repair stage did not parse); 99 slew misses at tt, 6 at ff; same cause as the slack row, and the CLAMP read-back selects (o211ai_4, the largest of their function) drive about 505 um with up to 17 diodes each; buffers for them would pass the size goal
- ``zaurak_ics-clamp:goals``: cells_added + cells_moved is 401 against at most 400 (147 resized, 36 removed): the patch's 308 cells and 16 moves, then the repair stage's 33 buffers and the base cells that it sized without room and the legalizer moved (42 by its own count, which gave 399)

4 What closes the release
=========================

The clamped revision's stage E patch nets are routed round the crowded
window beside stage E at up to five times their span, and the CLAMP
read-back selects drive about 505 um each with no buffer, since the size
goal has no room left for one. Sizing on the extracted route took setup
from -5.305 ns to -0.527 ns; a second round of it and a route that
released no base net made it worse (runs/eco_clamp_trial.rst, section 12).
What remains points to the ECO's placement: the patch's cells beside
stage E with more room for their nets, and the read-back selects beside
the read-data flops, then the repair again, within the 400 cells. Then
``make signoff`` in a clean checkout builds both revisions and signs both
off, the pending rows are removed, and ``signoff run --release`` is run on
both at the commit that this document then names.
