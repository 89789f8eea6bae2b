..
   =====================================================================
   r09_route_eco.rst  Sizing ECO on the routed database
   =====================================================================

######################################
Run 09: sizing ECO on extracted wires
######################################

1 Run
=====

``flow/route_eco.tcl`` reads the routed database, extracts it at the slow
and fast corners with the kit's rules (as the sign-off does), sizes up the
drivers of pins over the slew or capacitance limit and, on the worst path
to each endpoint under 0.02 ns, the stage of largest delay whose output has
at least 0.05 ns of hold slack. Sized cells are legalized, the nets of every
sized or moved cell lose their wires and are routed again. It was run on
three databases.

2 Results
=========

On r07's capped route the extraction read what the sign-off had read. A
first version of the stage, which tried only the largest stage of each
path, left one endpoint at -0.151 ns there, read with the touched nets'
wires removed. On r08's route before its antenna rounds
(``5_2_route_first.odb``) the present version closed setup on the unchanged
wires. The figures below are setup at ss_100C_1v60 and hold at
ff_n40C_1v95.

============================== ============ ============== ==============
Figure                         r07 route    r08, first     r08, final
                                            route          route
============================== ============ ============== ==============
WNS before (ns)                -0.151       -0.127         -0.150
TNS before (ns)                -4.935       -0.162         -0.153
hold before (ns)               +0.061       +0.025         +0.052
slew and capacitance pins      94           30             145
cells sized up                 90           8              66
WNS after sizing (ns)          -0.151       +0.029         not read
slew and capacitance pins      9            8              59
after sizing
============================== ============ ============== ==============

The r07 figures match its sign-off run (-0.151 ns, TNS -4.78 ns, hold
+0.060 ns), so the stage reads the same parasitics as the sign-off.

3 Failure
=========

On the final r08 route the router stopped at once on wires that it had
written itself, near the stores' pins and in the band:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2528.49, 790.5)
     end=(2528.62, 787.1), layer met4 on net g_lane\[3\].u_lane/u_coef_store/net23342
   Error: route_eco.tcl, 182 DRT-1010

The net's wire in the database is a met4 jog from an off-grid store pin,
two orthogonal segments that the router reads back as one diagonal. It
stopped the same way after an incremental global route and after a full
one. The antenna rounds of the routing stage, which route again in the
same session, never read the wires back and did not meet it.

The stage is therefore kept out of the flow (``make route-eco`` runs it
alone), and the r08 layout was signed off without it. Two ways remain: run
the sizing inside the routing stage's session after its antenna rounds, as
those rounds do with their diodes, or destroy every signal wire and route
the whole design again from new guides (about 25 minutes for the first
route at twelve threads, r08). Neither was run.

4 Not checked
=============

The driver sizing cannot reach 59 of the 145 pins on the final route:
their drivers are clock gates, which the stage leaves alone, or have no
larger size, and the diodes of long nets. Buffering those nets after the
route was not tried.

5 Later finding
===============

The cause of DRT-1010 was found in run 10: the stage extracted the route in
the same session before routing, and extraction reorders the wires in the
database. Read without extraction, the same database routed, and the stage
now takes its parasitics from a session of its own
(runs/r10_route_eco_flow.rst).
