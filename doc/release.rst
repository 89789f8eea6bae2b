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
is routed as an ECO on the base but misses setup and slew at the slow
corner, so it has no hand-off views and is not signed off. A release needs
both.

The base's release runs were made in a fresh clone of **61e1919** under
the project's parent folder, so that the locked limits were compared, with
``build`` linked to the folder that holds both revisions' stages
(``signoff run ... --release``, which admits nothing open). The base's
sources and scripts are unchanged since. The clamped revision's full
sign-off was run at **3fa905c** in the working checkout, with the pending
list of section 3 but for the size goal's row (see below); no ``--release``
run was made at 3fa905c for either revision.

2 Verdicts
==========

Base revision
   ``signoff run --release`` at 61e1919: ``SIGNOFF PASS zaurak_ics-base``,
   30 groups passed (record included); not applicable: frozen, rebuilt,
   levels, faults. The full sign-off with ``--record`` at the same commit,
   on the layout rebuilt from its sources (``build/signoff_base_r12``):
   ``SIGNOFF PASS zaurak_ics-base: 29 passed``.

Clamped revision
   ``signoff run signoff/zaurak_ics.toml -D revision=clamp -D
   eco_flow=build/eco_raw/flow -D eco_base=build/flow --record`` at
   3fa905c (``build/signoff_clamp_r12``), on the ECO's route finished
   without the route ECO stage (runs/eco_clamp_trial.rst, section 11):
   ``SIGNOFF FAIL zaurak_ics-clamp (not signed off): 27 passed; failed:
   goals; open: slack, electrical``. The goal itself passed
   (``cells_added + cells_moved`` = 308 + 16 = 324, at most 400); the
   group failed only on its pending row, which that run still held and
   which said the goal would fail. The row was removed after the run. A
   run of the frozen and goals groups alone with the list as it now stands
   (``--only frozen,goals``, ``build/signoff_clamp_r12_goals``) passed the
   frozen items and the size goal (324) with no pending row left over; it
   could not judge the bench and outline goals, whose figures come from
   groups it did not run. The full run was not repeated with that list. ``--record`` wrote the clamped
   revision's 20 figures to ``runs/signoff.csv``. The earlier
   ``signoff run --release -D revision=clamp`` at 61e1919 gave ``SIGNOFF
   FAIL`` with no layout (6 groups passed).

3 Pending rows
==============

Every row of ``signoff/pending`` with its figure. All are the clamped
revision's; the base revision has none.

- ``zaurak_ics-clamp:slack``: setup at ss on the extracted route -5.305 ns, 65 of 16,503 endpoints, 117.4 ns in all, from u_error_unit/step_error[1] to scaled_error_i[8] through stage E's patch cells, whose weak drivers carry the released region's new wires and up to ten antenna diodes each; the flow's route ECO stage that splits and sizes them did not route (11,481 markers after its first iteration) and was stopped, so the signed-off layout is the ECO's route without it (runs/eco_clamp_trial.rst section 11)
- ``zaurak_ics-clamp:electrical``: 900 pins over the 0.75 ns slew limit at ss (worst 5.221 ns at u_error_unit/eco_1093/Y), 44 over the capacitance limit (worst 122.6 fF at u_control_registers/eco_1342/Y), 10 drivers over the fanout limit of 20 (worst 35 at u_error_unit/place14846/X); 284 slew misses at tt; same cause as the slack row

4 What closes the release
=========================

The clamped revision's slow nets at stage E must be sized and split on the
extracted route and routed again: the flow's route ECO stage does that,
but its incremental route of the 685 nets it changes keeps the released
region's old guides and did not converge (11,481 markers after one
iteration), as the ECO's own route did before it took new guides
(runs/eco_clamp_trial.rst, section 10, items 14 to 18). Then ``make
signoff`` in a clean checkout builds both revisions and signs both off,
the pending rows are removed, and ``signoff run --release`` is run on both
at the commit that this document then names.
