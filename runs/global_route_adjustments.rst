..
   =====================================================================
   global_route_adjustments.rst  Larger met1 reserve at global route
   =====================================================================

##################################################
Run record: a larger met1 reserve at global route
##################################################

1 Run
=====

Detailed routing of both netlists spends its first iterations on met1
shorts in the middle of the band, where global routing had used 41.5% of
met1 and 15.8% of met4. Larger capacity reserves on the lower layers were
tried on the frozen netlist's clock-tree database (local clock buffers in
place), with ``set_global_routing_layer_adjustment`` of 0.6, 0.45, 0.2 and
0.15 on met1 to met4 in place of the flow's 0.45, 0.35, 0.1 and 0.1. The
session had four threads.

.. code-block:: text

   met1            330744        194578           58.83%             8 /  1 / 3754
   met2            442230        264920           59.91%             2 /  9 / 2859
   met3            481432        258460           53.69%            12 /  2 / 5534
   met4            316995         97614           30.79%             2 /  5 / 1805
   Total          1571401        815572           51.90%            24 / 17 / 13952
   [INFO GRT-0303] Global routing runtime = 01:01:05
   global_route: overflow 13952
   Error: global_route.tcl, 38 global_route: 13952 overflow

2 Diagnosis
===========

The larger reserves took 16% of the capacity away, and the router's detours
around the band raised the demand by a quarter. All 50 extra iterations ran
and left 13,952 overflows, the worst tiles over the error unit and the
beamformer units (``error_i``, ``steer_i`` and the units' copies), where
the band holds 55 to 59% cells in each 100 um square. The stage stopped on
the overflow, as it should.

3 Result
========

The flow keeps its adjustments. The same database routed with them is
below for comparison.

========================== ============== ===================
Figure                     Flow's reserve Larger reserve
========================== ============== ===================
met1 usage                 41.5%          58.8%
met4 usage                 15.8%          30.8%
total demand               653,550        815,572
overflow                   0              13,952
runtime                    3 min          61 min
========================== ============== ===================

On that database the router's first iteration left 80,599 violations, as
the run without local clock buffers had (80,329), so the clock-tree and
repair changes do not move the routing load. Moving demand off met1 in the
band needs lower cell density there, which is a matter for placement.

4 Not checked
=============

Milder reserves between the two settings were not tried, and no detailed
route was run on the larger reserve, since it did not route globally.
