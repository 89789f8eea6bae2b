..
   =====================================================================
   r05_rtl_freeze_outline.rst  Outline fixed at RTL freeze
   =====================================================================

###################################
Run 05: the outline at RTL freeze
###################################

1 Run
=====

The last RTL changes before freeze gave the lanes a sign of zero, the
register port a settle window and a rule for CONTROL writes, and each
beamformer unit its own copy of the update controls. The last of these
answers the global-route record, where one ``finish_shift`` register drove
the four units across the band over about 0.77 pF. The frozen netlist was
synthesized by the flow and the floorplan step sized the core from it at
45% and 1.6:1, as it had done since the first synthesis. Those figures were
then written into the flow's settings, so that the floorplan no longer
follows the netlist.

.. code-block:: text

   64738 2.05E+06 cells
   Chip area for top module '\zaurak_ics': 2048412.972800
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2718.750 1706.720 ) um
   [INFO IFP-0101] Core BBox: ( 10.120 10.880 ) ( 2708.480 1694.560 ) um
   [INFO IFP-0102] Core area:                      4543174.765 um^2
   floorplan: starting utilization 45.09%

2 Results
=========

The outline before and after the last RTL changes is compared below. The
earlier figures come from the synthesis and floorplan of the placement
record r03, where the area before the SRAMs was not kept and is given as
45% of that core.

============================ ===================== =====================
Figure                       Before                Frozen
============================ ===================== =====================
cells at synthesis           63,946                64,730 and 8 SRAMs
cells and SRAMs (um2)        about 2,043,000       2,048,413
die (um)                     2,716.5 x 1,705.3     2,718.75 x 1,706.72
core (um)                    2,696 x 1,684         2,698.36 x 1,683.68
core aspect                  1.601:1               1.603:1
starting utilization         45% (set)             45.09% (measured)
============================ ===================== =====================

The die grew by 2.25 um in width, so the east supply feed points of the
sign-off configuration moved to x = 2,717.75 um. They were printed again by
``scripts/power_sources.tcl`` from the frozen power grid. The floorplan
check now holds the database to the frozen die and core to within 5 nm.

3 Not checked
=============

The settle window, the sign logic and the per-unit controls were judged by
the bench and the four-state simulation only. Their timing is judged by the
placement and routing of the frozen netlist, recorded with the back end.
