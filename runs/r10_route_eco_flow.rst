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

Not yet written.
