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
   ``build/signoff_full``: ``SIGNOFF FAIL zaurak_ics-base (not signed
   off)``, with 28 groups passed. The clocks group fails on the spread of
   the port registers of ``clk`` at ss, 0.566 ns against 0.5 ns. The
   recorded figures include setup +0.060 ns at ss, hold +0.030 ns at ff
   and 127.2 mW at ss.

Clamped revision
   ``build/signoff_clamp``: TBD-CLAMP.

The figures at ss rest on the stores' typical-only timing and power views
and are estimates where they touch the stores (zaurak-ics integration
notes, section 9).

3 Open before a release
=======================

The items below stand between the layouts of r19 and a release.

* The base revision's port registers of ``clk`` spread 0.566 ns from their
  mean at ss against the bound of 0.5 ns.
* The clamped revision's sign-off of r19 gives TBD-CLAMP.
* The project's own checks of the base of r19 do not all pass. The clock
  report fails at ss on the same spread, and the floorplan check fails its
  scan-enable trace, which follows 16 buffers where 62 scan flops lie
  behind 17. The four-state and scan shift simulations and the bench
  figures were not run on r19. The own checks of the clamped revision of
  r19 give TBD-CLAMP.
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
