..
   =====================================================================
   cts_clock_balance.rst  Clock tree with gated branches and SRAM pins
   =====================================================================

####################################################
Run record: clock tree, gated branches and SRAM pins
####################################################

1 Run
=====

The first clock trees were built on a trial placement with the tree
builder's own balance (``clock_tree_synthesis -sink_clustering_enable``,
clusters of 20 within 60 um, ``-apply_ndr none``). The builder puts the ten
clock gates and the sixteen SRAM clock pins on a macro tree and the 299
ungated flops on a register tree (``clk_regs``), then balances the two.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 26 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 299 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 82 delay buffers

2 Diagnosis
===========

The clock port had no buffer, since port buffering leaves clocks alone, so
the kit buf_2 outside drove the 1.3 mm wire to the root with 2.7 ns of slew
and the tree started 2 ns late. A clock buffer at the pin before the tree
made the builder skip the net (CTS-0105), so the buffer is now inserted
after the tree and the wire to the root is repeated (``repair_clock_nets``).

The builder then balanced the gates' branches only coarsely. Mean latencies
at the slow corner ranged from 4.25 ns (lane 2) to 5.75 ns (configuration
registers), and the SRAM pins from 4.94 to 5.95 ns. Lane 2's flops were
thus clocked 1.4 ns before the error unit's, which the U stage's paths
from the error unit to the lanes would have paid for. With
``-no_insertion_delay`` the gated branches agreed within 0.3 ns, but the
SRAM pins and the ungated flops then came about 2 ns ahead of them, which
is the case of the SRAM clocked ahead of its flops.

3 Fix
=====

The stock tree is kept, and each clock gate and each SRAM clock pin is then
delayed with clkbuf_2 cells in front of its pin until its sinks reach the
mean latency of the ungated flops at the slow corner, to within half a
step. The stores stay on the free-running clock, as the specification
requires, and they are balanced to the flops they talk to. On the placed
database in the flow folder this took 43 cells.

The group means before and after, at the slow corner, in ns:

=========================== ============ ===========
Group                       Before       After
=========================== ============ ===========
ungated flops (target)      5.117        5.117
lane gates, 0 to 3          4.36 to 4.61 5.00 to 5.13
beamformer unit gates       4.36 to 4.60 5.02 to 5.11
error unit gate             4.605        5.109
configuration gate          4.555        5.044
SRAM clock pins             4.52 to 5.84 5.03 to 5.84
=========================== ============ ===========

At the fast corner, the same groups came to 1.99 to 2.06 ns. Pins that were
already late (lane 2's coefficient store clk0 at 5.84 ns) cannot be made
earlier by this step and were left as they were. The timing repair after
the tree then closed setup with 0.130 ns to spare and hold at 0.100 ns,
with 299 hold buffers, from -0.668 ns and -0.065 ns before it.

4 Not checked
=============

The balance is measured on placement parasitics, not on extracted ones, and
the sign-off's limit on port registers' spread is judged only at sign-off.
