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
is superseded. Run r19 (runs/r19_transmit_reset_relayout.rst) laid out both
revisions anew, and no release run (``signoff run --release``) has been
made of its layouts.

2 Verdicts of r19
=================

The sign-offs of r19 were run with ``--record`` and gave the verdicts below.

Base revision
   ``build/signoff_full``: ``SIGNOFF PASS zaurak_ics-base``, with 29 groups
   passed. The recorded figures include setup +0.060 ns at ss, hold
   +0.031 ns at ff and 127.4 mW at ss. The base revision is signed off in
   r19.

Clamped revision
   ``build/signoff_clamp``, run without the DRC and LVS groups:
   ``SIGNOFF FAIL zaurak_ics-clamp (not signed off): 26 passed; failed: routing, electrical; not run: drc, lvs``.

The figures at ss rest on the stores' typical-only timing and power views
and are estimates where they touch the stores (zaurak-ics integration
notes, section 9).

3 Open before a release
=======================

The items below stand between the layouts of r19 and a release.

* The clamped revision has no full sign-off of r19: its run left out DRC
  and LVS (about 45 minutes together).
* The own checks of the clamped revision of r19 were not completed. Those of
  the base of r19 (clock report, floorplan, views, four-state simulation,
  scan shift simulation and bench figures) pass.
* ``make signoff`` has not been run as one command on the final commit
  (zaurak-ics integration notes, section 9).
* The release runs of both revisions follow once the above pass.

4 What is released
==================

For each revision, ``make views`` (base) and ``make eco-views`` (clamped)
write the GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC
under ``build/flow/handoff`` and ``build/eco/flow/handoff``. The zaurak-ics
integration notes are the datasheet. The views are built from the committed
sources and are not committed.
