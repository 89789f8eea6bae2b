..
   =====================================================================
   interface.rst  zaurak-ics ports, registers and integration
   =====================================================================

#####################
zaurak-ics interfaces
#####################

1 Design
========

zaurak-ics takes one set of four complex receive samples with each accepted
receive strobe and returns one set of four complex transmit samples, with
one transmit strobe, 267 core cycles later. Frames can follow each other
every 256 cycles of the 75 MHz core clock. A host configures and watches
the core through a register port with a four-phase handshake on its own
10 to 25 MHz clock, which is asynchronous to the core clock. Each clock
domain has its own reset. Every fact below is taken from the specification,
which is cited by section.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface, as in the specification,
section 7. The last column gives the state of each output while the reset
of its domain is asserted.

=============== ===== ===== =========== ====== ==================== =====================
Port            Dir   Width Clock       Edge   Function             In reset
=============== ===== ===== =========== ====== ==================== =====================
``clk``         in    1                 west   core clock
``rst_n``       in    1     async       west   core reset, low
``reg_clk``     in    1                 west   register port clock
``reg_rst_n``   in    1     async       west   register port reset,
                                               low
``reg_req``     in    1     ``reg_clk`` west   request
``reg_we``      in    1     ``reg_clk`` west   write (1), read (0)
``reg_addr``    in    8     ``reg_clk`` west   register address
``reg_wdata``   in    16    ``reg_clk`` west   write data
``reg_ack``     out   1     ``reg_clk`` west   acknowledge          0 (port reset)
``reg_rdata``   out   16    ``reg_clk`` west   read data            0 (port reset)
``scan_en``     in    1                 west   scan enable, 0 in
                                               functional mode
``scan_in``     in    8     chain's     west   chain inputs, chain
                                               7 on ``reg_clk``
``scan_out``    out   8     chain's     west   chain outputs        last flop of the
                                                                    chain
``rx_valid``    in    1     ``clk``     south  receive strobe
``rx_i``        in    48    ``clk``     south  receive I, element
                                               ``e`` in bits
                                               ``12e+11:12e``
``rx_q``        in    48    ``clk``     south  receive Q
``tx_valid``    out   1     ``clk``     south  transmit strobe      0 (core reset)
``tx_i``        out   64    ``clk``     south  transmit I, element  held, unknown after
                                               ``e`` in bits        power-up
                                               ``16e+15:16e``
``tx_q``        out   64    ``clk``     south  transmit Q           as ``tx_i``
=============== ===== ===== =========== ====== ==================== =====================

Samples are two's complement, 12-bit Q1.11 on receive and 16-bit Q1.15 on
transmit (the specification, section 2). Outputs reach their reset state at
the first rising edge of their clock after the reset is asserted, because
every register other than the synchronizers resets synchronously (the
specification, sections 5.4 and 10.1). ``tx_i`` and ``tx_q`` have no reset.
They change only in a cycle in which ``tx_valid`` is high or when the clear
pass zeroes the transmit set in its first cycle (the specification,
section 7). Until the chains are stitched, ``scan_out`` is driven low.

2.2 Port timing
---------------

Budgets count from the mean clock arrival at the port registers (the
specification, section 9.5). They are listed below.

=============== ============ ============== ============== ==========
Interface       Clock        Input delay    Output delay   Modes
                             min / max      min / max
=============== ============ ============== ============== ==========
receive         ``clk``      0 / 5.3 ns                    ``func``
transmit        ``clk``                     0 / 6.0 ns     ``func``
register port   ``reg_clk``  0 / 18 ns      0 / 18 ns      ``func``
scan            the chain's  0 / 40% of     0 / 40% of     both
                clock        the period     the period
other ports     both         0 / 20 ns      0 / 20 ns      ``shift``
=============== ============ ============== ============== ==========

Each input is driven by a sky130_fd_sc_hd__buf_2 and each output sees
20 fF. ``clk`` runs at 13.333 ns and ``reg_clk`` at 40 ns in ``func``, and
both at 50 ns in ``shift``. Every register samples on the rising edge, and
an input is sampled at the edge that ends the cycle it is driven in (the
specification, sections 4.1 and 9.1).

3 Sample interface
==================

3.1 Normal operation
--------------------

A receive strobe is ``rx_valid`` high in a cycle. An accepted strobe takes
``rx_i`` and ``rx_q`` in the same cycle, increments FRAMES and starts a
frame. Counting the strobe's cycle as ``f = -3``, the frame runs from
``f = -2`` to ``f = 255`` and its tail from ``f = 256`` to ``f = 319``
(the specification, section 4.4). The events that the ports
and registers show are listed below.

========== ===================================================================
``f``      Event
========== ===================================================================
-3         strobe accepted, receive samples taken, FRAMES incremented
-2         waiting writes applied, except a stopping CONTROL write
-1         coefficient path copies adapt and step_c
253        a strobe here starts the next frame back to back
263        beamformer copies DONOR, STEER, step_b and steer_adapt
264        ``tx_valid`` high for one cycle, ``tx_i`` and ``tx_q`` show the
           transmit set
299        new weights loaded, read from WEIGHT from cycle 300
319        last cycle of the tail
========== ===================================================================

A strobe accepted in cycle ``c`` gives ``tx_valid`` in cycle ``c + 267``,
and no other cycle has ``tx_valid`` high (the specification, section 4.6).
The transmit samples then hold until the next transmit strobe. With a
strobe in every ``f = 253``, frames start every 256 cycles.

3.2 Strobe outcomes
-------------------

Each strobe is accepted, dropped or ignored, by the state of the core in
its cycle (the specification, section 5.1). The core is ready when it is in
neither a reset nor a clear pass. The outcomes are listed below in the
order in which they are decided.

====================================================== =========== ===========
State in the strobe's cycle                            Outcome     Overrun
====================================================== =========== ===========
core reset or clear pass                               ignored     unchanged
run bit clear                                          ignored     unchanged
a stopping CONTROL write is seen (4.4 Writes)          dropped     set
a frame runs and is not in ``f = 253``                 dropped     set
no frame runs (idle, or a tail), or one in ``f = 253`` accepted    unchanged
====================================================== =========== ===========

A strobe in the tail of a frame that no strobe has followed starts a new
frame, since no frame runs in a tail. A strobe in ``f = 254`` or 255 is
dropped. Because each cycle with ``rx_valid`` high is a strobe, a strobe
held high for two cycles from idle is accepted in the first and dropped in
the second (``f = -2``). The sample buses are read only in a cycle whose
strobe is accepted.

4 Register port
===============

4.1 Handshake
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, waits for ``reg_ack``, drops ``reg_req`` and waits
for ``reg_ack`` to fall before it raises the next request. ``reg_rdata``
is valid while ``reg_ack`` is high after a read (the specification,
section 6.1). One request is in flight at a time.

4.2 Latency
-----------

The steps of one transfer are listed below, from the register behaviour in
the specification, section 6.2. A first stage of a synchronizer that misses
a change adds one cycle of its clock to the step that follows it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Step
     - Event
     - Clock
     - When
   * - 1
     - ``req_held`` sets and the fields are taken
     - ``reg_clk``
     - the first edge that samples ``reg_req`` high while ``done``,
       ``req_held`` and the synchronized acknowledge are low
   * - 2
     - ``req_seen`` rises
     - ``clk``
     - the second edge after step 1
   * - 3
     - the request is served
     - ``clk``
     - a read in the first cycle that sees it, a write when it is applied
       (4.4 Writes)
   * - 4
     - ``ack_core`` rises, and for a read the read data register loads
     - ``clk``
     - the edge that ends the serving cycle
   * - 5
     - ``reg_ack`` rises, ``reg_rdata`` loads after a read, ``req_held``
       clears
     - ``reg_clk``
     - the third edge after step 4
   * - 6
     - ``reg_ack`` falls
     - ``reg_clk``
     - the edge that samples ``reg_req`` low
   * - 7
     - ``ack_core`` falls
     - ``clk``
     - the third edge after step 5, one cycle after ``req_seen`` falls
   * - 8
     - the next request can be held
     - ``reg_clk``
     - the third edge after step 7 at the earliest, once ``reg_ack`` has
       fallen and ``reg_req`` is high again

A read, or a write applied at once, is therefore acknowledged at the third
or fourth rising edge of ``reg_clk`` after step 1, depending on the phase
of the two clocks. ``reg_rdata`` keeps the last read's value after a
write. In the first 15 core cycles after a core reset ends the core sees
no request, so step 3 comes no earlier than the 16th cycle (6.2 Core reset
alone).

4.3 Reads
---------

A read is answered in the first core cycle in which the request is seen,
with the value that the register holds in that cycle (the specification,
sections 4.1 and 5.3). Reads wait only for a core reset, so they are
served during frames, tails and the clear pass alike. Unused bits and
unused addresses read 0 (the specification, section 8).

4.4 Writes
----------

A write is applied, and only then acknowledged, by the rules below (the
specification, section 5.3). A request is seen in a cycle in which
``req_seen`` is high, ``ack_core`` is low and the core has settled after
its last reset. The core is busy while a frame, a tail, a clear pass or a
core reset runs. A CONTROL write is stopping when it sets the clear bit, or
when it writes run = 0 while run is 1, as judged in the cycle in which it
is seen.

=================== ========================================= =================
Write               Applied in                                Strobes
=================== ========================================= =================
stopping CONTROL    the first cycle in which it is seen and   refused in every
                    the core is not busy                      cycle in which it
                                                              is seen, the
                                                              applying cycle
                                                              included
any other write,    the first cycle in which it is seen and   not affected
other CONTROL       the core is not busy or a frame is in
writes included     ``f = -2``
=================== ========================================= =================

A write to CONTROL with the clear bit set starts a clear pass in the next
cycle, and its other bits are applied with it. A write to STATUS with bit 2
set clears overrun. A write to a read-only or unused address, or to CLAMP
in the base revision, is applied by the same rule and has no effect. Under
back-to-back frames, a write that does not stop the core waits at most
until the next ``f = -2``, and when the strobes stop it is applied in
``f = 320`` of the last frame at the latest. A stopping CONTROL write waits
at most until the running frame's tail or the clear pass ends, since no
frame can start while it waits. A core reset adds its own length, the 15
cycles after it and the clear pass that follows it.

4.5 Configuration copies
------------------------

Each consumer takes its own copy of the configuration at the start of its
share of a frame, so every slot of a frame sees one configuration (the
specification, section 4.5). A copy taken in cycle ``c`` sees every write
applied before ``c``. The copies are listed below.

=================================== ================= =============================
Fields                              Consumer          Copy taken
=================================== ================= =============================
adapt, step_c                       coefficient path  ``f = -1``, step_c held until
                                                      the frame's E stages end
                                                      (``f = 258``)
DONOR, STEER, step_b, steer_adapt   weight update     ``f = 263``
DONOR, STEER                        clear pass        the pass's first cycle
CLAMP (clamped revision)            coefficient path  ``f = -1``, held until the
                                                      frame's E stages end
run                                 strobe acceptance none, the register itself
=================================== ================= =============================

Under back-to-back frames, ``f = -2`` of frame ``n+1`` is ``f = 254`` of
frame ``n``. A write applied there is used by frame ``n+1``'s coefficient
path and by frame ``n``'s weight update, which copies in its ``f = 263``.
A CONTROL write that changes only adapt or steer_adapt in traffic is
applied there too, so adapt changes from frame ``n+1`` and steer_adapt from
frame ``n``'s weight update, and no strobe is lost. A write applied while
the core is idle is used by both copies of the next frame.

5 Registers
===========

5.1 Register map
----------------

All registers are 16 bits wide (the specification, section 8). The map is
below.

======= ========= ====== ========== ===========================================
Address Name      Access Reset      Contents
======= ========= ====== ========== ===========================================
0x00    ID        RO     0x7A01     design identifier
0x01    CONTROL   RW     0x0000     run, adapt, steer_adapt, clear
0x02    STATUS    RO/W1C 0x0000     ready, busy, overrun
0x03    STEP      RW     0x0088     step_c (3:0), step_b (7:4)
0x04    CLAMP     RW     0x0000     error limit (8:0), reads 0 and ignores
                                    writes in the base revision
0x08+2r DONOR I   RW     0x7FFF     real part of ``a_r``, r = 0 to 3
0x09+2r DONOR Q   RW     0x0000     imaginary part of ``a_r``
0x10+2t STEER I   RW     0x7FFF     real part of ``g_t``, t = 0 to 3
0x11+2t STEER Q   RW     0x0000     imaginary part of ``g_t``
0x18+2r WEIGHT I  RO     clear pass real part of ``w_r``
0x19+2r WEIGHT Q  RO     clear pass imaginary part of ``w_r``
0x20    FRAMES    RO     0x0000     accepted strobes, modulo 2**16
======= ========= ====== ========== ===========================================

Addresses 0x05 to 0x07 and 0x21 to 0xFF are unused. WEIGHT has no reset of
its own. The clear pass sets ``w_r`` to ``a_r >> 2`` for I and Q apart (the
specification, section 3.5), which is 0x1FFF and 0x0000 with DONOR at its
reset values. The clamped revision's CLAMP is described in section 10.

5.2 Fields
----------

The bits of CONTROL, STATUS and STEP are listed below.

========== ==== ============= ================================================
Register   Bit  Name          Meaning
========== ==== ============= ================================================
CONTROL    0    run           strobes can be accepted
CONTROL    1    adapt         coefficients adapt (the specification,
                              section 3.2)
CONTROL    2    steer_adapt   weight update steps 1 to 4 run (the
                              specification, section 3.4)
CONTROL    3    clear         write 1 to start a clear pass; reads 1 in every
                              cycle of a clear pass and is not stored
STATUS     0    ready         no core reset and no clear pass, in that cycle
STATUS     1    busy          a frame, tail, clear pass or core reset runs, in
                              that cycle
STATUS     2    overrun       sticky, set by a dropped strobe, cleared by a
                              write of 1 or a core reset
STEP       3:0  step_c        coefficient step shift
STEP       7:4  step_b        beamformer step shift
========== ==== ============= ================================================

Ready and busy are live, so STATUS reads 0x0002 during the clear pass that
follows a core reset and 0x0001 once it ends with no frame running. CONTROL
reads 0x0008 during that pass.

5.3 Values in particular cycles
-------------------------------

A register loaded in cycle ``c`` shows its new value from ``c + 1`` (the
specification, section 4.1), which decides the reads below.

============================================ ===================================
Read served in                               Returns
============================================ ===================================
the cycle of an accepted strobe              FRAMES before the increment
the cycle of a dropped strobe                overrun as it was, set from the
                                             next cycle
``f = 299`` of a weight update               WEIGHT before the update, the new
                                             weights from ``f = 300``
``f = -3`` of a frame started from idle      STATUS busy = 0, busy = 1 from
                                             ``f = -2``
the cycle in which a write is applied        cannot occur, since the write holds
                                             the port
============================================ ===================================

6 Resets
========

6.1 Reset release
-----------------

Each reset is asserted asynchronously and released through a two-stage
reset synchronizer in its own domain, and must be held low for at least
two cycles of its own clock with that clock running (the specification,
sections 5.4 and 10.1). The domain leaves reset at the second rising edge
of its clock after the reset input rises, or the third when the first stage
misses the release.

6.2 Core reset alone
--------------------

A core reset returns the configuration registers to their reset values,
resets FRAMES and overrun, abandons any frame and tail and holds
``tx_valid`` low. No strobe is accepted in it. The clear pass follows in
the first cycle after the reset ends and lasts 256 cycles (the
specification, sections 5.2 and 5.4). The core sees no register request in
the first 15 cycles after the reset ends. A request in flight then ends as
listed below (the specification, section 6.2). The host sees exactly one
``reg_ack`` in every case. The register-port side, ``reg_ack`` and
``reg_rdata`` are not reset.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request when the core reset arrives
     - Outcome
   * - not yet served
     - served from the 16th cycle after the reset. A write waits for the
       end of the clear pass.
   * - served, and the acknowledge sampled by the register port's
       synchronizer before the reset cleared it
     - acknowledged and not served again. A read returns the value from
       before the reset. A write is undone with the rest of the
       configuration (run reads 0 after a run write).
   * - served, and the acknowledge cleared by the reset before the register
       port sampled it
     - still held, served again from the 16th cycle after the reset, and
       acknowledged then. A write is applied after the clear pass, and a
       clear write starts a second pass.

6.3 Register-port reset alone
-----------------------------

A register-port reset returns the handshake to idle, holds ``reg_ack`` and
``reg_rdata`` at 0, and leaves the configuration, the frames and the
core's outputs as they are. It withdraws the request in flight. A write
that the core had not yet applied is dropped, and one already applied
stays (the specification, sections 5.4 and 6.2). The core keeps seeing the
request until ``req_seen`` falls, two or three core edges after
``req_held`` clears, and may apply it in that time. The held fields have no
reset, and ``req_held`` stays low for at least four ``reg_clk`` edges from
the reset, so a request that the host holds through the reset, or raises
right after it, is taken only after the core has seen the old one
withdrawn.

6.4 First cycle after each reset
--------------------------------

The outcome of an access that meets the first cycle after each reset is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Outcome
   * - read held through a core reset
     - served in the 16th cycle after the reset, inside the clear pass, with
       the values of that cycle (CONTROL 0x0008, STATUS 0x0002, FRAMES 0,
       configuration at its reset values, WEIGHT as the pass set it)
   * - write held through a core reset
     - seen from the 16th cycle, but the clear pass keeps the core busy, so
       it is applied in the first cycle after the pass
   * - strobe in the first cycle after a core reset
     - ignored (clear pass), and after the pass ignored until the host sets
       run, which the reset cleared
   * - request in the first ``reg_clk`` cycle after a register-port reset
     - held at the first edge that samples ``reg_req`` high once the
       synchronized acknowledge is low, then served as usual. An
       acknowledge still high from a request served before the reset delays
       it until that acknowledge falls.

7 Where requests meet
=====================

The outcomes below cover every case in which two requests meet on one
register, port or resource. Each is decided by the cited section of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Case
     - Outcome
     - Section
   * - write other than CONTROL at a frame boundary
     - applied in ``f = -2``, used by that frame's coefficient path and,
       back to back, by the previous frame's weight update
     - 4.4, 4.5, 5.3
   * - write other than CONTROL seen after ``f = -2``
     - waits for the next frame's ``f = -2`` or for the core to go idle
     - 5.3
   * - write seen in the cycle of a strobe that starts a frame from idle
     - the core is not busy in ``f = -3``, so the write is applied there and
       used by the frame that the strobe starts
     - 4.4, 5.3
   * - host clear under back-to-back frames
     - the CONTROL write waits until the running frame's tail has drained,
       and the strobe in ``f = 253`` is dropped and sets overrun. The
       running frame completes with its transmit strobe. The pass starts the
       cycle after the write is applied, and strobes are accepted again from
       the cycle after its last cycle if run is set.
     - 5.1, 5.2, 5.3
   * - host clear while idle
     - applied in the first cycle in which it is seen. A strobe in that
       cycle is dropped (with overrun if run is set), and the pass starts
       in the next cycle.
     - 5.1, 5.3
   * - CONTROL write during a clear pass
     - waits until the pass ends. With the clear bit set it starts a second
       pass.
     - 5.3
   * - stopping CONTROL write during a tail
     - waits until the tail has drained, and strobes are refused meanwhile,
       so no new frame starts
     - 5.1, 5.3
   * - CONTROL write that changes only adapt or steer_adapt under
       back-to-back frames
     - applied in the next ``f = -2``, with no strobe refused. adapt changes
       from the next frame, steer_adapt from the running frame's weight
       update.
     - 4.5, 5.3
   * - write that waits for a boundary when the strobes stop
     - applied when the last tail has drained, in ``f = 320``
     - 5.3
   * - strobe while busy
     - as in 3.2 Strobe outcomes: ignored in a reset or clear pass, dropped with
       overrun in a running frame outside ``f = 253``, accepted in a tail
     - 5.1
   * - write to STATUS bit 2 in the cycle of an overrun
     - overrun stays set. Under traffic the write is applied only in
       ``f = -2``.
     - 5.3
   * - read of WEIGHT in ``f = 299``
     - the weights before the update
     - 4.4, 8
   * - read of FRAMES in the cycle of an accepted strobe
     - the count before the increment
     - 4.1, 4.4
   * - core reset in mid-frame
     - frame and tail abandoned, no transmit strobe for them, FRAMES reset,
       clear pass after the reset
     - 5.4
   * - core reset in mid-transfer
     - the request waits and is served from the 16th cycle after the reset,
       or served again if the reset cleared its acknowledge before the
       register port sampled it (6.2 Core reset alone)
     - 5.4, 6.2
   * - core reset while an acknowledge crosses
     - a request whose acknowledge the register port sampled completes and
       is not served again. A run write so completed is undone by the
       reset.
     - 6.2
   * - core reset while a CONTROL write waits
     - the write waits through the reset and the clear pass and is applied
       after the pass
     - 5.3, 5.4
   * - register-port reset in mid-transfer
     - the request is withdrawn. An unapplied write is dropped and an
       applied one stays. ``reg_ack`` and ``reg_rdata`` read 0.
     - 5.4, 6.2
   * - register-port reset while a write waits
     - dropped unless applied before ``req_seen`` falls. A stopping CONTROL
       write refuses strobes only while the request is still seen. A
       ``reg_req`` held high through the reset is taken as a new request
       with the fields it then has.
     - 5.3, 6.2
   * - the stores' ports
     - reads use port 1, and writes and the clear pass port 0, so no port
       takes two accesses in one cycle
     - 4.3
   * - CLAMP access in the clamped revision
     - as in 10.3 Where CLAMP accesses meet
     - 13.2

8 Scan and test
===============

The sign-off modes are ``func`` (``scan_en`` = 0) and ``shift``
(``scan_en`` = 1, both resets inactive, both clocks at 50 ns). Eight
chains of mux-D flops run from ``scan_in[c]`` to ``scan_out[c]``. Chains 0
to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``. Clock gates pass
the clock while ``scan_en`` is high (the specification, sections 7, 9.3 and
10).

9 Integration notes
===================

9.1 Clocking
------------

The chip provides ``clk`` at 75 MHz and ``reg_clk`` at 10 to 25 MHz, with
no phase relation between them, and both at 20 MHz for scan shift.
``reg_clk`` may stop between transfers, once ``reg_ack`` has fallen. Both
enter on the west edge. Port budgets count from the mean clock arrival at
the core's port registers, so the chip balances the front-end block's clock
and the host's clock to those means, which the core's timing views give.

9.2 Resets
----------

Either reset can be asserted alone at any time. Each must stay low for at
least two cycles of its own clock while that clock runs. After a core
reset the host must set CONTROL again, since run, adapt and steer_adapt
reset to 0. In shift mode both resets are held high.

9.3 South-edge pin order
------------------------

The 226 sample pins follow the front-end block's order from west to east,
evenly spaced and centred on the south edge (the specification,
section 11.3). The order is below, for each bit ``b`` and element ``e``.

============ =========================================== ==========
Pins         Ports, in order                             Count
============ =========================================== ==========
0            ``rx_valid``                                1
1 to 96      for ``b`` = 0 to 11 and ``e`` = 0 to 3,     96
             ``rx_i[12e+b]`` then ``rx_q[12e+b]``
97 to 224    for ``b`` = 0 to 15 and ``e`` = 0 to 3,     128
             ``tx_i[16e+b]`` then ``tx_q[16e+b]``
225          ``tx_valid``                                1
============ =========================================== ==========

The other 64 pins (clocks, resets, register port and scan) lie on the west
edge. The north and east edges have none.

9.4 What the chip level provides
--------------------------------

The chip level provides the items below.

* The front-end block changes ``rx_valid``, ``rx_i`` and ``rx_q`` no
  earlier than the core clock edge and settles them within 5.3 ns after
  it. It takes ``tx_valid``, ``tx_i`` and ``tx_q`` with at most 6.0 ns of
  setup before its capturing edge and no hold time after it. Both figures
  count from the mean clock arrival at the core's port registers.
* The front-end block drives one strobe cycle per sample set. Back-to-back
  sets follow every 256 cycles, with the strobe in ``f = 253``.
* The host keeps to the four-phase handshake on ``reg_clk``, with 18 ns of
  budget each way. A clear, or a CONTROL write that clears run, under
  traffic refuses the strobe in ``f = 253``, so it costs one frame and sets
  overrun. Other CONTROL writes cost no frame.
* ``scan_en`` is held at 0 in functional operation.
* Both supply nets are fed at the ends of the met5 straps on the west and
  east edges, 60 points per net on each edge. The chip's own drop up to
  those points adds to the core's, whose limit of 3% applies from them
  (the specification, section 12.3).
* Over its outline, met1 to met4 carry the core's signals and met4 and met5
  its grid, so chip-level routes pass around the core.

10 Clamped revision
===================

10.1 CLAMP
----------

The clamped revision adds one register, which limits the error that adapts
the filters (the specification, section 13). Its fields are below. Every
other register, port and timing is as in the base revision.

======= ========= ====== ========== ===========================================
Address Name      Access Reset      Contents
======= ========= ====== ========== ===========================================
0x04    CLAMP     RW     0x0000     limit ``L`` (8:0), 0 turns the clamp off;
                                    bits 15:9 read 0 and ignore writes
======= ========= ====== ========== ===========================================

With ``L`` from 1 to 511, each of the I and Q parts of every element's
error is limited to ``-L`` to ``L`` before the step shift, so the scaled
error is ``clampL(e) >> step_c`` in place of ``e >> step_c``. ``L = 1``
leaves -1, 0 or 1, and ``L = 511`` leaves -511 to 511. The cancelled
signal that the beamformer uses is not clamped, so the transmit samples
and WEIGHT change only through the coefficients of later frames. The
revision keeps ID 0x7A01. A host that needs to know the revision writes
CLAMP with a nonzero value and reads it back, since the base revision
reads 0.

10.2 When a write takes effect
------------------------------

A CLAMP write is applied by the rule for writes that do not stop the core
(4.4 Writes), and a read returns the register as it stands, from the cycle
after the write is applied. Frame ``n`` uses the limit that CLAMP holds in
its ``f = -1`` for all four elements, in its E stages at ``f = 255`` to
258, and the scaled errors so formed adapt the coefficients of frame
``n+1``. Under back-to-back frames a write applied at the boundary, in
``f = -2`` of frame ``n+1``, clamps frame ``n+1``'s errors first, and the
transmit samples can differ from frame ``n+2`` on.

10.3 Where CLAMP accesses meet
------------------------------

The outcomes below cover every case in which a CLAMP access meets a frame,
a clear pass, another request or a reset. Each follows from the
specification, sections 5.3, 5.4, 6.2 and 13.2.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - CLAMP write seen in the strobe cycle (``f = -3``) of a frame started
       from idle, or at its ``f = -2``
     - applied in that cycle, and used by that frame
   * - CLAMP write seen in ``f = -1`` to 253 of a running frame
     - waits for the next frame's ``f = -2``, or for the tail to drain in
       ``f = 320`` when no frame follows, and is used by the next frame
   * - CLAMP write at the boundary of back-to-back frames ``n`` and
       ``n+1`` (``f = -2`` of ``n+1``, which is ``f = 254`` of ``n``)
     - applied there. Frame ``n`` keeps its own limit in all four E
       stages, and frame ``n+1`` uses the new one.
   * - CLAMP write seen in a tail or its weight update (``f = 256`` to
       319)
     - applied in ``f = 320``, or at ``f = -2`` of a frame started in the
       tail, which falls inside the older frame's weight update. The older
       frame's E stages ended in ``f = 258`` and the weight update does not
       use CLAMP, so only later frames see the write.
   * - CLAMP write during a clear pass
     - waits for the end of the pass. A read during the pass returns the
       value from before the write. The clear pass does not change CLAMP,
       and zeroes the scaled errors as in the base revision.
   * - CLAMP and other writes
     - one request is in flight at a time, so each is applied by its own
       rule, in the order that the host makes them. Under back-to-back
       frames each boundary applies at most one write.
   * - core reset
     - CLAMP returns to 0 at the reset's first edge. A CLAMP write applied
       before the reset is undone, even when its acknowledge completes. A
       write not yet served waits through the reset, is seen from the 16th
       cycle after it and is applied after the clear pass. A write whose
       acknowledge the reset cleared before the register port sampled it is
       applied again after the pass (6.2 Core reset alone). A frame that the
       reset abandons never uses its limit.
   * - first cycle after a core reset
     - a CLAMP read held through the reset is served in the 16th cycle and
       returns 0. The first frame after the clear pass runs unclamped
       unless a CLAMP write was applied after the pass.
   * - register-port reset
     - CLAMP and the frames' limits are kept. A CLAMP write that the core
       has not applied is dropped, and the core can still apply it in the
       two or three core cycles that the withdrawal takes to cross.
   * - first cycle after a register-port reset
     - a CLAMP read raised then is served as usual and returns the limit
       from before the reset
