..
   =====================================================================
   release.rst  zaurak-ics release 1.0
   =====================================================================

######################
zaurak-ics release 1.0
######################

1 State
=======

Release 1.0 is **not made**. The base revision is signed off; the clamped
revision, which the statement of work's second revision asks for, has a
placed ECO that is equivalent to its RTL but no routed layout, so it has no
hand-off views and no sign-off. A release needs both.

The release runs below were made in a fresh clone of the candidate commit
**61e1919** under the project's parent folder, so that the locked limits
were compared, with ``build`` linked to the folder that holds both
revisions' stages (``signoff run ... --release``, which admits nothing
open).

2 Verdicts
==========

Base revision
   ``signoff run --release`` at 61e1919: ``SIGNOFF PASS zaurak_ics-base``,
   30 groups passed (record included); not applicable: frozen, rebuilt,
   levels, faults. The full sign-off with ``--record`` at the same commit,
   on the layout rebuilt from its sources (``build/signoff_base_r12``):
   ``SIGNOFF PASS zaurak_ics-base: 29 passed``.

Clamped revision
   ``signoff run --release`` at 61e1919: ``SIGNOFF FAIL zaurak_ics-clamp``.
   6 groups passed (lock, design, size, bench, coverage, mutants); 24 failed
   because ``build/eco/flow/6_final.odb`` does not exist; ``record`` failed,
   since ``runs/signoff.csv`` has no row for the clamped revision. No full
   sign-off was run, as there is no routed layout.

3 Pending rows
==============

The release run of the clamped revision at 61e1919 read the six rows of
that commit (goals, routing, antenna, slack, drc and lvs, with the figures
of the earlier patch). The list below replaced them after those runs, with
a row for every group that the clamped revision does not pass and the
figures of the mended patch. All are the clamped revision's; the base
revision has none.

- ``zaurak_ics-clamp:goals``: no routed clamped layout; the ECO's placed database adds 308 cells and moves 12 against the 400 allowed (27 resized, 37 removed), before the route's antenna diodes and the routed repair's buffers (runs/eco_clamp_trial.rst section 10)
- ``zaurak_ics-clamp:routing``: the ECO's route has not converged: with the base's nets within 15 um released, 3,165 router markers after eight iterations; with every signal net released, 2,772 after nine; held wiring had left 2,061 after six on the earlier patch
- ``zaurak_ics-clamp:antenna``: not checked on a routed clamped layout; the first trial left 253 nets over the ratio on r07
- ``zaurak_ics-clamp:slack``: setup at ss on placement parasitics -0.043 ns after the ECO's local repair on the rebuilt r10 base (hold at ff +0.020 ns); not extracted
- ``zaurak_ics-clamp:drc``: not run on a clamped layout
- ``zaurak_ics-clamp:lvs``: not run on a clamped layout
- ``zaurak_ics-clamp:equiv``: no final clamped layout; on the ECO's placed database equivalence with the synthesized netlist passed at 61e1919 (it had failed at 58 registers before the patch stage was mended)
- ``zaurak_ics-clamp:rtl``: no final clamped layout; on the ECO's placed database equivalence with the patched RTL passed at 61e1919
- ``zaurak_ics-clamp:structure``: no final clamped layout; 6 of 6 items passed on the ECO's placed database at 61e1919
- ``zaurak_ics-clamp:frozen``: no final clamped layout; 7 of 7 items passed on the ECO's placed database at 61e1919
- ``zaurak_ics-clamp:gatesim``: no final clamped layout, so no final netlist to simulate
- ``zaurak_ics-clamp:crossings``: no final clamped layout
- ``zaurak_ics-clamp:placement``: no final clamped layout
- ``zaurak_ics-clamp:macros``: no final clamped layout; the ECO moves no store (own frozen check)
- ``zaurak_ics-clamp:grid``: no final clamped layout; the ECO keeps the base's grid
- ``zaurak_ics-clamp:power``: no final clamped layout
- ``zaurak_ics-clamp:ir``: no final clamped layout
- ``zaurak_ics-clamp:corners``: no final clamped layout
- ``zaurak_ics-clamp:parasitics``: no final clamped layout, so no extraction
- ``zaurak_ics-clamp:clocks``: no final clamped layout
- ``zaurak_ics-clamp:electrical``: no final clamped layout
- ``zaurak_ics-clamp:sdc``: no final clamped layout
- ``zaurak_ics-clamp:constrained``: no final clamped layout
- ``zaurak_ics-clamp:exceptions``: no final clamped layout
- ``zaurak_ics-clamp:record``: the clamped revision has no full sign-off to record in runs/signoff.csv

4 What closes the release
=========================

The clamped revision's route must converge (section 10 of
runs/eco_clamp_trial.rst gives the attempts and their figures), then
``make signoff`` in a clean checkout builds both revisions and signs both
off, after which the pending rows above are removed, both revisions are
recorded with ``--record``, and ``signoff run --release`` is run again on
both at the commit that this document then names.
