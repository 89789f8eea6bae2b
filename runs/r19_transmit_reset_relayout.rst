..
   =====================================================================
   r19_transmit_reset_relayout.rst  Transmit load in reset, both relaid
   =====================================================================

##########################################################################
Run 19: transmit load blocked in a core reset, both revisions laid out anew
##########################################################################

1 Causes
========

Two faults were found in the signed-off design of run r18.

* A core reset asserted inside ``f = 263`` put the abandoned frame's
  transmit set on ``tx_i`` and ``tx_q``. Each beamformer unit loaded its
  transmit registers, which have no reset, on ``update_start``. That
  register of the frame sequencer still reads 1 in the cycle in which
  ``rst_n`` falls, because the synchronous resets act only at the next
  edge. The weights' load beside it was already blocked with
  ``core_rst_n`` and the transmit load was not. The specification
  (section 5.4) and the interfaces (section 2.1) hold the set through a
  core reset.
* The held register-port fields (``core_we``, ``core_addr``,
  ``core_wdata``) were bounded at two core periods into the ``clk``
  domain, where the specification (section 9.4) states one. Two periods
  leave only ``req_held``'s own path delay and the uncertainty as margin,
  since the core reads the fields two periods after the synchronizer's
  first stage takes the request.

2 Fixes
=======

* ``rtl/beamformer.sv`` (5d48a27): each unit's transmit load is
  ``update_start && core_rst_n``. Every other load enable of a register
  without reset that reaches a port or a register read was checked: the
  weights' load and the clear pass's first cycle (``clear_start``) are
  gated with ``core_rst_n``, and ``core_rdata`` loads on ``read_served``,
  which includes it.
* ``constraints/crossings.sdc`` (5d48a27): the held fields take the
  one-period bound of every other crossing path.
* The bench's ``core_reset`` run (aa560a4) now also asserts core resets in
  ``f = 261`` to ``265``, with the set at zero, at a nonzero set of an
  earlier frame and between back-to-back frames, and around the first
  cycle of a clear pass. The model holds ``tx_i`` and ``tx_q`` through a
  reset in any cycle. On the RTL before 5d48a27 the run fails in both
  revisions:

.. code-block:: text

   ERROR MISMATCH core cycle 12520 tx_i expected 1921192119211921 seen eecfeecfeecfeecf
   ERROR MISMATCH core cycle 12520 tx_q expected 194019401940194 seen c850c850c850c85
   ERROR MISMATCH core cycle 21712 tx_i expected 0 seen 55c055c055c055c
   ERROR MISMATCH core cycle 21712 tx_q expected 0 seen d671d671d671d671

3 Base layout
=============

``make flow views`` rebuilt the base from its sources into an empty build
folder on a new machine (96 minutes on seven and twelve threads).
Synthesis gave 64,730 cells and the eight SRAMs, as before, but a
different netlist, so placement, clock tree and routes differ from r18's
throughout.

The held fields' worst path, from ``core_addr[2]`` to ``core_rdata[11]``,
arrives at 9.36 ns against the bound of 13.333 ns less 0.45 ns of setup,
so it meets the one-period bound with +3.52 ns at ss on the final base's
hand-off parasitics (``report_checks -from`` the fields, a session of its
own). It had +4.40 ns on placement parasitics after the clock tree.

The route ECO stage then took setup at ss from -0.232 ns to -1.791 ns.
Its setup passes sized the largest stage of each failing path up without
checking the result, and in lane 2's stage M those stages were full
adders, which are slower a size up into a light load:

================================== ============= =============
Stage of the worst path            before (ns)   after (ns)
================================== ============= =============
``u_imaginary_tree/_321_/SUM``     1.180 (fa_2)  1.652 (fa_4)
``u_imaginary_tree/_166_/SUM``     1.107 (fa_1)  1.471 (fa_4)
``u_imaginary_tree/_197_/SUM``     1.256 (fa_1)  1.810 (fa_4)
``u_imaginary_tree/_603_/SUM``     1.100 (fa_1)  1.364 (fa_4)
================================== ============= =============

The stage also left ``clkbuf_leaf_6_clk/A`` at the 0.75 ns slew limit.
Its driver, the tree builder's delay buffer ``delaybuf_68_clk``
(clkbuf_16), drives three leaves up to 970 um apart over 0.37 pF of
wire. Sizing skips the clock trees, so nothing mended it.

The route ECO (156ef91) then tried each stage a step up and then a step
down, keeping a step only where the endpoint gained, which took the stage
to +0.066 ns. A buffer beside ``delaybuf_68_clk`` for its far leaf mended
the slew, but ten scan paths of the error unit fell to -0.058 ns of hold
at ff, and the stage gained delay cells for hold (32 cells). The sign-off of
that base failed setup by -0.139 ns on one endpoint, ``scan_en`` to lane
3's clock gate (``SCE``), which the stage had read at +0.09 ns.

Two causes lay behind that gap. The port budgets count from the mean clock
arrival of the port registers, which the SDC takes when it is read, and the
stage read the SDC on placement estimates, before the extraction; the buffer
added on the clock net made the far leaf's port registers later and moved
every budget by 0.24 ns. And repair's fanout tree on ``scan_en`` ran 570 um
past the gate to a cluster of seven buffers within 160 um of each other and
back, 3.0 ns of the path.

The route ECO (df8ba40) now reads the SDC again after each extraction,
moves a clock buffer that is already the largest to the median of its loads
in place of adding a stage, runs twice (the second round on the first's
extraction, where the moved buffer can be timed), and gives an endpoint
that still fails behind a run of buffers the earliest of them within 600 um.
The table gives each try on the same route, read with the budgets taken on
the extraction where the last column says so.

============================ ========= ========= ========= ========= =========
Route ECO of r19             setup at  hold      slew pins cells     budgets
                             ss (ns)   (ns)                added or  read on
                                                           changed   extraction
============================ ========= ========= ========= ========= =========
unchecked sizing (first)     -1.791    +0.040    1         37        no
checked sizing, up and down  +0.066    -0.058    0         13        no
and a clock buffer beside
with hold delay cells        -0.139    +0.017    0         45        sign-off
(signed off, failed)
budgets read again, clock    -0.067    -0.001    0         15        yes
buffer moved (one round)
second round, cascade        +0.067    +0.032    0         15        yes
(signed off, failed skew)
second round, early          +0.067    +0.032    0         90        yes
registers delayed
============================ ========= ========= ========= ========= =========

In the second round the gate's ``SCE`` moved from ``load_slew26368``'s net
to ``wire26381``'s, and 15 hold delay cells were added. The sign-off of
that base passed setup (+0.060 ns) and every group but clocks: the ``clk``
port registers spread 0.566 ns from their mean at ss against 0.5 ns, 26 of
5,330 over, the frame sequencer's registers at 5.218 ns against a mean of
5.784 ns. The tree stage delays early registers on placement estimates,
which the route moves. The second round (ad1603f) now gives a flop more
than 0.45 ns ahead of the mean a clkbuf_2 ahead of its clock pin, up to
three, until it is within 0.35 ns: 75 cells, after which the clock report
gives a spread of 0.427 ns at ss (0.244 ns at tt, 0.141 ns at ff). Each
route left 0 markers and 0 antenna nets.

The floorplan check of that base failed one item, ``scan enable reaches
every scan flop (5315)``: it followed scan enable through at most 16
buffers, and repair's tree reaches 62 flops 17 buffers deep. Every one of
the 5,377 is reached through buffers only, and the bound, which only stops
a loop, is now 64.

4 Clamped revision
==================

``make eco-finish eco-views eco-image`` at 8663680 on the final base: the
patch adds 314 cells (296 logic, 18 flops), the ECO's placement leaves hold
to the repair rounds, and the three rounds end at 353 added and 31 moved
(384 of 400), setup +0.046 ns before the last route.

5 Sign-off
==========

Base: ``SIGNOFF PASS zaurak_ics-base: 29 passed`` (``--record``), own
checks passing. Clamped revision, run without DRC and LVS: ``SIGNOFF FAIL
zaurak_ics-clamp (not signed off): 26 passed; failed: routing,
electrical``, with 34 met1 shorts between ``g_lane[2].u_lane/u_multiplier``
net22285 and lane 2's coefficient store at (1494.5, 922.6) um, and 21 slew
pins at ss, worst ``ANTENNA_416/DIODE`` at 1.216 ns. Setup +0.062 ns, hold
+0.025 ns. Its own checks were not completed (bench figures need the
recorded run).

6 Not run or not met
====================

* ``make signoff`` was not run as one command on the final commit. Its
  stages were run by hand in its order from the same sources: ``make flow
  views`` from an empty build folder, then, as the route ECO changed,
  again from the stage that changed; the ECO by ``make eco-finish
  eco-views eco-image``; each sign-off by ``signoff run --record``; the
  own checks by their make targets.
* The base's first route ECO round (``5_3_route_eco_1.odb``) was made as
  the single round of the stage by the script as it stood just before
  df8ba40 (one round, cascade reach 150 um), and renamed. It moved no
  endpoint, so the reach of 600 um was taken to give the same round. That
  was wrong: with 600 um the first round moves lane 3's gate ``SCE``
  already and routes two more nets, so its route differs, and in the
  rebuild of run r20 the two rounds left 31 pins over the slew limit
  (runs/r20_clamp_guides.rst, section 6). The second round
  was run by hand with ``ROUTE_ECO_FROM=5_3_route_eco_1``, as
  ``flow/backend.mk`` now runs it, and the stage's stamp was then written
  by make from the committed inputs. A rebuild from an empty folder gives
  both rounds from the sources; it was not repeated.
* No release run (``signoff run --release``) was made of the r19 layouts.
* The layout pictures (``runs/routed.png``, ``runs/eco_changes.png``) are
  rendered again by each run and their bytes change.
