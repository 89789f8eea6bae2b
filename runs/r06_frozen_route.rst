..
   =====================================================================
   r06_frozen_route.rst  Clock tree and routing of the frozen netlist
   =====================================================================

##############################################
Run 06: clock tree and routing, frozen netlist
##############################################

1 Run
=====

The frozen netlist (commit 2829112, outline of r05) was placed, given its
clock tree and routed globally by ``make gds`` in ``build/flow``. Each
beamformer unit now decodes its own update controls, where before one
``finish_shift`` register drove all four units across the band.

.. code-block:: text

   cts: before repair
   worst slack max -0.578
   cts: after repair
   worst slack max 0.105
   worst slack min 0.100
   Total          1882350        652732           34.68%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:02:50
   route_repair: before repair
   worst slack max -0.759
   tns max -309.525
   route_repair: after repair
   worst slack max 0.004
   tns max 0.000
   worst slack min 0.080
   route_repair: 0 antenna nets left

2 Results
=========

The figures below are at the slow corner for setup and the fast one for
hold, on placement parasitics up to the tree and on global-route
parasitics after it. The earlier column is the netlist before the last RTL
changes, from the global-route record.

============================== ============== ==============
Figure                         Before freeze  Frozen
============================== ============== ==============
WNS after placement (ns)       +0.029         +0.008
WNS after the tree (ns)        +0.130         +0.105
hold after the tree (ns)       +0.100         +0.100
global route, usage            37.2%          34.7%
global route, overflow         0              0
global route, runtime          11 min 50 s    2 min 50 s
WNS at global route (ns)       -2.713         -0.759
TNS at global route (ns)       -927.7         -309.5
WNS after repair (ns)          -0.168         +0.004
TNS after repair (ns)          -2.97          0
hold after repair (ns)         +0.047         +0.080
diodes                         5,219          4,158
============================== ============== ==============

The per-unit controls removed the band-wide nets, so the route needed 14
extra iterations to clear its overflow, not about 40, and the repair closed
setup. Repair resized 1,046 cells and added 373 buffers for slew, and the
tree's repair had added 425 hold buffers.

3 Detailed routing
==================

Detailed routing on met1 to met4 did not converge in the time left. The
router's counts after each iteration were as below, most of them shorts
and spacing on met1.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 80329.
   [INFO DRT-0199]   Number of violations = 59566.
   [INFO DRT-0199]   Number of violations = 54834.
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Metal Spacing        0   7940      0   1588      0    983      8
   Short                0  43945     10   3947      0   1018     35

Each iteration took about 17 minutes on eight threads, and the third had
reached 46,001 at its midpoint when the run was stopped. Global routing had
put 41.5% of met1's capacity to use and only 15.5% of met4's, the 4,158
diodes sit beside the pins they protect in the densest rows, and cells
fill 50 to 59% of each 100 um square of the band (the lane columns 20 to
30%). The next attempt should move demand off met1, with a larger met1
adjustment at global route and fewer diodes ahead of the router, and is
judged at the router's first two iterations.

A trial run of the same scripts on the netlist from before freeze, with
the router not capped, shows the same trend further on. Its counts after
eight iterations were 97,941, 78,506, 71,950, 34,596, 19,990, 14,596,
11,549 and 10,043, falling by about 15% an iteration at the end, so the
router alone would need many more hours on this placement. That supports
moving demand off met1 ahead of the router rather than waiting for it.

So that the sign-off could judge the whole level, a first dirty layout was
made with the router stopped after its third iteration
(``FLOW_ROUTE_ITERATIONS=3``) and no antenna rounds. It left 19,146
violations by the router's count and 15,630 markers in its report, and its
figures are in the sign-off record (r07).

4 Not checked
=============

Timing after detailed routing and extraction was not read in the flow;
the sign-off run reads it. The shorts were not located on the layout.
