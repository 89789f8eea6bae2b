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

This document describes the layouts of run r21
(runs/r21_make_signoff.rst), built by one ``make signoff`` from a clean
checkout of commit d820912, which signed off each revision with ``signoff
run --record`` and ran the project's own checks of both; they pass. The
verdicts of r21 are below.

.. code-block:: text

   SIGNOFF PASS zaurak_ics-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS zaurak_ics-clamp: 30 passed; not applicable: rebuilt, levels, faults, record

Every layout figure below names the run it comes from. Figures that rest
on the SRAM's typical-only model (its timing at ss and ff, its power and
the drop that follows from it) are estimates.

The hand-off views are built by ``make views`` into ``build/flow/handoff``.
Those delivered are the views of r21, listed below.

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
floorplan check holds every database to it within 5 nm. On the final
database of r21 the check passes all 88 of its items, the outline's among
them. The outline's figures are below.

=========================== ===========================================
Item                        Value
=========================== ===========================================
die                         2,718.75 x 1,706.72 um (4,640,145 um2),
                            origin at (0, 0)
core                        2,698.36 x 1,683.68 um at (10.12, 10.88) um
signal and clock routing    met1 to met4
power grid                  met4 straps north to south, met5 straps
                            east to west over the whole core
utilization                 49.7% of the core, cells and SRAMs (r21)
placed cells                82,613, of which 6,040 antenna diodes (r21)
=========================== ===========================================

Met1 to met5 are all in use over the outline, so chip-level signals are
routed around the block and not across it.

2.2 Pins
--------

The signal pins lie on two edges, as listed below. The north and east edges
carry no signal pins. Positions are pin centres in the LEF of r21. They
follow from the flow's settings alone, and the views check of r21 finds all
292 LEF pins on its layout.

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
met5 strap ends. The figures below come from the base revision's full
sign-off run of r21 (``build/signoff_full``). The SRAMs have a typical-only
model, and each counts at the specification's 8 mW plus its Liberty power,
so every figure here is an estimate.

================================ ==================
Item                             r21
================================ ==================
corner                           ss_100C_1v60
supply                           1.60 V
power, whole block               127.4 mW
of which SRAMs                   87.2 mW
of which clock network           12.7 mW
internal power                   42.7 mW
switching power                  20.2 mW
leakage power                    0.49 mW
current per net                  80 mA
worst static drop, VPWR          8.09 mV, 0.505%
worst static drop, VGND          8.35 mV, 0.522%
largest current in one segment   3.8 mA
================================ ==================

The current per net is the block's power over the supply. The largest
segment current is the greater of the two nets' figures in the drop
analysis's segment currents (``ir/VPWR.current.csv`` and
``ir/VGND.current.csv`` of the run, 3.1 and 3.8 mA in r21). The
internal, switching and leakage rows are the Liberty power of the cells and
SRAMs together, and the specification's 8 mW for each of the eight stores
(64 mW) adds to their sum to give the total.

The block's drop counts from the strap ends, and the chip's drop up to those
ends adds to it. Of a 3% budget from the chip's supply to the cells, the
block takes 0.52% at ss on its worse net (VGND, r21), so 2.48%
(39.7 mV at 1.60 V) remains for the chip's grid up to the strap ends. The
block's own limit is 3%, so the chip must budget against the measured
figure and take the new one from each sign-off run.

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

Port budgets count from the mean clock arrival at the block's port
registers, so the chip balances the front-end block's clock and the host's
clock to the arrivals below. They are the means over the port registers in
the clock report of r21 (``make clock-report``), and the sign-off's clocks
group of r21 gives means within 0.005 ns of them. The worst clock-pin slew at
tt_025C_1v80 in the same report is 110 ps at a register and 86 ps at a
store, against the limit of 150 ps.

=========== ============= ============= =============
Clock       ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=========== ============= ============= =============
``clk``     5.774 ns      3.215 ns      2.106 ns
``reg_clk`` 1.037 ns      0.584 ns      0.401 ns
=========== ============= ============= =============

The groups of ``clk`` do not arrive together. Their mean insertion delays
at ss_100C_1v60 in the clock report of r21 are listed below.

=============== ====== ==============
Group           Pins   Mean insertion
=============== ====== ==============
lane 0          327    5.672 ns
lane 1          327    5.813 ns
lane 2          327    6.085 ns
lane 3          327    6.099 ns
band            4,022  5.728 ns
stores          16     6.302 ns
=============== ====== ==============

The port registers of ``clk`` spread up to 0.421 ns from their mean at ss
in the clock report of r21, against a bound of 0.5 ns, and none lies
outside it. The earliest are registers of the frame sequencer in the band
(``tail_count[5]``, ``tail_count[4]`` and ``write_index[5]``, 5.354 ns).
The sign-off's clocks group of r21 measures 0.422 ns from a mean of
5.777 ns. At tt and ff the spread is 0.238 and 0.138 ns. The port
registers of ``reg_clk`` spread 0.012 ns at ss against their bound of
1.2 ns.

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
and both clocks then run at 50 ns (20 MHz). The chains of r21 are listed
below, from the flow's scan report.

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

The floorplan check traces every chain of r21's final database from
``scan_in`` to ``scan_out``, each on one clock. It also follows ``scan_en``
back from each scan flop through buffers and finds it at all 5,377. The
scan shift simulation (``make scan-shift``) shifts 826 pseudo-random bits
through every chain of r21's final netlist and sees each come out after
exactly as many cycles as the chain has flops.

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

The base revision is the RTL frozen at commit 2829112, changed since by
commit 5d48a27, which blocks the transmit load during a core reset. It is
built by the flow from a clean checkout. Its make targets are below.

================= ==============================================================
Target            Result
================= ==============================================================
``make flow``     the layout through clock tree, routing, the route ECO in two
                  rounds on the route's extraction (the second also puts delay
                  cells ahead of early clock pins of ``clk``) and fill to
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

The ECO places its new cells with every base cell locked. Its cells under
1 ns of setup slack stay beside stage E and the others go where the fill
stays under 0.45. A base cell that the placement's local repair sizes keeps
its place where its row has room and its old size where not, so the
placement moves no base cell.

``make eco-route`` releases the base's signal nets within 15 um of an ECO
cell (``ECO_ROUTE_RELEASE``: ``none``, ``region`` or ``all``), gives every
net new guides by one global route (``ECO_ROUTE_GUIDES``: ``fresh`` or
``incremental``) and routes the released and the ECO's nets in detail.
Clock nets and all other signal nets keep the base's wires. Every standing
cell is locked while the antenna repair places its diodes.

``make eco-finish`` repairs the route in three rounds, each on the previous
route's extraction with the constraints read again on it, so that the port
budgets count from the extracted clock arrivals. Setup sizing tries each
stage of a failing path a step up and a step down and keeps a step only
where the endpoint gains, and hold is mended in these rounds alone, with
one delay cell per endpoint. The first round routes its changed nets with
the base's nets near them released. The second and third route only their
own changed nets with incremental guides, give a base flop's far loads to
a buf_8 beside it and mend slews over 0.73 ns. A setup step is kept only
where no more pins are over the slew or capacitance limit and the cell's
own nets get no worse slew over the round's limit. Each net that the
second and third rounds route is made again before their incremental
global route, so that its guides follow its pins as they stand; a pin
that lies more than a gcell off its net's guides, or a router marker left
after the route, stops the stage.

The clamped layout of r21 is built on the base of r21. Its ECO adds 351
cells and moves 32, 383 of the 400 that the goal allows, resizes 219 and
removes 30. At sign-off it has setup +0.037 ns at ss and hold +0.025 ns at
ff, no pin over the slew, capacitance or fanout limits, 0 shorts, DRC 0
and LVS clean, and gives ``SIGNOFF PASS zaurak_ics-clamp: 30 passed``.
``make eco-views`` writes its hand-off views with the same coverage as the
base's (the timing model row of section 9).

9 Known limitations
===================

The limitations known at hand-off are listed below. The pending list of
the sign-off configuration was empty when the sign-offs of r21 ran, so a
miss of any limit would have failed its sign-off.

=============================== ===============================================
Limitation                      State
=============================== ===============================================
sign-off                        one ``make signoff`` from a clean checkout
                                of d820912 (r21) gives ``SIGNOFF PASS`` for
                                both revisions, 29 and 30 groups passed,
                                and the own checks of both pass. The
                                release runs at adc4259 on those layouts
                                give ``SIGNOFF PASS``, 30 and 31 groups
                                (release 2.0, release notes).
setup and hold                  base: setup +0.051 ns at ss, the worst in
                                ``func`` and ``shift``, and hold +0.029 ns at
                                ff. Clamped: +0.037 ns and +0.025 ns
                                (r21).
own checks                      both revisions, r21: the clock report passes
                                at ss, tt and ff, the floorplan check passes
                                all 88 items, and the views check (34 of
                                34), the four-state simulation, the scan
                                shift simulation and the bench figures pass;
                                the clamped revision's frozen items pass.
SRAM model                      typical timing view only, used at every
                                corner with a 10% derate. Read data follow the
                                falling edge. SRAM timing, power and the drop
                                are estimates.
timing model                    checked on the views of r21 by ``make
                                check-views``, which passes 34 of 34 items.
                                The LEF's size and all 292 pins agree with
                                the layout, and the setup of 8 inputs and the
                                clock-to-output delay of 7 outputs at ss
                                agree with the level's own timing. The
                                model's delays carry no derate, where the
                                level's sign-off takes 5%. Hold arcs and the
                                other corners were not compared.
cell count                      64,730 cells and the 8 SRAMs at synthesis
                                (64,738 instances in the synthesis report of
                                r21) against an estimate of 37,000,
                                and 82,613 placed in r21's final database
                                (6,040 antenna diodes, buffers and clock
                                cells counted in it)
power                           127.4 mW on the workload at ss_100C_1v60
                                (r21) against the specification's estimate
                                of about 112 mW
``tx_i``, ``tx_q``              no reset. Unknown after power-up until the
                                clear pass that follows the first core reset
                                zeroes them.
clamped revision                in r21 its sign-off gives setup +0.037 ns at
                                ss, hold +0.025 ns and 383 of 400 cells
                                added or moved (section 8.2). Its figures
                                rest on the same typical-only SRAM model.
=============================== ===============================================
