..
   =====================================================================
   r10_route_eco_flow.rst  Clock gates at their roots, route ECO in flow
   =====================================================================

###############################################################
Run 10: clock gates at their tree roots, route ECO in the flow
###############################################################

1 Causes
========

The sign-off of r08 left three groups open (runs/r08_closure_route.rst).

* Lane 3's clock gate (``sdlclkp_1``) stood 190 um from the root buffer of
  its tree, where placement had put it beside its enable logic, and drove
  62 fF of routed wire (``*D_NET`` of ``g_lane[3].u_lane/lane_clk`` in the
  sign-off's ss SPEF, against 0.2 fF for lane 0's). Its 1.07 ns edge was
  the worst slew pin and made lane 3's registers the latest, which was the
  port-skew miss (0.629 ns).
* Setup missed by 0.150 ns in lane 2's stage M on extracted wires, and 145
  pins were over the 0.75 ns slew limit, most on long nets whose drivers
  were already the largest buffers, some under many antenna diodes (27 on
  one sequencer net).
* The sizing ECO of r09 could not route: the router stopped with DRT-1010
  on 208 nets that it had routed itself. Tried again here, the router read
  the same database without error when nothing had been extracted in the
  session, after an incremental global route too. ``extract_parasitics``
  rewrites the order of every net's wire in the database, and the router
  then reads two orthogonal segments of some nets as one diagonal.

2 Fixes
=======

* ``flow/cts.tcl`` moves each clock gate next to the root buffer of its
  tree once the tree is built, when it is more than 20 um away, before the
  local clock-pin buffers and the balance by delay cells. In this run the
  four lane gates moved 78 to 117 um and one beamformer gate 21.5 um.
* The route ECO joins the flow as stage ``5_3_route_eco`` between the
  detailed route and finishing. ``flow/route_extract.tcl`` extracts the
  route at ss and ff with the kit's rules in a session of its own, and
  ``flow/route_eco.tcl`` reads those SPEF files, starts an incremental
  global route, runs the resizer's ``repair_design`` (slew margin 10%,
  the delay cells barred), splits nets whose largest driver is still too
  slow, repairs setup and hold where needed, sizes drivers on its own
  (hold guarded at 0.05 ns), legalizes with every untouched cell locked,
  removes the wires of every net of a changed cell, ends the incremental
  global route, routes, repeats antenna rounds as the routing stage does,
  and extracts again to report.
* Finishing reads the ECO's database.

3 Development on r08's route
============================

The stage was first run on r08's final route (``build/flow_r08``), before
the delay cells were barred. The table lists its figures; setup is at
ss_100C_1v60 and hold at ff_n40C_1v95, both on the kit's extraction.

================================ ============ ==============
Figure                           before       after
================================ ============ ==============
WNS (ns)                         -0.150       -0.192
TNS (ns)                         -0.153       -0.206
hold (ns)                        +0.052       +0.052
pins over slew or capacitance    145          14
cells resized by repair_design                57
buffers inserted                              68 in 79 nets
cells sized by the stage                      3
cells changed, added or moved                 119
nets routed again                             277
router markers by iteration                   2,422, 313, 247, 1, 0
antenna nets, rounds                          24, 2 rounds to 0
================================ ============ ==============

The route converged and the antenna rounds cleared, so the stage works on
a routed database. Setup came out worse, and the worst path shows why:

.. code-block:: text

   0.878   19.075 ^ fanout27133/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
   1.147    8.268 ^ g_lane[3].u_lane/hold26422/X (sky130_fd_sc_hd__dlygate4sd3_1)
  -0.192   slack (VIOLATED)

``repair_design`` repaired a fanout of 20 with a clock delay buffer, which
is why the delay cells are now barred during that step. The hold buffer
after ``coefficient_new`` is older: it serves the multiplier's own short
paths (0.42 ns of hold slack through the buffer's load in lane 2), so it
cannot simply be bypassed, and a version of the stage that moved such
loads ahead of the buffer found none to move and was dropped. Of the 14
pins left over the slew limit, two are lane 3's gate output (fixed in the
tree stage), seven are inputs of lane 2's multiplier at 0.77 ns on one net whose
driver the stage could not size, and five are at 0.75 ns. Scan flops may
now be sized too, and a net whose driver is the largest of its kind gets
a buffer beside the driver for its slow loads.

4 Full run
==========

The frozen netlist was taken through the flow again from placement, with
the tree fix, in ``build/flow`` on seven threads (twelve for routing).
Placement was rebuilt first, because ``flow/settings.tcl`` had changed
since r08 (CI's plain placement switch), and came out byte for byte equal
to r08's. The stages from the detailed route on were then run by ``make
signoff`` in a fresh clone of commit 8aed888 whose ``build`` links to the
same folder, so the stages whose inputs were unchanged were taken as made.
Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, on placement
parasitics up to the tree, on global-route parasitics after it, and on
the kit's extraction from the route on.

================================ =========== =========== ===========
Figure                           r08         r10 first   r10
                                             ECO         (flow)
================================ =========== =========== ===========
tree: WNS after repair (ns)      -0.473      -0.502      -0.502
tree: hold after repair (ns)     +0.100      +0.099      +0.099
global route: usage, overflow    37.1%, 0    37.0%, 0    37.0%, 0
route repair: WNS, hold (ns)     -0.040,     +0.012,     +0.012,
                                 +0.075      +0.060      +0.060
first route: markers by          33,991 to   33,367,     as left
iteration                        0 in 7      10,012,
                                             8,204, 632,
                                             36, 2, 2, 0
antenna rounds to 0 nets         3           2           2
diodes                           5,637       5,645       5,645
extracted route: WNS, TNS (ns)   -0.150,     -0.099,     -0.099,
                                 -0.153      -0.159      -0.159
extracted route: hold (ns)       +0.052      +0.046      +0.046
pins over slew or capacitance    145         50          50
after the ECO: WNS, TNS (ns)     not run     -0.197,     +0.073, 0
                                             -0.697
after the ECO: hold (ns)                     +0.060      +0.046
after the ECO: slew misses                   103         0
ECO: cells changed or added                  129         12
ECO: nets routed again                       283         35
================================ =========== =========== ===========

The first ECO on this route still used the resizer's ``repair_design``.
It inserted 75 buffers, among them fanout and long-wire buffers on lane 2's
stage M path, which once routed cost 0.9 ns there and left 103 slew
misses. The stage now splits slow nets itself and sizes drivers. Two more
faults came to light on the way: the clock-cell test took the timing
graph's name where the database's was needed, which stopped the stage at
a bracketed name, and an escaped bus index never matched a store's pin,
so lane 3's ``din0[12]`` (0.86 ns, 41 diodes on its net) was never
sized. With both mended the stage split 4 nets, sized 8 cells, routed 35
nets again in one pass of the router with no antenna round, and took 12
minutes with its extraction.

The stage times were 5 minutes for the tree, 10 for global routing and
repair, 65 for the detailed route (26 for the first route, two antenna
rounds) and 12 for the ECO.

5 Sign-off
==========

The first full sign-off of this layout (commit 8aed888) passed slack,
clocks and electrical, and failed routing on 1,684 met3 minimum-area
shapes and 3 met1 NS_Metal shapes. Its note gave the cause: "no wire has a
patch: extract_parasitics drops them, so write the database and the DEF
before it". The ECO stage had extracted before writing its database. It
now writes first (commit 3e11de7), and pending lost its three base rows.

``make signoff`` in a fresh clone of 3e11de7, with ``build`` linked to the
flow's folder, reran the ECO stage, finishing, GDS and views, and then the
sign-off and the project's own checks:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3780 s
   SIGNOFF PASS zaurak_ics-base: 29 passed; not applicable: lock, frozen,
     rebuilt, levels, faults

The lock group is not applicable in that clone because no locked limits
lie beside it. The figures below are from the run's ``report.json``.

================================== ============ ============
Figure                             r08          r10
================================== ============ ============
setup at ss (ns)                   -0.153       +0.070
hold at ff (ns)                    +0.052       +0.053
port-register skew at ss (ns)      0.629        0.467
clock-pin slew at tt (ps)          107          107
slew misses                        145          0
placed cells                       82,044       82,083
wire length (um)                   4,403,229    4,398,114
IR drop at ss (%)                  0.52         0.52
power at ss (mW)                   127.6        127.6
router markers, DRC, LVS           0, 0, clean  0, 0, clean
================================== ============ ============

The project's own checks in the same run passed: four-state (3 scenarios,
0 unknown values), scan shift through all eight chains of the final
netlist, bench figures (latency 267, frame 256) and the floorplan check.
The clock report passed at ss, tt and ff (port registers on ``clk`` within
0.466 ns of their mean at ss, 0 of 5,330 over), as did the views check
(34 of 34). ``make signoff`` exited 0.

6 Not checked
=============

The sign-off ran on the layout that ``make signoff`` finished from stages
built earlier in the same folder (placement through the detailed route),
whose inputs' checksums matched. A run from an empty folder was not made
in this state; the placement rebuilt here matched r08's byte for byte.
The stage times of a run from empty are about 52 minutes of timing-driven
global placement, then the figures of section 4, then about an hour of
sign-off.
