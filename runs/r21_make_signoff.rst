..
   =====================================================================
   r21_make_signoff.rst  One make signoff from a clean checkout
   =====================================================================

##########################################################################
Run 21: both revisions built and signed off by one make signoff
##########################################################################

1 Run
=====

``make signoff`` ran once in a fresh clone of commit d820912 beside the
specification's locked limits, with an empty build folder, on this
machine's 15 cores (flow 7 threads, detailed route 12, ECO 4, sign-offs
``-j 6`` each). No stage was run by hand or copied in. It started at
05:53 and ended at 09:08 (3 h 15 min): the base to GDS and views
1 h 50 min, the clamped revision's ECO, views and picture 48 min, both
sign-offs side by side 24 min, the own checks 13 min. Its log ends with no failed target.

The command built the base's flow to GDS and its views, the clamped
revision's ECO on the base's routed database with its fill, GDS, views
and picture, ran ``signoff run --record`` of each revision side by side
(figures written to ``runs/signoff.csv``), and then the own checks of each.

2 Databases
===========

Every database of the base, from ``2_1_floorplan.odb`` to
``6_final.odb``, the route ECO's two rounds included, and every database
of the clamped revision's ECO, from ``5_1_eco.odb`` to ``6_final.odb``,
has the same bytes as the one of run r20 of that name (30 databases,
compared file by file). The GDS files differ only in the dates that the
writer puts in their library and structure headers (records compared
with those dates set aside). So r20's layouts are reproduced by the committed sources and
flow, and the figures below are this run's.

3 Verdicts
==========

``SIGNOFF PASS zaurak_ics-base: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Setup +0.051 ns at ss in ``func``
(+3.521 ns in ``shift``), hold +0.029 ns at ff and +0.187 ns at ss,
port-register spread 0.422 ns at ss, clock-pin slew 110 ps at tt,
127.39 mW, IR drop 0.52%, 82,613 placed cells, DRC 0, LVS clean, no pin
over the slew, capacitance or fanout limits. Mutants: 96.7% of all (29 of
30) and 85% of control (17 of 20); the command's proof of mutant 100 did
not end within its CPU limit in this run, where in r20 it proved the
mutant equivalent (90%).

``SIGNOFF PASS zaurak_ics-clamp: 30 passed; not applicable: rebuilt,
levels, faults, record``. Setup +0.037 ns at ss (+2.961 ns in ``shift``),
hold +0.025 ns at ff and +0.169 ns at ss, port-register spread 0.426 ns,
383 of 400 cells added or moved (351 added, 32 moved; 219 resized, 30
removed), 127.80 mW, IR drop 0.52%, 0 shorts, DRC 0, LVS clean, no pin
over the slew, capacitance or fanout limits.

Every recorded figure of both runs (``runs/signoff.csv``) equals the one
that r20 recorded, and all report figures but the mutant share and the
simulation times are the same.

4 Own checks
============

All pass. Base: four-state (3 scenarios, 0 unknown values), scan shift
(8 chains, 5,377 flops), bench figures (11 runs, latency 267 cycles,
frame 256), floorplan check (0 failures), clock report at ss, tt and ff
(port-register spread 0.421 ns at ss), views check (34 of 34). Clamped
revision: four-state of the patched RTL, scan shift (8 chains, 5,395
flops), bench figures (12 runs), floorplan check, clock report at three
corners, views check (34 of 34) and the frozen items
(``check_eco_frozen``).

The held register-port fields meet their one-period bound by +3.52 ns at
ss on this run's hand-off SPEF (``core_addr[2]`` to ``core_rdata[11]``,
``report_checks -from`` the fields).

5 Release runs
==============

``signoff run --release`` of both revisions ran side by side at adc4259
(this record's commit; only documents changed since d820912) in the same
clone and on the same layouts, with ``-j 6`` each, from 09:23 to 10:01:

* ``SIGNOFF PASS zaurak_ics-base: 30 passed; not applicable: frozen,
  rebuilt, levels, faults``, record 19 of 19;
* ``SIGNOFF PASS zaurak_ics-clamp: 31 passed; not applicable: rebuilt,
  levels, faults``, record 22 of 22.

The release runs' mutant shares are those of the ``make signoff`` run
(96.7% and 85% for each revision).
