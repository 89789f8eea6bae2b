..
   =====================================================================
   release.rst  zaurak-ics release 1.0
   =====================================================================

######################
zaurak-ics release 1.0
######################

1 State
=======

Release 1.0 is **not made**. The base revision is signed off and
passes the release bars (``signoff run --release``). The clamped revision,
which the statement of work's second revision asks for, is routed as an
ECO on the base with three repair rounds on its extracted route and has
its hand-off views; it
passes every sign-off group but electrical, where 8 pins at the slow
corner stay over the slew limit by at most 0.042 ns. A release needs both
revisions signed off.

The release candidate is commit d18910e: its sources made both layouts of
run r17 (the base as rebuilt in r16 from fa48583, whose flow is unchanged
since; the clamped revision by ``make eco-finish eco-views eco-image
eco-repair-report`` at d18910e, whose ECO scripts are unchanged since).
Later commits change only documents, the pending list, the recorded
figures and the picture. ``make signoff`` as one command in a clean
checkout was last run at 15b03ae (run r15); in r17 its parts were run one
by one on the build folder, as listed in the run record, section 16.

2 Verdicts
==========

Base revision
   run r16 (``build/signoff_full``, ``--record``): ``SIGNOFF PASS
   zaurak_ics-base: 29 passed``. Release run of r17
   (``build/signoff_base_release``, ``--release``): ``SIGNOFF PASS
   zaurak_ics-base: 30 passed; not applicable: frozen, rebuilt, levels,
   faults``, every recorded figure equal (setup +0.070 ns at ss, hold
   +0.053 ns, 127.56 mW). Its own checks passed in r16.

Clamped revision
   run r17 (``build/signoff_clamp``, ``--record``): ``SIGNOFF OPEN
   zaurak_ics-clamp (not signed off): 29 passed; open: electrical; not
   applicable: rebuilt, levels, faults, record``. Setup +0.215 ns at ss,
   hold +0.057 ns at ff, size goal 381 of 400 (346 added, 35 moved; 119
   resized, 36 removed), frozen items, DRC, LVS, routing, antennas,
   equivalence, gate simulation, clocks, power (127.84 mW at ss) and IR
   pass; its figures are the recorded ones in runs/signoff.csv.
   Release run of r17 (``build/signoff_clamp_release``, ``--release``):
   ``SIGNOFF FAIL
   zaurak_ics-clamp (not signed off): 29 passed; failed: electrical,
   record``: the open electrical group fails under the release bars, and
   the record group compared this run's figures with r16's, since it ran
   beside the recording run and read the record before that run wrote it. Its own checks passed (run record, section 16.5).

3 Pending rows
==============

Every row of ``signoff/pending`` with its figure. All are the clamped
revision's; the base revision has none. r16's frozen row (a clock leaf
buffered by the repair) and r17a's slack row were removed, since r17
passes both.

- ``zaurak_ics-clamp:electrical``: 8 pins over the 0.75 ns slew limit at ss, in func and shift (run r17, commit d18910e): seven on the net of the scan flop u_error_unit/error_i[2] (sdfxtp_4, the largest drive; worst 0.792 ns at eco_single_1_/A), which drives four loads near it and a third-round buffer among its far load, and u_beamformer/g_unit[3].u_unit/_4164_/B2 at 0.750012 ns; none at tt or ff, none over the capacitance or fanout limits. Cause: the ECO's first repair route released the base's nets near its changed cells and routed them again longer; three repair rounds took the slew misses from 190 to 15 to 7 on the repair report (r16 176 pins at sign-off with one round, r17a 38 with two). A buffer beside the flop that takes every load fits the size goal's room (19 cells) but was not run (runs/eco_clamp_trial.rst sections 15 and 16)

4 What closes the release
=========================

The electrical row: give the scan flop ``u_error_unit/error_i[2]`` a
buffer beside it that takes every load, within the size goal's room (19
cells), as a further repair round, and route its nets alone; then
``make signoff`` in a clean checkout builds both revisions and signs both
off, the row is removed, and ``signoff run --release`` is run on each, in
a run of its own after the recording run, at the commit that this
document then names.
