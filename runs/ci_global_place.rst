..
   =====================================================================
   ci_global_place.rst  CI time and the flow stopped at global placement
   =====================================================================

#####################################################
Run record: CI time, and the flow at global placement
#####################################################

1 Runs
======

CI was rehearsed twice on this machine, each time on a fresh clone of the
main branch in its own folder. ``.ci/run`` ran as CI runs it: as root, with
an empty home folder, ``CI=true``, no standard input, and only the
machine's tool and kit variables (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` and the like). Both ran at ``nice -n 10`` beside two other
placement runs of the project, so their times are upper bounds.

=========== ======== ================================================ ===============
Rehearsal   Commit   ``.ci/run``                                      Wall time
=========== ======== ================================================ ===============
1           3e5f0c7  parts in series, flow through detailed placement 71 min 50 s
2           91f2cef  parts side by side, flow through global          58 min 31 s
                     placement, clamped revision's groups added
=========== ======== ================================================ ===============

The second clone also carried the closure placement settings of dfa95ad
(lanes without fences, density 0.44 with one site of padding).

2 Where the time went
=====================

The first rehearsal's parts are listed below, from the times of the files
that each wrote.

=================================== ============ ==========================
Part                                Time         Share
=================================== ============ ==========================
packages, model tests, case check   21 s
sign-off groups (lock to coverage)  3 min 16 s
synthesis                           2 min 5 s
floorplan, scan, power grid         47 s
global placement                    52 min 14 s  73%
placement (repair, legalization)    9 min 35 s   13%
floorplan check                     22 s
early sign-off                      3 min 10 s
total                               71 min 50 s
=================================== ============ ==========================

Nearly all of global placement is its timing-driven mode. In the first
rehearsal the placer reached its first timing-driven iteration after about
3 minutes, and the ``repair_design`` of that iteration then ran for about
30 minutes on one core, with 2,068 slew and 208 capacitance violations to
repair.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
       final |     +2.0% |    2324 |    2789 |          2066 |         0
   [INFO RSZ-0034] Found 2068 slew violations.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
       final |     +1.1% |    1301 |    1358 |          1519 |         0
   [INFO GPL-1001] Global placement finished at iteration 454

3 Changes
=========

The parts of ``make test`` are independent, so ``.ci/run`` starts them
with ``make -j6 -k -O``. The sign-off groups, the model tests and the case
checks then run during synthesis and global placement, and every part runs
to its end when another fails. ``flow-ci`` stops after global placement and
runs the floorplan check and the early sign-off on its database side by
side. Its stages still stop on an unconstrained endpoint, a constraint that
names nothing (both read in every stage), an illegal store (floorplan) and
an open supply (``check_supplies`` after the power grid and global
placement, ``check_power_grid`` after the power grid).

On the database of global placement the floorplan check failed its halo
rule, because the placer leaves cells over the halos and even over the
stores until legalization. On r07's global placement it counted the
following.

=============== ============================ ============================
Store           Cell centres in the halo     Cells over the store
=============== ============================ ============================
lane 0 coef     56                           37
lane 0 ref      11                           10
lane 1 coef     53                           46
lane 1 ref      41                           22
lane 2 coef     46                           42
lane 2 ref      45                           25
lane 3 coef     41                           35
lane 3 ref      13                           13
=============== ============================ ============================

The same database after legalization (``3_2_place.odb``) has none. The
check now holds every halo free of rows, which keeps legalized cells out
of it, and counts the cells only on a legalized database
(``FLOOR_STAGE=legal``, the default). ``flow-ci`` passes
``FLOOR_STAGE=global`` and the check then prints a note for each halo in
place of the cell count. On a copy of r07's global placement with lane 1's
coefficient store moved 5 um west, the row rule failed:

.. code-block:: text

   FAIL  lane 1 stores share a column, west to east
   FAIL  lane 1 coef halo of 8.0 um holds no rows (153)
   check_floorplan: 2 failures

On r07's global placement the check passed 80 items with eight notes, and
on its placement 88 items.

The clamped revision's case check and function groups (``eco-check-cases``
and ``eco-function``) were added to the test. They run beside the flow and
add nothing to the wall time.

4 Results
=========

The two rehearsals are compared below.

=================================== ============== ==============
Figure                              Rehearsal 1    Rehearsal 2
=================================== ============== ==============
flow reaches global placement after 6 min 29 s     3 min 34 s
global placement                    52 min 14 s    51 min 48 s
placement                           9 min 35 s     not run
checks on the placed database       3 min 32 s     3 min 9 s
total                               71 min 50 s    58 min 31 s
exit status                         0              0
=================================== ============== ==============

In the second rehearsal the sign-off groups of both revisions (3 and
8 minutes), the model tests (77 passed) and both case checks all finished
while the flow was still in global placement, and the floorplan check
passed 80 items with its eight notes. Its closing lines were:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 186 s
         note: only taps were judged, by the rows and by the 72474 of 73111 cells that lie on one
   figures: timed_endpoints=27823 exceptions=17 excepted_endpoints=2078 max_delays_ns=79.999
   SIGNOFF PARTIAL zaurak_ics-base (not signed off): 4 passed; not applicable: lock; not run: design,
   bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, ...
   ci: make test passed in 58 min 31 s

5 Global placement without the timing-driven mode
=================================================

The remaining time is global placement. A copy of the stage's script
without ``-timing_driven`` ran on r07's power-grid database with three
threads in ``build/h3_ci``. The placer took 76 s and the whole stage
2 min 4 s, against about 52 minutes with the mode. Its database passed the
floorplan check (80 items, eight notes) and the early sign-off:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 81 s
   PASS  sdc          21 of 21 items passed, 82 s
   PASS  placement    2 of 2 items passed, 198 s
         note: only taps were judged, by the rows and by the 67176 of 67557 cells that lie on one

Its timing at global placement is far worse (WNS -116.9 ns against -3.6 ns,
with no buffer yet on the scan enable), which CI does not judge. A CI-only
switch for the mode in the flow's global placement would take CI from about
an hour to about 10 minutes. It was not made here, because the flow's
scripts and settings were in use by the closure run.

6 Not checked
=============

The rehearsal folders lacked the locked limits that ``lock`` compares
against, so that check was not applicable there. CI's folder has them. The probe without the timing-driven
mode ran on r07's fenced floorplan, with three threads and the settings of
the time, and was not repeated with the closure settings. More threads for
the timing-driven mode were not tried, since its repair ran on one core.
