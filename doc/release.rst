..
   =====================================================================
   release.rst  zaurak-ics release 1.0
   =====================================================================

######################
zaurak-ics release 1.0
######################

1 State
=======

Release 1.0 is **made**. The release commit is **623a627**: both
revisions' release runs (``signoff run --release``) were made at it and
both gave ``SIGNOFF PASS``. Its sources made both layouts: the base as
rebuilt in r16 from fa48583, whose flow is unchanged since, and the
clamped revision by ``make eco-repair-report eco-finish eco-views
eco-image`` at af35e7f, whose ECO scripts are unchanged since (run r18,
runs/eco_clamp_trial.rst, section 17). Later commits change only
documents and records.

``make signoff`` at b2e276e (the same sources, with the pending list
emptied) built nothing new, since every stage's inputs were unchanged,
and ran both revisions' sign-offs with ``--record`` and the own checks
of each. It ran in a checkout whose build folder held those stages. A
``make signoff`` from an empty build folder (an estimated four to five
hours) was last
run at 15b03ae (run r15), before the ECO's repair rounds; it was not run
on the release commit.

2 Verdicts
==========

Base revision
   run r18 (``make signoff`` at b2e276e, ``build/signoff_full``,
   ``--record``): ``SIGNOFF PASS zaurak_ics-base: 29 passed``. Release
   run at 623a627 (``signoff run signoff/zaurak_ics.toml --out
   build/signoff_base_release --release -j 6``): ``SIGNOFF PASS
   zaurak_ics-base: 30 passed; not applicable: frozen, rebuilt, levels,
   faults``, every recorded figure equal (setup +0.070 ns at ss, hold
   +0.053 ns at ff, 127.56 mW at ss; DRC 3,245 s, LVS 1,838 s). Its own
   checks passed in r18.

Clamped revision
   run r18 (``make signoff`` at b2e276e, ``build/signoff_clamp``,
   ``--record``): ``SIGNOFF PASS zaurak_ics-clamp: 30 passed``. Release
   run at 623a627 (``signoff run signoff/zaurak_ics.toml -D
   revision=clamp -D eco_flow=build/eco/flow -D eco_base=build/flow --out
   build/signoff_clamp_release --release -j 6``, started after the
   recording run had ended): ``SIGNOFF PASS zaurak_ics-clamp: 31 passed;
   not applicable: rebuilt, levels, faults``, every recorded figure
   equal: setup +0.216 ns at ss, hold +0.056 ns at ff, no pin over a slew,
   capacitance or fanout limit, size goal 389 of 400 (352 added, 37
   moved; 123 resized, 36 removed), 127.84 mW at ss; frozen items, DRC
   (3,358 s), LVS (1,858 s), routing, antennas, equivalence, gate
   simulation, clocks and IR pass. Its own checks passed in r18.

The figures at ss rest on the stores' typical-only timing and power
views and are estimates where they touch the stores (doc/integration.rst,
section 9).

3 Pending rows
==============

None. ``signoff/pending`` is empty: the clamped revision's electrical
row of r17 (8 slew pins at ss, worst 0.792 ns) was removed for r18,
which passes it, and the base revision has had no row since r10.

4 What is released
==================

For each revision, ``make views`` (base) and ``make eco-views``
(clamped) write the GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and
SDC by mode under ``build/flow/handoff`` and
``build/eco/flow/handoff``; doc/integration.rst is the datasheet. The
views are built from the committed sources and are not committed.
