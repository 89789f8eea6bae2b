..
   =====================================================================
   release.rst  zaurak-ics release state
   =====================================================================

########################
zaurak-ics release notes
########################

1 State
=======

There is **no current release**. Release 1.0 was made at commit 623a627 on
the layouts from before the transmit-load change of commit 5d48a27, and it
is superseded. Run r21 (runs/r21_make_signoff.rst) built and signed off
both revisions of the current sources by one ``make signoff`` from a clean
checkout of d820912; no release run (``signoff run --release``) has been
made of its layouts yet.

2 Verdicts of r21
=================

Each revision's sign-off in ``make signoff`` was run with ``--record``:

Base revision
   ``SIGNOFF PASS zaurak_ics-base``, 29 groups passed. The recorded figures
   include setup +0.051 ns at ss, hold +0.029 ns at ff and 127.4 mW at ss.

Clamped revision
   ``SIGNOFF PASS zaurak_ics-clamp``, 30 groups passed. The recorded figures
   include setup +0.037 ns at ss, hold +0.025 ns at ff, 383 of 400 cells
   added or moved and 127.8 mW at ss.

The own checks of both revisions pass in the same run. The figures at ss
rest on the stores' typical-only timing and power views and are estimates
where they touch the stores (zaurak-ics integration notes, section 9).

3 Open before a release
=======================

* The release runs of both revisions (``signoff run --release``) on the
  layouts of r21.

4 What is released
==================

For each revision, ``make views`` (base) and ``make eco-views`` (clamped)
write the GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC
under ``build/flow/handoff`` and ``build/eco/flow/handoff``. The zaurak-ics
integration notes are the datasheet. The views are built from the committed
sources and are not committed.
