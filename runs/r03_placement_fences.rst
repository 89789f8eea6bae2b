..
   =====================================================================
   r03_placement_fences.rst  First placements of the full design
   =====================================================================

#####################################################
Run 03: lane fences, scan enable tree and legalizing
#####################################################

1 Run
=====

The first placement of the full netlist (63,721 cells, LANES = 4) ran the
flow through floorplan, scan, power grid, timing-driven global placement,
repair and detailed placement. Timing is at ss_100C_1v60 with the
functional SDC (5% derates, 0.4 ns setup uncertainty), ideal clocks and
placement parasitics, with the scan flops and clock gates in the netlist.
It ended far from the target:

.. code-block:: text

   worst slack max -6.232
   tns max -198.691
   average displacement       14.2 u
   max displacement          352.0 u
   delta HPWL                   16 %

2 Diagnosis
===========

Three faults showed in the reports.

The lane fences covered each whole column, stores included. The global
placer spreads a fence's cells as if the fixed stores inside it were free
rows, so it put much of each lane's multiplier on top of its coefficient
store. Legalizing then moved 10,481 cells by more than 50 um, 9,688 of them
fenced lane cells, and the worst path ran through full adders joined by
wires of 0.07 to 0.1 pF.

The scan enable reaches all 5,238 scan flops and the clock gates. Repair in
timing-driven placement buffered it as a chain of about fifty load buffers,
which put 25.7 ns on the path to the beamformer's scan inputs (-13.1 ns of
slack after global placement).

Legalizing with the fences in place crashed in this OpenROAD (signal 11 in
``dpl::Opendp::placeGroups``) while cells lay on the stores. Once the
fences were fixed it ran, but moved cells 20 um on average and added 51% to
the wire length, against 1.5 um and 3% with the fences released.

3 Fix
=====

* Each lane's fence now spans its column from the shared band to the halo
  under the coefficient store, on the row and site grid, and stops 20 um
  short of the column edges and the band.
* The SDC sets a fanout limit of 20, so repair builds the scan enable a
  tree. The placement stage also takes the buffers of the scan enable off
  before repair, and repair rebuilds it as a tree six buffers deep.
* The fences steer global placement only and are released before detailed
  placement.
* One more round of setup repair follows legalizing, and the cells it
  touches are legalized again.

4 Results
=========

The table below gives the first run and the run with every fix, at the end
of the placement stage. Overflow is from a trial global route of the placed
design (``make congestion``) on met1 to met4.

============================== ================ ================
Figure                         Before           After
============================== ================ ================
WNS, ss (ns)                   -6.232           +0.029
TNS, ss (ns)                   -198.7           0.000
Worst hold, ideal clocks (ns)  not read         +0.166
Global placement WNS (ns)      -13.108          -1.327
Legalizing, mean move (um)     14.2             2.1
Legalizing, wire length        +16%             +4%
Utilization                    48.3%            48.3%
Global route overflow          not run          0 (35.3% used)
Global route wire length (m)   not run          5.99
============================== ================ ================

Without the last round of repair the run ended at -0.042 ns (TNS -0.267 ns,
13 endpoints); the round resized one cell. The worst endpoints by unit are
listed below.

================= ================================================ ==========
Unit              Worst endpoint                                   Slack (ns)
================= ================================================ ==========
beamformer        g_unit[1].u_unit/transmit_q[12]                  +0.029
lane 3            product_q_sum[16] (stage M)                      +0.406
lane 0            product_i_sum[13] (stage M)                      +0.584
frame sequencer   receive_q[12]                                    +2.054
error unit        scaled_i[56] (stage E)                           +2.500
================= ================================================ ==========

The beamformer's worst path starts at its shared ``finish_shift`` register,
which reaches all four units: a buffer tree of four stages takes 2.9 ns
before the first gate. The path then passes an operand select, a
carry-propagate adder of about 16 bits, a full adder, and the rounding and
saturation select, whose output fans out to 14 loads before
``transmit_q[12]`` (12.6 ns in all). A copy of ``finish_shift`` in each unit,
or the shift decoded one cycle early, would recover about 2 ns.

The lanes' worst path is stage M: the registered reference
``reference_i_double`` drives the Booth selects of every partial product
row through three buffers (3.1 ns), and six full adders of the carry-save
tree follow at 1.2 to 1.5 ns each. A copy of the reference register for
each half of the rows would recover about 1 ns.

5 Not checked
=============

Clocks are ideal, so skew, the clock tree's latency and hold after the tree
are not known yet. The SRAM timing rests on its typical view with a 10%
derate and is an estimate. Timing-driven global placement took about 45
minutes at this size.
