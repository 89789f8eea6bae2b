..
   =====================================================================
   clock_report_r07.rst  Clock report and views check on r07
   =====================================================================

##############################################################
Run record: clock trees by group and hand-off views of run 07
##############################################################

1 Runs
======

Two checks of the project's own were run on the layout of the first
sign-off run (r07, RTL 2829112), as kept in ``build/flow_r07``. Both are
expected to fail there, since that tree was built before the local
clock-pin buffers.

``make clock-report CLOCK_DB=build/flow_r07/6_final.odb`` runs
``scripts/clock_report.tcl`` once for each corner, in a session of its own.
Each session reads the kit's Liberty of its corner, the run-time SRAM view,
the functional SDC with the tree taken as built and propagated clocks, and
parasitics extracted with the kit's rules for that corner (a database
without routes gets placement estimates, and the report says so). A pin's
insertion delay is the midpoint of its early and late rising arrival, so
the 5% derates cancel.

``make check-views VIEWS_FLOW=build/flow_r07`` runs
``scripts/check_views.py`` on ``build/flow_r07/handoff``. It compares the
LEF with the DEF of the routed level, and the Liberty of ss_100C_1v60 with
the level's own timing in ``scripts/views_timing.tcl`` (the routed database
with the hand-off SPEF of the same corner).

2 Clock trees
=============

The insertion delay and skew of each group at ss_100C_1v60 are listed
below, in ns. The port registers are those on paths from the inputs (the
clock ports aside) or to the outputs. Because ``scan_en`` reaches every
scan flop, they hold nearly every register of both clocks.

======== =============== ====== ======= ======= ======= =======
Clock    Group           Pins   Min     Mean    Max     Skew
======== =============== ====== ======= ======= ======= =======
clk      lane 0          327    4.927   5.293   5.333   0.406
clk      lane 1          327    5.244   5.266   5.284   0.041
clk      lane 2          327    4.893   5.331   5.378   0.485
clk      lane 3          327    4.838   5.270   5.312   0.474
clk      stores          16     5.213   5.429   5.813   0.600
clk      band            4,022  4.727   5.374   5.635   0.908
clk      port registers  5,330  4.727   5.354   5.635   0.908
reg_clk  band            47     1.024   1.029   1.035   0.011
reg_clk  port registers  47     1.024   1.029   1.035   0.011
======== =============== ====== ======= ======= ======= =======

The report failed at two corners and passed at the third, with the lines
below.

.. code-block:: text

   port registers on clk: mean 5.354 ns, worst spread 0.627 ns (at most 0.500), 11 of 5330 over
     u_frame_sequencer/read_slot[1]$_SDFFE_PP0P_/CLK                     4.727   -0.627
   FAIL  port registers on clk spread 0.627 ns from their mean, bound 0.500 ns
   clock report: FAIL at ss_100C_1v60

   clock-pin slew over 150 ps:
     register pins    20 of  5377, worst 304 ps
     store    pins     8 of    16, worst 268 ps
   FAIL  20 register clock pins over 150 ps at tt_025C_1v80, worst 304 ps
   clock report: FAIL at tt_025C_1v80

   port registers on clk: mean 1.973 ns, worst spread 0.203 ns (at most 0.500), 0 of 5330 over
   clock report: PASS at ff_n40C_1v95

The figures agree with the sign-off run of the same layout, as the table
below shows. The spread is bounded by the larger of 0.5 ns and 3% of the
clock's period, which gives 1.2 ns on ``reg_clk``.

=========================================== ============ =============
Figure                                      Sign-off r07 Clock report
=========================================== ============ =============
port-register spread on clk, ss             0.630 ns     0.627 ns
mean of the clk port registers, ss          5.357 ns     5.354 ns
clk port registers                          5,330        5,330
reg_clk port registers                      44           47
register clock pins over 150 ps, tt         20 of 5,377  20 of 5,377
worst register clock-pin slew, tt           305 ps       304 ps
=========================================== ============ =============

Both fail for the same register, ``read_slot[1]`` of the sequencer, and the
same slowest pin, ``steer_copy_q[14]`` of beamformer unit 2. The stores'
clock pins are reported beside the registers but are not held to 150 ps,
since their own view allows 0.5 ns. Eight of them exceed 150 ps at tt.
Lane 1 is the tightest group at 41 ps. The band's spread starts at
``read_slot[1]``, the earliest clock pin of ``clk``.

3 Hand-off views
================

On the views of r07 the check passed 34 of 34 items. The LEF's size equals
the die (2,718.75 x 1,706.72 um), and all 292 pins and their 782 shapes
match the layout's pins in layer, position, direction and use. The setup
of eight inputs and the clock-to-output delay of seven outputs on both
clocks were compared at ss_100C_1v60, rising and falling.

============================== ============= ============ ===========
Comparison                     Items         Difference   Tolerance
============================== ============= ============ ===========
input setup to clk, reg_clk    16            0.0 ps       1 ps
clock to output at 20 fF       14            -3.5 to -7.2 10 ps
============================== ============= ============ ===========

Two properties of the timing model showed in the comparison. Its delays
carry no derate, so the level is timed without the SDC's 5% derates for the
comparison (with them the level reads 8.181 ns from ``clk`` to
``tx_valid``, against the model's 7.787 ns). Its clock-to-output table is
indexed by the whole load on the port driver, so at the boundary's 20 fF it
leaves out the level's own 2 fF of wire to the pin and reads up to 7.2 ps
early. At 22 fF the model gives 7.1112 ns for ``tx_i[0]`` rising, against
the level's 7.1116 ns at 20 fF.

The check was run twice more on bad copies in ``build/h4_views/bad``. A LEF
with ``reg_we`` moved 3 um north failed with the lines below.

.. code-block:: text

   FAIL  292 pins, 782 LEF shapes: layer, overlap, direction and use agree
         reg_we LEF met3 [0.0, 64.39, 1.0, 64.69] overlaps no layout shape on its layer
         reg_we layout met3 [0.0, 61.39, 1.0, 61.69] overlaps no LEF shape on its layer
   views check: FAIL, 33 of 34 passed

A Liberty with the rising setup of ``rx_valid`` raised by 20 ps failed with
the line below.

.. code-block:: text

   FAIL  setup rx_valid       rise to clk: model   0.7734 ns, level   0.7534 ns, difference  +20.0 ps (at most 1)

4 Not checked
=============

The clock report was also run once on the unrouted ``4_cts.odb`` of r07 at
tt_025C_1v80, where it used placement estimates, said so, and failed on 20
register clock pins over 150 ps (worst 279 ps). No case with an empty group
or without clock pins was run, so those two failures were not seen. The
sign-off counts three fewer port registers on ``reg_clk``, and the two sets
were not compared pin by pin. The views check leaves out the hold arcs, clock-tree paths,
transitions and pin capacitances of the model, the other ports, the
typical and fast corners, the LEF's obstructions, and the GDS, netlist,
SDC and SPEF against the level. Its comparison reads the hand-off SPEF, so
that file is not checked against the layout either.
