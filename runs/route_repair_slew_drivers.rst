..
   =====================================================================
   route_repair_slew_drivers.rst  Slew left after the route repair
   =====================================================================

###############################################
Run record: slew left after the route repair
###############################################

1 Run
=====

The repair on global-route parasitics (``flow/route_repair.tcl``) ran in the
first full back-end run (``FLOW_DIR=build/flow_a``, netlist from before RTL
freeze). Overflow was zero at 37.1% usage, and the repair left the timing
close to met, but ``report_check_types`` still listed slew violators at the
slow corner.

.. code-block:: text

   route_repair: after repair
   worst slack max -0.120
   tns max -0.520
   worst slack min 0.075
   g_lane[1].u_lane/u_multiplier/u_imaginary_tree/_151_/Y    0.75    1.44   -0.69 (VIOLATED)
   g_lane[0].u_lane/u_multiplier/u_imaginary_tree/_096_/X    0.75    0.98   -0.23 (VIOLATED)
   g_lane[3].u_lane/u_multiplier/u_real_tree/_560_/COUT      0.75    0.90   -0.15 (VIOLATED)

The layout of the frozen netlist showed the same kind of pins at sign-off
(93 slew pins at ss_100C_1v60 on a partly routed layout).

2 Diagnosis
===========

The violators are small drivers (nand2_1, xor2_1, fa_1, mux2i_1) whose
nets run 100 to 250 um across a lane or the band. ``repair_design`` leaves
them as they are, in the first pass and in a second pass after the timing
repair. Running it
again on the finished database buffered 79 nets and took setup from
+0.014 ns to -2.086 ns. Sizing the drivers against a tighter limit (0.6 ns,
75 drivers) cost 0.25 ns of setup. In the same session ``repair_timing``
after ``replace_cell`` stopped with EST-0104, so the sizing cannot be
followed by another timing repair.

The earlier record of the route repair reported EST-0104 for an estimate
after the diodes. A fresh session with only an estimate, the diodes and a
second estimate ran without it, so the exact trigger is not known. The
stage report is therefore written before the diodes.

3 Fix
=====

After the hold repair, the violators at the SDC's limit are read from
``report_check_types``, and the driver of each such net is replaced by the
next drive strength of the same function. This runs up to three passes,
then the cells are legalized with the incremental route around them. Clock
cells are left to the tree step.

The figures on global-route parasitics are below, with setup at the slow
corner and hold at the fast one. Both columns with sizing ran on copies of
the same routed database in sessions with four threads, the last one with
the script as it now stands.

=============================== ========== ========== ===============
Figure                          Without    One pass   Three passes,
                                                      margin 0.20 ns
=============================== ========== ========== ===============
pins over 0.75 ns after repair  54         2          0
drivers sized up                0          17         19
WNS after repair                -0.120 ns  -0.120 ns  +0.012 ns
TNS after repair                -0.52 ns   -0.52 ns   0
worst hold                      +0.075 ns  +0.075 ns  +0.081 ns
diodes                          3,920      3,934      3,938
antenna nets after the diodes   0          0          0
runtime of the stage            7 min      8 min      9 min
=============================== ========== ========== ===============

The setup margin of the repair was raised from 0.05 to 0.20 ns, since the
sign-off extraction of the frozen netlist's layout read 0.15 ns below the
global-route estimate on a lane multiplier path. With it the repair closed
setup on the estimate, which it had not done at 0.05 ns.

4 Not checked
=============

The diodes come after the sizing and add load, so a few nets can pass the
limit again. Their slew is judged on extracted parasitics at sign-off. The
database of the last column was not routed in detail, so its extracted
figures are not known.
