..
   =====================================================================
   r08_closure_route.rst  Placement for routability and a converged route
   =====================================================================

####################################################
Run 08: placement for routability, converged route
####################################################

1 Cause
=======

The first pass (r06, r07) left the detailed router at 19,146 markers after
four iterations of about 17 minutes, mostly met1 shorts. The placement
showed why. The lanes' fences covered whole lane columns, which they filled
to 20 to 30%, so the band's units (about 40,000 cells) sat in the 400 um
band, heaped at its centre at 50 to 59% of each 100 um square with its ends
nearly empty. The log of global placement shows the band's target density
at 0.51 to 0.53, which is the heap, while the placer kept the lanes at 0.66
to 0.71 of what it took for their fences' free area. 4,158 antenna diodes
were placed before the router, beside their pins in the densest rows.

2 Fixes
=======

All fixes went into one run of the frozen netlist (RTL 2829112), from the
floorplan on, in ``build/flow`` with seven threads.

* The lanes are placed without fences. A variant with the old fences over
  the lane columns ran beside it on the same settings (below). A fence
  sized to what a lane needs (270 um under the coefficient store) could not
  be tried, because the global placer counts a fixed 141,510 um2 inside
  every fence as taken and stopped with GPL-0301 at 271% utilization.
* Target density 0.44 with one site of padding on each side of every cell,
  in global placement and in every legalization. The padding adds about a
  quarter to the average cell's width and gives the router room at the
  pins of the full adders and NAND rows.
* Every store read data pin drives one buffer at the macro edge (512), so
  that no read pin sees the routed bus (lane 0's ``dout1[25]`` had 28.7 fF
  against 27.56 in r07).
* Antenna repair moved from the global route to the rounds after the
  detailed route.
* Global-route reserves of 0.55 and 0.45 on met1 and met2 (0.45 and 0.35
  before), 0.1 on met3 and met4.
* The clock tree stage delays any core-clock register more than 0.25 ns
  ahead of the registers' mean (the sign-off's port-register rule).
* Route repair gives chain 7's 47 scan enables three buffers of their own
  at the port. The scan enable arrives with the core clock's mean latency
  (5.9 ns at ss) and must reach the reg_clk flops within 13.333 ns; the
  placed tree of all 5,400 scan flops spent 2.2 ns, against 2 ns left
  (-0.59 ns at the tree, +0.42 ns with the port buffers).
* The router runs on twelve threads.

3 Results
=========

The table compares the first pass of the frozen netlist (r06) with this
run and with the fenced variant, which stopped after placement. Setup is
at ss_100C_1v60 and hold at ff_n40C_1v95, on placement parasitics up to
the tree and on global-route parasitics after it.

=================================== ============ ============ ============
Figure                              r06          r08          r08 fenced
=================================== ============ ============ ============
global placement HPWL (m)           3.48         3.37         4.19
peak cell density, 100 um squares   59%          44%          48%
WNS after placement (ns)            +0.008       +0.031       -0.166
WNS after the tree (ns)             +0.105       -0.473       not run
hold after the tree (ns)            +0.100       +0.100       not run
global route, usage                 34.7%        37.1%        not run
met1 / met4 usage                   41.5 / 15.5% 46.3 / 18.5% not run
global route, overflow              0            0            not run
WNS at global route (ns)            -0.759       -1.414       not run
WNS after route repair (ns)         +0.004       -0.040       not run
hold after route repair (ns)        +0.080       +0.075       not run
diodes before the router            4,158        0            not run
router iterations to 0 markers      not reached  7            not run
antenna nets after the rounds       169          0            not run
router time (threads)               70 min (8),  23 min (12)  not run
                                    capped
=================================== ============ ============ ============

The router's markers after each iteration fell steeply from the first one:

.. code-block:: text

   r06  80,329  59,566  54,834  19,146   (capped)
   r08  33,991   9,797   8,109     603      36      14       0
   detail_route: 0 markers after the first route

Antenna repair followed the route, each round with a route of the whole
design again. The first round found 814 nets over the ratio and added
5,518 diodes over its five repair iterations, the second 28 nets (109
diodes), the third 3 nets (10 diodes). The stage took 75 minutes from
reading the database to writing it.

.. code-block:: text

   detail_route: 0 markers after the first route
   [INFO ANT-0002] Found 814 net violations.
   detail_route: 0 markers after antenna round 1
   [INFO ANT-0002] Found 28 net violations.
   detail_route: 0 markers after antenna round 2
   [INFO ANT-0002] Found 3 net violations.
   detail_route: 0 markers, 0 antenna nets, 3 antenna rounds

The routed database holds 5,637 diodes and 82,052 cells without fillers
and taps.

4 Sign-off
==========

The full ``signoff run`` on this layout (commit 2bc6f79, ``-j 8``,
``--record``) took 54 minutes, most of it the kit's DRC deck.

.. code-block:: text

   PASS  routing (apart from r07's pending row), antenna, drc, lvs, ir, power
   OPEN  slack        setup/func/ss_100C_1v60: -0.15274 ns, g_lane[2].u_lane/
                      coefficient_new[8] to product_i_sum[16]; 3 of 16449 endpoints
   OPEN  electrical   slew/func/ss_100C_1v60: 145 pins over; worst
                      g_lane[3].u_lane/u_lane_gate/u_cell/GCLK 1.067 ns
   OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.62947 ns (at most 0.5),
                      g_lane[3].u_lane/product_i_sum[9] at 6.222, mean 5.593
   figures: drc_violations=0 ir_drop_pct=0.5226 power_mw=127.5 hold_slack_ns=0.0516
   SIGNOFF FAIL zaurak_ics-base (not signed off): 22 passed; failed: routing,
   antenna, drc, lvs; open: slack, clocks, electrical

The four failed groups failed only because r07's pending rows named them
while nothing failed under them. With the pending list rewritten to the
three open groups (commit 36dc948) the run was repeated on the same layout:

.. code-block:: text

   SIGNOFF OPEN zaurak_ics-base (not signed off): 26 passed; open: slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
 The project's own scripts on the same
database: floorplan check 88 of 88, scan shift through all eight chains,
four-state, bench figures (267 and 256) and the views check (34 of 34)
pass; the clock report fails at ss (0.621 ns) as the sign-off does and
passes at tt and ff.

The lane 3 clock gate (``sdlclkp_1``) sits far from the root of its
lane's tree and drives it with a 1.07 ns edge at ss. That edge is the worst
slew pin and makes lane 3's registers the latest (6.11 ns mean against
5.59 ns), which is the port-skew miss. The fix belongs in the tree stage
(the gate placed at its tree's root, or sized up), which was not rerun.

5 Not checked
=============

The fenced variant was not taken past placement. The tree's repair left
-0.473 ns on the lane multipliers' stage M, which route repair brought to
-0.040 ns on global-route parasitics.
