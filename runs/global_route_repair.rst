..
   =====================================================================
   global_route_repair.rst  Global route and repair on routed parasitics
   =====================================================================

##################################################
Run record: global route and repair of its timing
##################################################

1 Run
=====

The clock-tree database of the placement of 01:45 (setup +0.086 ns, hold
+0.100 ns on placement parasitics) was routed globally on met1 to met4 with
the adjustments of the flat block (0.45, 0.35, 0.1 and 0.1), then repaired
on global-route parasitics.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          1878117        700730           37.31%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:10:19
   worst slack max -2.333
   tns max -972.799

The first route overflowed, and the router's extra iterations cleared it
in about 40 rounds (211 congested tiles after 10, 49 after 20, 1 after 40).
No overflow was left, at 37% usage.

2 Diagnosis
===========

Setup fell from +0.086 ns to -2.333 ns. The worst paths all start at the
beamformer's shared ``finish_shift[3]`` register. Its buffer (buf_12) drives
17 loads across the four units over 0.765 pF of routed wire, so its slew is
1.03 ns and the clkinv_1 behind it takes 2.4 ns. Placement had estimated
far less wire for that net. The register's fan-out across the units is the
same path that placement already found tight.

Repair in the routing session was slow. ``repair_design`` had not ended
after 25 minutes, while the same command on the saved routes in a fresh
session checked all 86,241 nets in 3.5 minutes, so the repair now runs in
a session of its own on ``5_1_routed.odb``.

3 Fix and results
=================

``repair_design`` then ``repair_timing`` (setup margin 0.05 ns, hold margin
0.08 ns) and ``repair_antennas`` with a ratio margin of 30 recovered most
of it. The figures on global-route parasitics at the slow corner, hold at
the fast one, are below.

============================ ============= =============
Figure                       After route   After repair
============================ ============= =============
WNS (ns)                     -2.333        -0.117
TNS (ns)                     -972.8        -1.33
worst hold (ns)              -0.052        -0.001
overflow                     0             0
antenna nets (router's view) 1,665         0
slew violations              1,333         156
============================ ============= =============

Repair added 680 buffers and 59 more for setup, 32 hold buffers, 3,839
diodes and 861 layer jumpers. Most of the 156 slew violations left lie on
full-adder outputs of the lane multipliers (up to 0.98 ns against 0.75 ns)
and came after the diodes and the last legalization, so the diodes now go in
ahead of the slew and timing repair.

4 Not checked
=============

A second ``repair_design`` after the diodes left 37 violations but cost
2 ns of setup on the incremental routes, and was not kept. The
``finish_shift`` fan-out is a matter for the RTL or the placement, where
one copy of the register for each beamformer unit would take the long net
away.
