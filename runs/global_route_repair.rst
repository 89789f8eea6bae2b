..
   =====================================================================
   global_route_repair.rst  Global route and repair on routed parasitics
   =====================================================================

##################################################
Run record: global route and repair of its timing
##################################################

1 Run
=====

The clock-tree database (setup +0.130 ns, hold +0.100 ns on placement
parasitics) was routed globally on met1 to met4 with the adjustments of the
flat block (0.45, 0.35, 0.1 and 0.1), then repaired on global-route
parasitics. The same steps were first tried on a copy of the placement in
a development folder, with figures within a few tens of picoseconds of
these.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          1878117        697863           37.16%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:11:50
   worst slack max -2.713
   tns max -927.651
   worst slack min -0.192

The first route overflowed, and the router's extra iterations cleared it
in about 40 rounds (on the trial: 211 congested tiles after 10, 49 after
20, 1 after 40). No overflow was left, at 37% usage.

2 Diagnosis
===========

Setup fell from +0.130 ns to -2.713 ns. Two groups of paths failed. The
worst paths of the clock group start at the beamformer's shared
``finish_shift`` register. Its buffer (buf_12) drives 17 loads across the
four units over about 0.77 pF of routed wire, so its slew is 1.03 ns and the
clkinv_1 behind it takes 2.4 ns. Placement had estimated far less wire for
that net. The register's fan-out across the units is the same path that
placement already found tight. The second is the register-port read
crossing, from the held address ``core_addr[1]`` to ``core_rdata``, against
its bound of 13.333 ns.

Repair in the routing session was slow. ``repair_design`` had not ended
after 25 minutes, while the same command on the saved routes in a fresh
session checked all 86,241 nets in 3.5 minutes, so the repair now runs in
a session of its own on ``5_1_routed.odb``. In that session the diodes must
come last: an estimate of the routed parasitics after ``repair_antennas``
stops with EST-0104 (inconsistent parasitics state).

3 Fix and results
=================

``repair_design``, then ``repair_timing`` (setup margin 0.05 ns, hold margin
0.08 ns), then ``repair_antennas`` with a ratio margin of 30 recovered most
of it. The figures on global-route parasitics at the slow corner, hold at
the fast one, are below.

============================ ============= =============
Figure                       After route   After repair
============================ ============= =============
WNS (ns)                     -2.713        -0.168
TNS (ns)                     -927.7        -2.97
worst hold (ns)              -0.192        +0.047
overflow                     0             0
antenna nets (router's view) 1,693         0
slew, cap, fanout violators  1,356         149
============================ ============= =============

Repair added 661 buffers, 141 hold buffers, 5,219 diodes and 612 layer
jumpers. The worst path left runs from ``result_shift`` to a beamformer
unit's ``result_i`` (-0.168 ns). Most of the violators left are diodes and
full-adder outputs of the lane multipliers at up to 0.82 ns of slew against
0.75 ns, which come from the diodes and the last legalization, and a few
repair buffers over the fanout limit of 20 (one at 50).

4 Not checked
=============

A second ``repair_design`` after the diodes, tried on the copy, left 37
violators but cost 2 ns of setup on the incremental routes, and was not
kept. The ``finish_shift`` and ``result_shift`` fan-out is a matter for the
RTL or the placement, where one copy of each register for each beamformer
unit would take the long nets away.
