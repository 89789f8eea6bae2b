..
   =====================================================================
   release.rst  zaurak-ics release state
   =====================================================================

########################
zaurak-ics release notes
########################

1 State
=======

**Release 2.0** is made at commit adc4259 on the layouts of run r21
(runs/r21_make_signoff.rst), which one ``make signoff`` from a clean
checkout of d820912 built and signed off; the commits between change only
documents, records and pictures. Release 1.0, made at commit 623a627 on
the layouts from before the transmit-load change of commit 5d48a27, is
superseded.

2 Verdicts
==========

The release runs (``signoff run --release``) of both revisions ran at
adc4259 on the layouts of r21, each beside the specification's locked
limits, and compared every figure with the record:

Base revision
   ``SIGNOFF PASS zaurak_ics-base: 30 passed; not applicable: frozen,
   rebuilt, levels, faults``. Setup +0.051 ns at ss, hold +0.029 ns at ff,
   127.4 mW at ss; record 19 of 19 figures within the bar.

Clamped revision
   ``SIGNOFF PASS zaurak_ics-clamp: 31 passed; not applicable: rebuilt,
   levels, faults``. Setup +0.037 ns at ss, hold +0.025 ns at ff, 383 of
   400 cells added or moved, 127.8 mW at ss; record 22 of 22.

The own checks of both revisions passed in the ``make signoff`` of r21.
The figures at ss rest on the stores' typical-only timing and power views
and are estimates where they touch the stores (zaurak-ics integration
notes, section 9).

3 Open
======

Nothing is open in either sign-off: the pending list is empty. The known
limitations are in the zaurak-ics integration notes, section 9.

4 What is released
==================

For each revision, ``make views`` (base) and ``make eco-views`` (clamped)
write the GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC
under ``build/flow/handoff`` and ``build/eco/flow/handoff``. The zaurak-ics
integration notes are the datasheet. The views are built from the committed
sources and are not committed.
