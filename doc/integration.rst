..
   =====================================================================
   integration.rst  zaurak-ics hand-off to chip integration
   =====================================================================

############################
zaurak-ics integration notes
############################

1 Design
========

zaurak-ics is the feedback-cancelling beamformer core of the repeater chip.
It is delivered as one hard block in sky130_fd_sc_hd, laid out flat, with
eight sky130_sram_1kbyte_1rw1r_32x256_8 macros inside its outline. The chip
sees a rectangle with pins on its west and south edges, two supply nets fed
at the ends of its met5 straps, two asynchronous clocks with a reset each,
and eight scan chains.

The base revision is **signed off**. Run r10 took the frozen RTL (commit
2829112) through the flow again with the clock gates at their tree roots
and a timing ECO on the extracted route, and ``make signoff`` at commit
3e11de7 gave ``SIGNOFF PASS zaurak_ics-base`` with 29 groups passed and
every check of the project's own passed too (runs/r10_route_eco_flow.rst).
The layout was built again from its committed sources on a new machine
(``make flow views``) with the same figures, and its sign-off at commit
61e1919 (``build/signoff_base_r12``, ``--record``, the locked limits
checked) gave ``SIGNOFF PASS zaurak_ics-base`` with 29 groups passed.
Figures in this document that name r08 come from the closure run before
it, whose placement r10 rebuilt byte for byte; r10 changed only the clock
gates' places, 12 cells of the ECO and the wires around them.

Runs are named by their records in ``runs/``. r07 is the first full
sign-off of the frozen RTL, recorded in commit e8a445c, and r08 is recorded
in commit 36dc948. Every layout figure below names the run it comes from.
Figures that rest on the SRAM's typical-only model (its timing at ss and
ff, its power and the drop that follows from it) are estimates.

The hand-off views are built by ``make views`` into ``build/flow/handoff``.
Those delivered are the views of r10, listed below.

====================================== ==========================================
File                                   Contents
====================================== ==========================================
``zaurak_ics.gds``                     layout, SRAMs included
``zaurak_ics.lef``                     abstract with pins and obstructions
``zaurak_ics.v``                       final netlist, scan chains stitched
``zaurak_ics.sdc``                     functional constraints as the flow wrote
                                       them
``zaurak_ics_<corner>.lib``            timing model at ss_100C_1v60,
                                       tt_025C_1v80 and ff_n40C_1v95
``zaurak_ics_<corner>.spef``           extracted parasitics at the same corners
====================================== ==========================================

2 Outline and pins
==================

2.1 Outline
-----------

The outline was fixed at RTL freeze and is set in the flow's settings. The
floorplan check holds every database to it within 5 nm, and it passes all
88 of its items on the final database of r08. The outline's figures are
below.

=========================== ===========================================
Item                        Value
=========================== ===========================================
die                         2,718.75 x 1,706.72 um (4,640,145 um2),
                            origin at (0, 0)
core                        2,698.36 x 1,683.68 um at (10.12, 10.88) um
signal and clock routing    met1 to met4
power grid                  met4 straps north to south, met5 straps
                            east to west over the whole core
utilization                 49.6% of the core, cells and SRAMs (r10)
placed cells                82,083, of which 5,645 antenna diodes (r10)
=========================== ===========================================

Met1 to met5 are all in use over the outline, so chip-level signals are
routed around the block and not across it.

2.2 Pins
--------

The signal pins lie on two edges, as listed below. The north and east edges
carry no signal pins. Positions are pin centres, measured on the final
database of r07 (RTL 2829112). They follow from the flow's settings alone,
so r08, built by the same floorplan script on the same outline, has the
same pins. The views check of r08 finds all 292 LEF pins on its layout.

======== ===== ======= ============= ======== ==========================================
Edge     Pins  Layer   Size (um)     Pitch    Span of centres
======== ===== ======= ============= ======== ==========================================
west     64    met3    1.0 x 0.30    6.8 um   y = 41.14 to 469.54 um
south    226   met2    0.28 x 1.0    9.2 um   x = 324.53 to 2,394.53 um, centred
======== ===== ======= ============= ======== ==========================================

On the west edge the pins run from south to north in the order below, each
bus from bit 0 upward.

========= ====================================================== ===============
Pins      Ports                                                  First y (um)
========= ====================================================== ===============
0 to 3    ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``    41.14
4 to 11   ``reg_addr[0]`` to ``reg_addr[7]``                     68.34
12 to 27  ``reg_wdata[0]`` to ``reg_wdata[15]``                  122.74
28        ``reg_ack``                                            231.54
29 to 44  ``reg_rdata[0]`` to ``reg_rdata[15]``                  238.34
45 to 47  ``clk``, ``rst_n``, ``scan_en``                        347.14
48 to 55  ``scan_in[0]`` to ``scan_in[7]``                       367.54
56 to 63  ``scan_out[0]`` to ``scan_out[7]``                     421.94
========= ====================================================== ===============

The south pins follow the front-end block's order from west to east:
``rx_valid``, then the receive bits with the element innermost, then the
transmit bits likewise, then ``tx_valid``. The full order is given in
zaurak-ics interfaces, section 9.3.

3 Power
=======

3.1 Connection
--------------

The cells' VPWR and VGND and the SRAMs' vccd1 and vssd1 join two supply
nets, VPWR and VGND. Each met5 strap is 1.6 um wide, with a pitch of
27.2 um per net, and ends in a pin of 4.0 x 1.6 um on met5 at the west
edge (x = 0) and at the east edge (x = 2,718.75 um). The chip's grid must
abut these pins on both edges, because they are the only supply entries and
the sources of the block's drop analysis. Their positions are listed below
as strap centres.

====== ============== ============================== ==========================
Net    Pins per edge  Strap centres, y (um)          Step
====== ============== ============================== ==========================
VGND   62             24.48 to 1,683.68              27.2 um
VPWR   61             38.08 to 1,670.08              27.2 um
====== ============== ============================== ==========================

3.2 Current and drop
--------------------

The block's supply current and static drop are judged at ss_100C_1v60 with
the activity of the sustained workload, and the supplies are fed at the
met5 strap ends. The first column below is the full sign-off run of the
signed-off layout (r10, rebuilt from its sources and signed off again at
commit 61e1919, ``build/signoff_base_r12``). The second is the full sign-off
run of r08 (commit 2bc6f79), kept for comparison. The SRAMs have a
typical-only model, and each counts at the specification's 8 mW plus its
Liberty power, so every figure here is an estimate.

================================ ================== ==================
Item                             r10                r08
                                 (61e1919)          (2bc6f79)
================================ ================== ==================
corner                           ss_100C_1v60       ss_100C_1v60
supply                           1.60 V             1.60 V
power, whole block               127.6 mW           127.6 mW
of which SRAMs                   87.2 mW            87.2 mW
of which clock network           12.9 mW            12.8 mW
internal power                   42.8 mW            42.8 mW
switching power                  20.2 mW            20.2 mW
leakage power                    0.49 mW            0.49 mW
current per net                  80 mA              80 mA
worst static drop, VPWR          8.09 mV, 0.506%    8.10 mV, 0.506%
worst static drop, VGND          8.36 mV, 0.522%    8.36 mV, 0.523%
largest current in one segment   3.8 mA             3.8 mA
================================ ================== ==================

The current per net is the block's power over the supply. The largest
segment current is the greater of the two nets' figures in the drop
analysis's segment currents (``ir/VPWR.current.csv`` and
``ir/VGND.current.csv`` of the run; 3.1 and 3.8 mA in r10). The internal, switching and leakage rows are the Liberty
power of the cells and SRAMs together, and the specification's 8 mW for
each of the eight stores (64 mW) adds to their sum to give the total.

The block's drop counts from the strap ends, and the chip's drop up to those
ends adds to it. Of a 3% budget from the chip's supply to the cells, the
block takes 0.52% at ss on its worse net (VGND, r10), so 2.48% (39.6 mV at
1.60 V) remains for the chip's grid up to the strap ends. The block's own limit is
3%, so the chip must budget against the measured figure and take the new
one from each sign-off run.

4 Clocks and resets
===================

4.1 Clocks
----------

The two clocks have no phase relation. Every crossing between them is made
inside the block by two-stage synchronizers and held data, so the chip needs
no constraint between them. Their periods in the two modes are below.

=========== ========= ============ ============ ====================================
Clock       Pin edge  ``func``     ``shift``    Serves
=========== ========= ============ ============ ====================================
``clk``     west      13.333 ns    50 ns        the datapath, the SRAMs, the control
                                                registers, scan chains 0 to 6
``reg_clk`` west      40 ns        50 ns        the register-port side of the
                                                handshake, scan chain 7. Runs at
                                                10 to 25 MHz and may stop between
                                                transfers, once ``reg_ack`` has
                                                fallen
=========== ========= ============ ============ ====================================

Port budgets count from the mean clock arrival at the block's registers, so
the chip balances the front-end block's clock and the host's clock to the
arrivals below. They are the means over the port registers in the sign-off
run of r10 (commit 3e11de7), whose tree has local clock-pin buffers and
its clock gates at the roots of their trees. The worst clock-pin slew at
tt_025C_1v80 is 107 ps against the limit of 150 ps.

=========== ============= ============= =============
Clock       ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=========== ============= ============= =============
``clk``     5.590 ns      3.129 ns      2.060 ns
``reg_clk`` 1.035 ns      0.582 ns      0.400 ns
=========== ============= ============= =============

The groups of ``clk`` do not arrive together. Their mean insertion delays
at ss_100C_1v60, from ``make clock-report`` on r10, are listed below.

=============== ====== ==============
Group           Pins   Mean insertion
=============== ====== ==============
lane 0          327    5.497 ns
lane 1          327    5.410 ns
lane 2          327    5.877 ns
lane 3          327    5.831 ns
band            4,022  5.564 ns
stores          16     6.156 ns
=============== ====== ==============

The port registers of ``clk`` spread up to 0.466 ns from their mean at ss,
against a bound of 0.5 ns (the earliest is ``tx_valid`` in the band). In
r08 lane 3's registers came 0.621 ns late behind a clock gate that stood
190 um from its tree's root, which the tree stage now moves to the root.

4.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Each is asserted asynchronously, may be asserted alone at any time,
and is released through a two-stage synchronizer of its own domain. Each
must stay low for at least two cycles of its own clock while that clock
runs, because all other registers take the reset synchronously. A core
reset is followed by a clear pass of 256 cycles. In ``shift`` both resets
are held high. What each reset does alone is specified in zaurak-ics
interfaces, section 6.

5 Scan
======

The chains use the kit's mux-D scan flops and are stitched by placement
after global placement, so their lengths can change by a flop or two with
each layout. ``scan_en`` high selects shift and opens every clock gate,
and both clocks then run at 50 ns (20 MHz). The chains of r08 are listed
below. Their lengths are those of r07, and ``make scan-shift`` passes
through all eight of them on the final netlist of r08.

======= =========== ======= =================================================
Chain   Clock       Flops   Ports
======= =========== ======= =================================================
0       ``clk``     761     ``scan_in[0]``, ``scan_out[0]``
1       ``clk``     761     ``scan_in[1]``, ``scan_out[1]``
2       ``clk``     762     ``scan_in[2]``, ``scan_out[2]``
3       ``clk``     761     ``scan_in[3]``, ``scan_out[3]``
4       ``clk``     762     ``scan_in[4]``, ``scan_out[4]``
5       ``clk``     761     ``scan_in[5]``, ``scan_out[5]``
6       ``clk``     762     ``scan_in[6]``, ``scan_out[6]``
7       ``reg_clk`` 47      ``scan_in[7]``, ``scan_out[7]``
======= =========== ======= =================================================

The 5,377 flops load in 762 shift cycles, 38.1 us at 20 MHz. No chain mixes
clocks, so the tester drives both clocks while shifting. No chain ends on
the first stage of a synchronizer, and the SRAMs are in no chain.

6 Timing at the boundary
========================

The budgets below are those of the functional and shift constraints. Each
counts from the mean clock arrival of section 4.1 at every corner, and every
minimum delay is 0 ns.

=================== =========== ======== ======== ====== ======= ==================================
Interface           Clock       Input    Output   Mode   Left    Ports
                                (max)    (max)           inside
=================== =========== ======== ======== ====== ======= ==================================
receive             ``clk``     5.3 ns            func   7.6 ns  ``rx_valid``, ``rx_i``, ``rx_q``
transmit            ``clk``              6.0 ns   func   6.9 ns  ``tx_valid``, ``tx_i``, ``tx_q``
register port       ``reg_clk`` 18 ns    18 ns    func   21.6 ns ``reg_req``, ``reg_we``,
                                                                 ``reg_addr``, ``reg_wdata``,
                                                                 ``reg_ack``, ``reg_rdata``
scan, chains 0-6    ``clk``     5.333 ns 5.333 ns func   7.6 ns  ``scan_en``, ``scan_in[6:0]``,
                                                                 ``scan_out[6:0]``
scan, chain 7       ``reg_clk`` 16 ns    16 ns    func   23.6 ns ``scan_in[7]``, ``scan_out[7]``
core reset          ``clk``     0 ns              func           ``rst_n``
port reset          ``reg_clk`` 18 ns             func           ``reg_rst_n``
shift               the port's  20 ns    20 ns    shift  29.6 ns every port but the clocks
=================== =========== ======== ======== ====== ======= ==================================

The column left inside is the period less the budget and the 0.4 ns of setup
uncertainty. Every input is taken as driven by a sky130_fd_sc_hd__buf_2 and
every output as loaded with 20 fF. The reset inputs reach only their
synchronizers and are bounded to one period of their own clock, and
``scan_en`` into the ``reg_clk`` chain is bounded to 13.333 ns, both without
a hold check. The constraints also set 0.4 ns of setup and 50 ps of hold
uncertainty, 5% derates on cells and nets (10% on the SRAMs), a maximum
transition of 0.75 ns and a maximum fanout of 20.

7 Registers
===========

The host reaches the block through the register port, a four-phase
handshake on ``reg_clk`` with an 8-bit address and 16-bit data. The
register map, field encodings and reset values are given in zaurak-ics
interfaces, section 5, and the outcome of requests that meet in
section 7 of the same document. The design identifier at 0x00 reads
0x7A01. A nonzero limit written to CLAMP (0x04) reads back as 0 in the base
revision and as written in the clamped one, which tells the revisions
apart.

8 Revisions and builds
======================

8.1 Base
--------

The base revision is the frozen RTL (commit 2829112) built by the flow from
a clean checkout. Its make targets are below.

================= ==============================================================
Target            Result
================= ==============================================================
``make flow``     the layout through clock tree, routing and fill to
                  ``build/flow/6_final.gds``
``make views``    the hand-off views of section 1 in ``build/flow/handoff``
``make signoff``  the flow, the views, the full sign-off run and the project's
                  own checks
================= ==============================================================

8.2 Clamped
-----------

The clamped revision adds the CLAMP register (0x04) and the clamp on the
adaptation error, as an ECO on the routed base. The base RTL and scripts
stay as they are. The RTL change lives as a patch in ``eco/`` that make
applies to a copy, and the ECO scripts work on the base's final database,
so the stores, pins, grid and clock tree stay where the base has them. The
targets of the function are below.

======================== =====================================================
Target                   Result
======================== =====================================================
``make eco-rtl``         the patched RTL in ``build/eco/src``
``make eco-lint``        the patched RTL elaborated with the bench and by
                         Yosys
``make eco-cases``       the clamped revision's cases from the model
``make eco-check-cases`` the committed clamped cases checked against the model
``make eco-bench``       the sign-off bench on the patched RTL
``make eco-function``    the sign-off function groups on the patched RTL
======================== =====================================================

The layout of the clamped revision is built into ``build/eco/flow`` by the
targets below, from the base's ``build/flow/6_final.odb`` (``ECO_BASE``
selects another base folder).

============================= ================================================
Target                        Result
============================= ================================================
``make eco-synth``            the patched RTL synthesized by the base's recipe
``make eco-patch``            the changed cones found against the base's
                              database
``make eco-place``            the new cells placed with every base cell
                              locked, new flops on existing clock-gate leaves
                              and scan chains
``make eco-route``            the ECO's nets and the base's nets near the
                              new cells routed again on met1 to met4 with
                              new guides, in two sessions (guides, then
                              detailed route and antenna rounds)
``make eco-finish``           the route's extraction, the repair on it
                              (``flow/eco_repair.tcl``: sizing, fanout and
                              cannot-grow buffers, setup steps, hold), the
                              route of its changed nets by
                              ``flow/eco_route.tcl``, then fill, final
                              database and GDS by the flow's rules
``make eco-repair-report``    timing and limits of the repaired route on
                              its extraction
``make eco-views``            the clamped revision's hand-off views
``make eco``                  the layout, its picture, the frozen-item check
                              and the scan shift simulation
``make eco-checks``           the project's own checks of the clamped
                              revision: four-state simulation of the patched
                              RTL, scan shift, bench figures, floorplan,
                              clock report, views and frozen items
``make eco-signoff-layout``   the sign-off layout, logic and frozen groups
============================= ================================================

``make signoff`` builds both revisions and runs the full sign-off of each
side by side (``build/signoff_full`` for the base, ``build/signoff_clamp``
for the clamped revision), then the own checks of each.

These targets were developed on the routes of r07 and r08. On the
signed-off base, rebuilt at commit 61e1919, the ECO places 308 cells (290
logic cells and 18 flops) and removes 37; its cells under 1 ns of setup
slack stay beside stage E and the others go where the fill stays under
0.45. Base cells that the placement's local repair sizes keep their place
where their row has room and their old size where not, so the placement
moves no base cell (r14: 13 sized in place, 12 sizes undone).

``make eco-route`` releases the base's signal nets within 15 um of an ECO
cell (``ECO_ROUTE_RELEASE``: ``none``, ``region`` or ``all``), gives every
net new guides by one global route (``ECO_ROUTE_GUIDES``: ``fresh`` or
``incremental``) and routes the released and the ECO's nets in detail;
clock nets and all other signal nets keep the base's wires. Every standing
cell is locked while the antenna repair places its diodes. In r14 it
routed 3,290 nets to 0 markers in seven iterations, and three antenna
rounds added 362 diodes and left 0 antenna nets. ``make eco-finish`` then
repairs on that route's extraction (setup -5.564 ns before it) and routes
the 854 nets that the repair changed the same way (7,406 nets with the
region, 0 markers, 406 diodes, 0 antenna nets); setup at ss came to
-0.419 ns at sign-off (runs/eco_clamp_trial.rst, sections 12 and 13).

The clamped revision is signed off. In run r18 (layout of commit af35e7f,
``make signoff`` at b2e276e) the ECO's route is repaired in three rounds:
the first on the first route's extraction, routed with the base's nets
near its changed cells released; the second and third on the previous
round's extraction, routing only their own changed nets with incremental
guides, and giving a base scan flop's far loads to a buf_8 beside it.
Its sign-off gives ``SIGNOFF PASS zaurak_ics-clamp: 30 passed``: setup
+0.216 ns at ss, hold +0.056 ns at ff, no pin over a slew, capacitance or
fanout limit, the frozen items, the size goal (389 cells added or moved
against 400), routing, antennas, DRC, LVS, equivalence and gate
simulation (runs/eco_clamp_trial.rst, section 17). Its hand-off views
are written, with the same coverage as the base's (the timing model row
of section 9). Its sign-off and release runs are in doc/release.rst.

9 Known limitations
===================

The limitations known at hand-off are listed below. Each sign-off miss
stands with its figure in the pending list of the sign-off configuration;
at run r18 that list is empty.

=============================== ===============================================
Limitation                      State
=============================== ===============================================
sign-off                        r10 (commit 3e11de7, and rebuilt at
                                61e1919): SIGNOFF PASS for the base
                                revision, 29 groups passed; again in r18
                                (``make signoff`` at b2e276e), with the
                                clamped revision's SIGNOFF PASS (30 groups)
setup and hold                  setup +0.070 ns at ss, the worst in ``func``
                                and ``shift``; hold +0.053 ns at ff (r10)
port-register skew              0.467 ns at ss against 0.5 ns (r10), so the
                                mean arrival of section 4.1 holds within
                                0.033 ns of margin
SRAM model                      typical timing view only, used at every
                                corner with a 10% derate. Read data follow the
                                falling edge. SRAM timing, power and the drop
                                are estimates.
timing model                    checked on the views of r10 by ``make
                                check-views``, which passes 34 of 34 items.
                                The LEF's size and all 292 pins agree with
                                the layout, and the setup of 8 inputs and the
                                clock-to-output delay of 7 outputs at ss
                                agree with the level's own timing. The
                                model's delays carry no derate, where the
                                level's sign-off takes 5%. Hold arcs and the
                                other corners were not compared.
cell count                      64,730 cells at synthesis against an estimate
                                of 37,000, and 82,083 placed in r10's final
                                database (5,645 antenna diodes, buffers and
                                clock cells counted in it)
power                           127.6 mW on the workload at ss_100C_1v60
                                (r10) against the specification's estimate
                                of about 112 mW
``tx_i``, ``tx_q``              no reset. Unknown after power-up until the
                                clear pass that follows the first core reset
                                zeroes them.
clamped revision                signed off in run r18 (SIGNOFF PASS, 30
                                groups): setup +0.216 ns at ss, hold +0.056
                                ns at ff, 389 of 400 cells added or moved
                                (section 8.2, doc/release.rst). Its figures
                                rest on the same typical-only SRAM model.
                                Its layout was made by a checkout whose
                                build folder held the ECO's route of r17a;
                                the chain was last run from an empty folder
                                in r15 (runs/eco_clamp_trial.rst, section 14)
=============================== ===============================================
