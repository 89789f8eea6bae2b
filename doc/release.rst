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
is superseded. Run r20 (runs/r20_clamp_guides.rst) laid out both
revisions of the current sources, and no release run (``signoff run
--release``) has been made of its layouts.

2 Verdicts of r20
=================

Each revision's sign-off of r20 was run with ``--record``:

Base revision
   ``SIGNOFF PASS zaurak_ics-base``, 29 groups passed. The recorded figures
   include setup +0.051 ns at ss, hold +0.029 ns at ff and 127.4 mW at ss.

Clamped revision
   ``SIGNOFF PASS zaurak_ics-clamp``, 30 groups passed. The recorded figures
   include setup +0.037 ns at ss, hold +0.025 ns at ff, 383 of 400 cells
   added or moved and 127.8 mW at ss.

The own checks of both revisions pass on the same layouts. The figures at
ss rest on the stores' typical-only timing and power views and are
estimates where they touch the stores (zaurak-ics integration notes,
section 9).

3 Open before a release
=======================

* The layouts of r20 were not made by one ``make signoff`` from a clean
  checkout: the route ECO's two rounds of the base were run by hand with
  the committed script and taken into the build (zaurak-ics integration
  notes, section 9). That run, of the final commit, comes first.
* The release runs of both revisions (``signoff run --release``) follow.

4 What is released
==================

For each revision, ``make views`` (base) and ``make eco-views`` (clamped)
write the GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC
under ``build/flow/handoff`` and ``build/eco/flow/handoff``. The zaurak-ics
integration notes are the datasheet. The views are built from the committed
sources and are not committed.
