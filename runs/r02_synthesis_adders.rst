..
   =====================================================================
   r02_synthesis_adders.rst  First synthesis of the full RTL
   =====================================================================

############################################
Run 02: first synthesis maps the full adders
############################################

1 Run
=====

The first synthesis of the full RTL (LANES = 4) used the flow's recipe for
delay at the slow corner: hierarchy kept, ``synth -noabc``, no adder map,
and ABC with a delay script (``map -D 13333 -B 0.9``, then buffering and
sizing) against sky130_fd_sc_hd ss_100C_1v60. Two other netlists were made
from the same RTL for comparison, one with the kit's full and half adders
mapped ahead of ABC, one with Yosys's stock ABC script.

2 Results
=========

The counts below are kit cells in the written netlist. Slack is the worst
setup slack of the netlist at ss_100C_1v60 with the functional SDC, before
placement, so without wires.

======================================= ======== ======== ========== ====== ==========
Recipe                                  Cells    Lanes    Beamformer Error  WNS (ns)
======================================= ======== ======== ========== ====== ==========
Delay script, no adder map              136,663  64,909   57,167     11,648 +4.16
Delay script, full adders mapped        63,946   23,573   31,859     4,849  +1.99
Stock ABC script (reference)            56,106   21,557   27,495     4,230  not timed
======================================= ======== ======== ========== ====== ==========

The plan estimates 36,500 cells (4,500 a lane, 12,500 for the beamformer).
Synthesis of the RTL as it stood at the placement run below gives 63,721
cells with the adders mapped, 519,300 um2 of cells besides the SRAMs.

3 Diagnosis
===========

The carry-save trees of the lanes and the error unit are written as full
adders. Without an adder map ABC spreads each one over five to nine NAND
gates, which makes 44,000 of the lanes' 65,000 cells. The count of 136,663
also lies above the sign-off ceiling of one and a half times the limits
file's 74,000 cells, and it would roughly triple placement's run time.

4 Fix
=====

The flow maps full and half adders onto sky130_fd_sc_hd__fa and __ha cells
ahead of ABC (``map_full_adders`` in the synthesis settings) and keeps the
delay script for everything else. The netlist keeps 2 ns of slack before
placement. The beamformer remains 2.5 times its estimate, and LANES = 3
would remove about 5,900 cells, so no LANES value comes near 37,000.

5 Not checked
=============

The stock script's netlist was not timed. Equivalence of the mapped netlist
was not run at this point.
