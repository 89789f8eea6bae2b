..
   =====================================================================
   r07_first_signoff.rst  First full sign-off run of the level
   =====================================================================

#######################################
Run 07: first full sign-off of the level
#######################################

1 Run
=====

The first layout of the frozen netlist (r06) was finished with the router
stopped after its fourth iteration, then filled, streamed to GDS and given
its hand-off views by make. ``signoff run signoff/zaurak_ics.toml --out
build/signoff_full -j 8 --record`` then ran every group in both modes at
the three corners. The layout is known to be dirty, so the run was made to
learn where the level stands before closure, not to pass.

.. code-block:: text

   detail_route: 15630 markers, 169 antenna nets, 0 antenna rounds
   gds: 330 cells written to build/flow/6_final.gds
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  crossings    8 of 8 items passed, 331 s
   FAIL  slack        38 of 39 items passed, 559 s
         fail setup/func/ss_100C_1v60: -0.15101 ns (at least 0), g_lane[1].u_lane/coefficient_new[20]$_DFF_P_/Q
         to g_lane[1].u_lane/product_i_sum[10]$_DFF_P_/D; 75 of 16449 endpoints miss, by 4.782 ns in all
   PASS  gatesim      22 of 22 items passed, 704 s
   PASS  ir           2 of 2 items passed, 1148 s
   FAIL  routing      4 of 19 items passed, 1199 s
   FAIL  lvs          9 of 10 items passed, 1812 s
         fail shorts: 846 shorts

2 Results
=========

Each group's result is listed below. A failing group stands in
``signoff/pending`` with its figure.

=========== ======= ==============================================================
Group       Result  Figure or cause
=========== ======= ==============================================================
lock        pass    limits equal the specification's
design      pass    14 of 14
bench       pass    11 runs, latency 267 cycles, 256 cycles a frame
coverage    pass    lines and branches 100%
mutants     pass    29 of 30, 17 of 20
size        pass    synthesized netlist mapped and within its bound
structure   pass    6 of 6
equiv       pass    final netlist equal to the synthesized one (scan_en = 0)
rtl         pass    final netlist matches the RTL
gatesim     pass    bench on both netlists from random starts and all ones
crossings   pass    8 of 8
placement   pass    every instance legal, taps in place
parasitics  pass    every loaded net extracted
corners     pass    12 of 12
sdc         pass    21 of 21
constrained pass    19 of 19
exceptions  pass    3 of 3, each with its reason
grid        pass    7 of 7
macros      pass    7 of 7
power       pass    activity of the workload on the final netlist
ir          pass    worst static drop 7.26 mV on VPWR (0.40%), 7.55 mV on VGND
                    (0.42%), fed at the met5 strap ends on the west and east edges
slack       fail    setup -0.151 ns at ss in func, 75 endpoints, the worst in
                    stage M of lane 1 and the finish stage of beamformer unit 1.
                    Hold passes in both modes at every corner
electrical  fail    slew 93 pins over at ss (worst 1.503 ns at antenna diodes),
                    one SRAM output pin 28.7 fF against 27.56
clocks      fail    clock slew 305 ps at tt on 20 pins (limit 150), port skew
                    0.630 ns on 11 port registers (limit 0.5)
antenna     fail    169 nets, worst ratio 1,197 against 400
routing     fail    15,630 markers of the router, met1 shorts most of them
lvs         fail    846 shorts from the same unfinished route
drc         fail    4,366 violations of the kit's deck (section 4)
=========== ======= ==============================================================

The project's own checks ran on the same layout. The scan shift
simulation of the final netlist passed (8 chains, 5,377 flops, each chain
shifting 826 pseudo-random bits with a delay of exactly its length). The
floorplan check passed 80 of 80 items on the final database (utilization
49.4% without fillers, no signal wire on met5, every chain stitched). The
four-state simulation passed, and the bench figures held latency to 267
cycles in every run and 256 cycles a frame.

3 Diagnosis
===========

The misses trace back to two causes. The unfinished route accounts for
routing, lvs, antenna and most of electrical, whose worst slews sit on
diodes at the ends of nets that the router left shorted or detoured. The
tree of this layout was built before the local clock-pin buffers, so the
20 clock pins over 150 ps at tt are the pins that the buffers now serve
(52 of 5,270 on the trial placement, runs/cts_local_clock_buffers.rst). The
setup miss of 0.151 ns lies in lane 1's multiplier (``coefficient_new`` to
``product_i_sum``) and in beamformer unit 1's finish stage, from its own
``finish_shift`` register (-0.148 ns). The repair on global-route
parasitics had left only 4 ps, so a converged route with extracted
parasitics needs a few tens of picoseconds of margin at global route, or
the slew sizing now in the route repair. The port
skew comes from the sequencer's slot registers, which sit on the ungated
branch 0.63 ns ahead of the mean.

4 DRC
=====

The kit's deck (sky130A_mr.drc, FEOL and BEOL) took 54 minutes on the
GDS, with the SRAMs as black boxes and density not checked. Every
violation is a wiring rule, which the unfinished route explains. No rule of
the cells, wells, diffusion or poly fired.

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 3230 s
         fail rule/m1.2: 3125 of 'm1.2 : min. m1 spacing : 0.14um'
         fail rule/m2.2: 821 of 'm2.2 : min. m2 spacing : 0.14um'
         fail rule/m1.7: 171 of 'm1.7 : min. m1 with holes area : 0.14um²'
         fail rule/m3.2: 141 of 'm3.2 : min. m3 spacing : 0.3um'
   SIGNOFF FAIL zaurak_ics-base (not signed off): 22 passed; failed: routing,
   antenna, drc, lvs, slack, clocks, electrical

The run's power figure was 136.8 mW on the workload, of which 87.3 mW is
the SRAMs' (the specification's 8 mW a store plus their Liberty power),
13.9 mW the clock network and 23.9 mW combinational logic. Its main
figures were written to ``runs/signoff.csv`` by ``--record``.

5 Not checked
=============

Timing with the layout's shorts removed was not measured, so the setup and
slew figures may move once the route converges. The hand-off views of this
layout (Liberty at three corners, SPEF, LEF, netlist, SDC and GDS) were
built but not checked against the level's own timing.
