..
   =====================================================================
   r04_flow_checks.rst  Flow and floorplan checks on planted faults
   =====================================================================

###############################################
Run 04: flow and floorplan checks catch faults
###############################################

1 Run
=====

Each check that the flow and ``scripts/check_floorplan.tcl`` make was run
once on a database or a scratch copy of the flow with one fault planted,
to see it fail. The scratch copies lived under the build folder and were
not kept.

2 Floorplan check
=================

A copy of the placed database had the south pins ``rx_i[0]`` and
``rx_q[0]`` swapped. The check exits with status 1:

.. code-block:: text

   FAIL  sample pins in the front-end block's order, west to east
   FAIL  sample pins evenly spaced (-9.2, 9.2, 18.4 um)
   FAIL  sample pins centred on the south edge
   check_floorplan: 3 failures

On the placed database itself all 79 items pass.

3 Flow checks
=============

The faults below were planted one at a time. Each stops the stage named
with a non-zero exit.

================================ ============================================= ==========
Fault                            First line of the failure                     Stage
================================ ============================================= ==========
Crossing names ack_core          constraints: 3 warnings from func.sdc, first: floorplan
                                 instance 'u_control_registers/ack_core*' not
                                 found (STA-0349)
No output delay on tx_i, tx_q    constraints: check_setup is not clean after   floorplan
                                 floorplan (129 unconstrained endpoints)
Store gap of -450 um             floorplan: store coef of lane 0 leaves the    floorplan
                                 core
vccd1 left out of the power pins supplies: 8 supply pins unconnected after pdn pdn
                                 (first u_coef_store/u_macro/vccd1)
================================ ============================================= ==========

4 Not checked
=============

Overlapping stores inside the core and a store off the manufacturing grid
have their own tests in the floorplan stage, which were not triggered
here. ``check_power_grid`` was seen to fail only on the first development
netlist, where tie cells stood off the rows before placement.
