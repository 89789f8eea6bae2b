..
   =====================================================================
   cts_local_clock_buffers.rst  Clock-pin slew after the tree
   =====================================================================

#############################################
Run record: clock-pin slew and local buffers
#############################################

1 Run
=====

The first run of the back end through global routing (``make gds`` with
``FLOW_DIR=build/flow_a``, on the netlist from before RTL freeze) left slew
violations on clock nets after the repair on global-route parasitics. Sign-off
holds every register's clock pin to 150 ps at the typical corner, so the
tree of that run was measured at tt_025C_1v80 in a session of its own, with
placement parasitics after the tree and global-route parasitics after the
repair.

.. code-block:: text

   max slew
   clkbuf_leaf_25_clk_regs/A               0.75    0.84   -0.09 (VIOLATED)
   u_control_registers/frames[5]$_SDFFE_PN0P_/CLK    0.75    0.78   -0.03 (VIOLATED)
   clkbuf_2_1__f_clk_regs/X                0.75    0.77   -0.02 (VIOLATED)

   clock pins 5264, over 150 ps at tt: 29
   0.354 u_beamformer/matrix_write_index[0]$_DFF_P_/CLK
   0.340 u_control_registers/frames[6]$_SDFFE_PN0P_/CLK
   0.331 g_lane[0].u_lane/u_coef_store/u_macro/clk0

2 Diagnosis
===========

The tree builder hangs some sinks straight on the upper branches of its
H-trees. On the register tree (``clk_regs``, 299 ungated flops spread over
the band) one level-2 buffer drove seven leaf buffers and three flops over
1.3 mm. On the macro tree it clusters up to four SRAM clock pins within
960 um on one leaf buffer. In the gated trees a few level-2 nets reach flops
directly over about 300 um. These pins got edges of 0.20 to 0.35 ns at the
typical corner, and the slow-corner slew on the longest branch passed the
SDC's 0.75 ns once the routes and diodes were on it. The
``set_max_transition`` on the clock paths does not steer the tree builder.

Four changes to the tree step were tried on the same placement, with four
threads, before the one that was kept:

================================================= ===========================
Change                                            Result
================================================= ===========================
``configure_cts_characterization -max_slew 0.24`` the same tree, buffer for
                                                  buffer
``-distance_between_buffers 200``                 27 pins over, the worst at
                                                  0.98 ns
``-macro_clustering_size 1``                      no macro sinks left after
                                                  clustering, the stage
                                                  stopped
``repair_clock_nets -max_wire_length 400``        42 plain buffers in 17 nets;
                                                  SRAM pins and gates at 5.3
                                                  to 7.2 ns against flops at
                                                  4.7 ns, beyond what delay
                                                  cells can balance
================================================= ===========================

3 Fix
=====

After the tree and the clock port buffers, every register or SRAM clock pin
whose slow-corner slew exceeds 0.20 ns gets a clkbuf_8 of its own beside it
(``clock_sink_slew`` and ``clock_sink_buffer`` in the back-end settings).
The limit sits below the 0.24 ns that corresponds to 150 ps at the typical
corner, to leave room for the routed wires. The buffers come before the
balance of the gated branches and the SRAM pins, so that the balance sees
their delay. On the same placement, 52 of 5,270 clock pins were buffered.

The figures after the tree, on placement parasitics, are below. Clock slew
is the worst register or SRAM clock pin at the typical corner, setup is at
the slow corner and hold at the fast one.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
clock pins over 150 ps (tt)        29           0
worst clock-pin slew (tt)          0.354 ns     0.115 ns
the same after global routing      30, 0.416 ns 0, 0.124 ns
mean latency of ungated flops      5.117 ns     5.183 ns
SRAM clock pins (slow)             5.03 to 5.84 5.20 to 6.10
delay cells for the balance        43           42
WNS after repair                   +0.130 ns    +0.002 ns
worst hold after repair            +0.100 ns    +0.100 ns
hold buffers                       299          380
================================== ============ ============

The local buffers make the SRAM clock pins later than the flops by up to
0.9 ns at the slow corner, since the buffer sees the slow edge of the branch
at its input. The timing repair after the tree absorbed that, at the cost of
the setup margin and 81 more hold buffers. After global routing and its
repair the run ended at -0.120 ns of setup (TNS -0.52 ns) and +0.075 ns of
hold, against -0.059 ns, -0.18 ns and +0.064 ns with the stock tree. The
worst paths are the beamformer's shared ``round_position`` and
``finish_shift`` registers of the netlist from before freeze.

The frozen netlist was taken through the same steps on a copy of its
placement, with four threads. There 51 of 5,409 clock pins were buffered,
the repair after the tree left +0.103 ns of setup and +0.100 ns of hold
with 529 hold buffers, and the route repair +0.128 ns and +0.075 ns. On its
global-route estimate no clock pin passed 150 ps at the typical corner
(worst 0.132 ns), and the core-clock registers arrived within 5.07 to
5.49 ns around a mean of 5.30 ns at the slow corner. The first sign-off run
of that netlist, with the stock tree, had 20 clock pins over the limit and
11 port registers more than 0.5 ns from the mean.

4 Not checked
=============

The slews were measured on placement and global-route estimates. The
sign-off limit is judged on extracted parasitics, in the sign-off run of the
routed layout. The long branches themselves keep their slow edges, which the
SDC's 0.75 ns limit still judges at the slow corner.
