..
   =====================================================================
   specification.rst  zaurak-ics datasheet and design specification
   =====================================================================

###################################
zaurak-ics feedback-cancelling core
###################################

1 Design
========

zaurak-ics is the feedback-cancelling beamformer core of a band II
on-channel repeater. Every 256 cycles of its 75 MHz core clock it takes one
complex sample from each of four receive elements, subtracts the repeater's
own transmit signal as sixteen 64-tap coupling filters estimate it, combines
the four cancelled signals with constrained minimum-variance weights that
keep unit gain toward the donor, and steers the result onto four transmit
elements. Sign-regressor LMS updates every filter tap once per sample.

The core is one level, ``zaurak_ics``, synthesised with its hierarchy kept
and laid out flat in sky130_fd_sc_hd. It holds eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, two per MAC lane. The number of
lanes is the parameter ``LANES`` (3 or 4). This revision is built with
``LANES = 4``, so each filter has ``TAPS = 16 * LANES = 64`` taps.

The main figures are listed below.

=============================== ============================================
Item                            Value
=============================== ============================================
Core clock ``clk``              75 MHz (13.333 ns)
Register clock ``reg_clk``      10 to 25 MHz, asynchronous to ``clk``
Scan shift                      20 MHz on both clocks
Frame                           256 core cycles, one sample per element
Sample rate                     292.97 kS/s complex per element
Receive samples                 4 x 12-bit I/Q, two's complement
Transmit samples                4 x 16-bit I/Q, two's complement
Filters                         16 (receive r, transmit t), 64 taps each
Latency                         267 cycles from receive to transmit strobe
Macros                          8 x sky130_sram_1kbyte_1rw1r_32x256_8
=============================== ============================================

2 Number formats
================

All arithmetic is two's complement integer arithmetic. A value written as
Q1.15 is a 16-bit integer ``v`` that stands for ``v / 2**15``. The
following operators are used in this section and the next.

=================== ===========================================================
Operator            Meaning
=================== ===========================================================
``x >> k``          arithmetic shift right (floor division by ``2**k``)
``rnd(x, k)``       ``(x + 2**(k-1)) >> k`` for ``k >= 1``, round half up
``sat16(x)``        ``x`` limited to the range -32768 to 32767
``csgn(x)``         ``+1`` where ``x > 0``, ``-1`` where ``x < 0``, and ``0``
                    where ``x = 0``
``a * b``           exact integer product; complex products are formed by the
                    usual rule, real part ``aI bI - aQ bQ``, imaginary part
                    ``aI bQ + aQ bI``
``conj(a)``         ``aI - j aQ``
=================== ===========================================================

Every word in the core has one of the formats below. Complex words hold the
real part I and the imaginary part Q with the same width.

=================== ======= ======= ============================================
Word                Width   Format  Notes
=================== ======= ======= ============================================
receive ``rx``      12      Q1.11   from the ports
reference ``x``     16      Q1.15   the transmit samples, as stored
coefficient ``h``   16      Q1.15   saturated on update
product ``P``       33      Q3.30   ``h * x``, exact
accumulator ``A``   41      Q11.30  exact, cannot overflow
error ``e``         16      Q1.15   the cancelled signal
scaled error ``u``  16      Q1.15   ``e >> step``
weight ``w``        16      Q1.15   beamformer weight per receive element
donor ``a``         16      Q1.15   host-set, unit modulus expected
steering ``g``      16      Q1.15   host-set, per transmit element
matrix ``M``        16      Q1.15   ``g_t conj(w_r)``
transmit ``tx``     16      Q1.15   to the ports and the reference stores
=================== ======= ======= ============================================

The SRAM word of both stores is a complex 16-bit value with I in bits 31:16
and Q in bits 15:0.

3 Algorithm
===========

3.1 Frames and indices
----------------------

Frame ``n`` is the processing of the receive set ``rx_r[n]`` (``r`` = 0 to 3)
that was accepted with the n-th accepted receive strobe since the last clear
pass. Its transmit set ``tx_t[n]`` (``t`` = 0 to 3) leaves with one transmit
strobe. The reference ``x_t[m]`` is ``tx_t[m]`` for ``m >= 0`` and zero for
``m < 0``, that is, for any frame before the clear pass.

3.2 Cancellation
----------------

For every filter ``(r, t)`` and tap ``k`` (0 to ``TAPS-1``), frame ``n``
first updates the coefficient and then uses it:

.. code-block:: text

   d      = u_r[n-1] * conj(csgn(x_t[n-2-k]))
   h'     = sat16(h_I + d_I) + j sat16(h_Q + d_Q)      when adapt is set
   h'     = h                                            otherwise
   P      = h' * x_t[n-1-k]

Here ``csgn`` of a complex value is ``csgn(x_I) + j csgn(x_Q)``, so
``d_I = s_I u_I + s_Q u_Q`` and ``d_Q = s_I u_Q - s_Q u_I`` with
``s = csgn(x)``. The sums are formed at full width before saturation. The
scaled error ``u_r[-1]`` of the first frame after a clear pass is zero.

Because the sign of zero is zero, a part of the reference that is zero adds
nothing to the update, and a tap whose reference is zero in both parts
keeps its value. This holds the filters still while the transmit signal is
muted (STEER zero). With a sign of +1 for zero, the small errors of a muted
repeater, which shift to 0 and -1, would move every tap by about one LSB a
frame, and nothing would pull it back while the filter output stays zero.

The accumulator of element ``r`` and the cancelled signal are

.. code-block:: text

   A_r[n] = rx_r[n] * 2**19 + 2**14 (1 + j) - sum over t and k of P(r, t, k)
   e_r[n] = sat16(A_r[n] >> 15)
   u_r[n] = e_r[n] >> step_c

where ``2**14 (1 + j)`` is the rounding constant, so that ``e_r[n]`` equals
``sat16(rnd(rx_r[n] * 2**19 - sum P, 15))``, and ``step_c`` is the
coefficient step shift (STEP bits 3:0) that frame ``n`` uses.

3.3 Transmit set
----------------

The transmit set uses the matrix ``M`` left by the previous frame's weight
update, or by the clear pass:

.. code-block:: text

   tx_t[n] = sat16(rnd(sum over r of M(t, r) * e_r[n], 15))

3.4 Weight update
-----------------

After its transmit set, frame ``n`` updates the weights by Frost's
constrained LMS. The update uses copies of ``a``, ``g``, the beamformer step
shift ``step_b`` (STEP bits 7:4) and the steer_adapt bit taken when it
starts (section 4.5). Steps 1 to 4 run only when steer_adapt is set. Step 5
always runs.

.. code-block:: text

   1  z    = sat16(rnd(sum over r of conj(w_r) * e_r[n], 15))
   2  v_r  = sat16(w_r - rnd(e_r[n] * conj(z), 15 + step_b))
   3  c    = rnd(sum over r of conj(a_r) * v_r, 15)
   4  w_r  = sat16(v_r - rnd(a_r * (c - 2**15), 17))
   5  M(t, r) = sat16(rnd(g_t * conj(w_r), 15))

Saturation and rounding apply to I and Q separately. In step 3 the value
``c`` is kept unsaturated (at most 21 bits), and in step 4 the constant
``2**15`` is 1.0 in Q1.15, so ``a_r (c - 1) / 4`` is formed with a shift of
17. Step 2 rounds once, at the combined shift ``15 + step_b``.

3.5 Clear pass
--------------

A clear pass zeroes every word of both stores of every lane, the scaled
errors ``u``, the cancelled signals ``e`` and the transmit set, and sets the
weights to ``w_r = (a_rI >> 2) + j (a_rQ >> 2)`` and the matrix to
``M(t, r) = sat16(rnd(g_t * conj(w_r), 15))``, with ``a`` and ``g`` as they
stand when the pass starts. After it, the core behaves as if no frame had
run, so the next accepted frame is frame 0.

4 Timing
========

4.1 Cycles
----------

Cycle ``c`` is the interval from one rising edge of ``clk`` to the next. A
value "in cycle c" is the value that a register holds during that cycle, and
a register "loaded in cycle c" holds the new value from cycle ``c+1``. An
input is sampled at the rising edge that ends the cycle it is driven in.

A frame's cycles are counted as ``f``, with ``f = 0`` the cycle in which
slot 0 is in its update stage. The receive strobe that starts the frame is
in cycle ``f = -3``.

4.2 Slots
---------

A frame is 256 slots. Slot ``s`` serves receive element ``r = s mod 4``,
transmit element ``t = (s div 4) div 16`` and local tap
``kl = 15 - ((s div 4) mod 16)``. Lane ``l`` holds taps ``k = 16 l + kl``.
Four slots with the same ``s div 4`` form a group, which reads one reference
word.

Each slot passes through the stages below. The cycle is counted from the
slot's update stage, which is ``f = s``.

===== ======== ================================================================
Stage Cycle    Work
===== ======== ================================================================
A     s-2      coefficient read address to port 1; reference read address to
               port 1 in the first slot of a group
R     s-1      read data registered in the lane
U     s        coefficient update, write-back issued
M     s+1      ``h' * x`` as carry-save I and Q
S     s+2      the lanes' products negated and compressed into element r's
               accumulator, which is loaded with the receive preload in
               element r's first slot
E     s+3      in element r's last slot only: accumulator resolved, rounded,
               saturated to ``e_r`` and shifted to ``u_r``
===== ======== ================================================================

Element ``r``'s last slot is ``252 + r``, so ``e_r[n]`` and ``u_r[n]`` are
loaded in cycle ``f = 255 + r`` and used from ``f = 256 + r``, which is the
update stage of the same element's first slot in a back-to-back frame.

4.3 Stores
----------

The coefficient store of lane ``l`` holds tap ``16 l + kl`` of filter
``(r, t)`` at the address of the slot that serves it. Port 1 reads one word
in every slot. Port 0 writes the updated word ``h'`` back to the same
address in cycle ``f = s + 1``.

The reference store of every lane holds ``x_t[m]`` at address
``64 t + (m mod 64)``. Port 1 reads ``x_t[n-1-k]`` in the A stage of each
group's first slot. The transmit set of frame ``n`` is written through port
0 in cycles ``f = 268 + t`` of frame ``n``, which are slots 12 to 15 of a
back-to-back frame ``n+1``. The first read of a word written so is in cycle
58 of frame ``n+1``.

The update of tap ``k`` needs the sign of ``x_t[n-2-k]``. For every tap but
a lane's top tap this is the word that the group before read. For the top
tap (``kl = 15``) the lane keeps the signs read for that tap in the previous
frame in a 4-bit register for each transmit element, which holds the sign
and a nonzero flag of I and of Q. The store therefore never needs
``x_t[n-65]``. The clear pass sets these registers to zero, which stands for
``csgn = 0`` and matches the zero references that precede frame 0.

The clear pass writes zero to address ``i`` of every store through port 0 in
its cycle ``i``. Reads and writes never meet on one port, and port 0 of a
reference store serves only the transmit-set writes and the clear pass.

4.4 Frame events
----------------

The events of frame ``n`` are listed below by frame cycle.

========== =====================================================================
``f``      Event
========== =====================================================================
-3         receive strobe accepted, receive samples registered, FRAMES
           incremented
-2         pending configuration writes applied, except a stopping
           CONTROL write (section 5.3)
-1         coefficient-path copy of adapt and the coefficient step taken
-2 to 253  A stages of slots 0 to 255
0 to 255   U stages of slots 0 to 255
253        a receive strobe in this cycle starts a back-to-back frame
255 to 258 E stages: ``e_r[n]`` and ``u_r[n]`` loaded, ``r`` = 0 to 3
256 to 263 transmit set formed by the beamformer
263        beamformer copy of donor, steering, step_b and steer_adapt taken
264        ``tx_valid`` high, ``tx_i`` and ``tx_q`` take ``tx_t[n]``
264 to 319 weight update
268 to 271 transmit set written to the reference stores, ``t`` = 0 to 3
299        new weights loaded (read back from WEIGHT from cycle 300)
319        last cycle of the frame's tail
========== =====================================================================

The frame runs from ``f = -2`` to ``f = 255``. Its tail runs from ``f = 256``
to ``f = 319``. The core is busy in a cycle when a frame or a tail runs in
it, or the clear pass, or a core reset.

4.5 Configuration copies
------------------------

The register file holds the configuration, and each consumer takes its own
copy at the start of its share of a frame, so that every slot of a frame
sees one configuration. The coefficient path (adapt bit and step_c) copies
in cycle ``f = -1``, and holds its step until the frame's E stages are done.
In the clamped revision it takes the limit in CLAMP with the step
(section 13.2). The beamformer copies in cycle ``f = 263``. A copy taken in cycle ``c`` sees
every write applied before cycle ``c``.

4.6 Latency and throughput
--------------------------

A receive strobe accepted in cycle ``c`` gives ``tx_valid`` in cycle
``c + 267``, for every accepted strobe and for no other. Back-to-back frames
start every 256 cycles, because a strobe is accepted in cycle 253 of the
running frame.

5 Control
=========

5.1 Receive strobe
------------------

A receive strobe in cycle ``c`` is accepted when all of the following hold in
that cycle: the core is ready (no reset and no clear pass), the run bit is
set, no stopping CONTROL write is waiting (section 5.3), and either no frame
runs or the running frame is in ``f = 253``. The receive samples on ``rx_i``
and ``rx_q`` are taken in the same cycle. A strobe that is not accepted
while the core is ready and the run bit is set is dropped and sets the
sticky overrun status. Strobes during a reset or a clear pass, or with the
run bit clear, are ignored.

5.2 Clear pass
--------------

The clear pass lasts 256 cycles. It starts in the first cycle after a core
reset ends, and in the cycle after a host clear is applied. During the pass
the core is busy and not ready, and CONTROL reads with the clear bit set.
Strobes are accepted from the cycle after its last cycle. A host clear waits
until the running frame's tail has drained (section 5.3), so no frame is ever
abandoned by a clear. The tail needs no later frame, since it holds the
frame's own transmit-set writes to the reference stores (``f = 268`` to 271).
Under back-to-back frames a waiting clear therefore refuses the strobe in
``f = 253``, the running frame and its tail complete, and the clear is
applied in ``f = 320``. The values that the pass sets outside the stores
(section 3.5) are loaded in its first cycle, so they are seen at the ports
and in WEIGHT reads from its second cycle. A host clear leaves FRAMES and the
overrun status as they are.

5.3 Configuration writes
------------------------

Reads are answered in the first core cycle in which the request is seen
(section 6.2). A write to CONTROL is stopping when its clear bit (3) is set,
or when its run bit (0) is 0 while the run register is 1, both judged in the
cycle in which the request is seen. A write is applied, and only then
acknowledged, as follows.

* A stopping CONTROL write waits while the core is busy, and is applied in
  the first cycle in which it is seen and the core is not busy. It counts as
  waiting in every cycle in which it is seen, the cycle of its application
  included, and no receive strobe is accepted in those cycles.
* Any other write, a CONTROL write that is not stopping included, is applied
  in the first cycle in which it is seen and either the core is not busy or
  a frame is in ``f = -2``. It never causes a strobe to be refused.

A CONTROL write that changes only adapt or steer_adapt while frames run back
to back is therefore applied in the next ``f = -2``, and each copy of
section 4.5 takes the new bit from then on. A write that waits while the
strobes stop is applied when the last tail has drained, in ``f = 320`` of
the last frame at the latest.

A write to a read-only or unused address is applied in the same way and has
no effect. A write to STATUS with bit 2 set clears the overrun status, but
an overrun in the same cycle wins. A write to CONTROL with the clear bit set
starts a clear pass in the next cycle, and its other bits are applied with
it.

5.4 Resets
----------

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage reset synchronizer in that domain. Every other register
resets synchronously from the synchronizer output, and datapath registers
that the clear pass sets have no reset. Both resets must be held low for at
least two cycles of their own clock.

A core reset alone returns the configuration to its reset values, abandons
any frame and tail, holds ``tx_valid`` low, resets FRAMES, and is followed by
the clear pass. A request on the register port waits during a core reset and
the 15 cycles after it, and is then served (section 6.2). A register-port
reset alone returns the handshake to idle, holds ``reg_ack`` and
``reg_rdata`` at zero, and leaves the core's configuration and frames as
they are.

6 Register port
===============

6.1 Handshake
-------------

The host uses a four-phase handshake on ``reg_clk``. It raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, waits for
``reg_ack``, drops ``reg_req`` and waits for ``reg_ack`` to fall before the
next request. ``reg_rdata`` is valid while ``reg_ack`` is high after a read.

6.2 Crossing
------------

The request crosses to the core clock through a two-stage synchronizer, and
address, data and direction cross as held, qualified data. The acknowledge
crosses back through a two-stage synchronizer in the ``reg_clk`` domain. The
register-port side is built as follows, with every register loaded at a
rising edge of ``reg_clk``.

=============== ===============================================================
Register        Behaviour
=============== ===============================================================
``req_held``    set when ``reg_req`` is high, ``done`` and ``req_held`` are
                low and the synchronized acknowledge is low; cleared when the
                synchronized acknowledge is high
fields          ``reg_we``, ``reg_addr`` and ``reg_wdata`` taken when
                ``req_held`` is set
``done``        set when ``req_held``, the synchronized acknowledge and
                ``reg_req`` are high; cleared when ``reg_req`` is low
``reg_ack``     the ``done`` register
``reg_rdata``   loaded with the core's read-data register when ``done`` is
                set after a read
=============== ===============================================================

The core side is built as follows, with every register loaded at a rising edge
of ``clk``.

=============== ===============================================================
Register        Behaviour
=============== ===============================================================
``req_seen``    the second stage of the request synchronizer
``ack_core``    set in the cycle in which a request is served (a read, or an
                applied write); cleared in a cycle in which ``req_seen`` is
                low
settle count    4 bits, cleared by the core reset; incremented in every cycle
                out of reset until it reaches 15, where it holds
read data       loaded with the addressed register when a read is served
=============== ===============================================================

A request is seen in a cycle in which ``req_seen`` is high, ``ack_core`` is
low, the core is not in reset and the settle count is 15. The core
therefore sees no request in the first 15 cycles after a core reset ends,
and can see one from the 16th. ``ack_core`` and the settle count are in the
core reset, and ``req_held``, ``done`` and ``reg_rdata`` are in the
register-port reset. The read data register has no reset, since it is
loaded before it is used. The synchronizer stages have no reset, so a
request that waited through a core reset is seen in the 16th cycle after
the reset ends.

The fields have no reset. They are loaded only when a new request starts,
which needs ``req_held`` and the synchronized acknowledge to be low, so
they never change while the core sees a request. In a normal handshake the
next request cannot start before ``ack_core`` has fallen, which follows
``req_seen``. A register-port reset clears ``req_held`` at its first rising
edge of ``reg_clk`` and holds it low to at least the fourth (two cycles of
reset, then the two stages of the reset synchronizer). The core's
synchronizer shows the withdrawal within three cycles of ``clk``, one
period of ``reg_clk``, so the fields of the next request are loaded only
after the core has stopped seeing the old one. A reset of the fields would
change them while the core could still serve the withdrawn request.

A core reset meets a transfer in one of the ways below. The host sees
exactly one acknowledge in each.

* A request that the core had not served waits through the reset and is
  served once the core has settled.
* A request that the core served, and whose acknowledge the first stage of
  the acknowledge synchronizer sampled before the reset cleared ``ack_core``,
  completes with that acknowledge. It is not served again, because
  ``req_held`` falls and ``req_seen`` follows it within the 15 cycles at
  any ``reg_clk`` frequency of section 9.1.
  A read so completed returns the value read before the reset. A write so
  completed is undone by the reset with the rest of the configuration, so
  run reads 0 after a run write, and the host must write it again.
* A request that the core served, but whose acknowledge the reset cleared
  before the register port sampled it, is still held and is served again
  once the core has settled. A write so served is applied after the clear
  pass, since writes wait while the core is busy, and a clear write then
  starts a second clear pass.

A register-port reset withdraws the request. A write that the core had not
yet applied is dropped, and one already applied stays. The core can still
apply a withdrawn write in the two or three cycles of ``clk`` that the
withdrawal takes to cross. A ``reg_req`` that is still high when the
register-port reset ends is taken as a new request.

7 Ports
=======

The ports are listed below by interface. Sample buses hold element ``e`` in
bits ``12e+11:12e`` (receive) or ``16e+15:16e`` (transmit).

=============== ===== ===== ========== =========================================
Port            Dir   Width Clock      Function
=============== ===== ===== ========== =========================================
``clk``         in    1                core clock
``rst_n``       in    1     async      core reset, active low
``reg_clk``     in    1                register port clock
``reg_rst_n``   in    1     async      register port reset, active low
``reg_req``     in    1     reg_clk    request
``reg_we``      in    1     reg_clk    write (1) or read (0)
``reg_addr``    in    8     reg_clk    register address
``reg_wdata``   in    16    reg_clk    write data
``reg_ack``     out   1     reg_clk    acknowledge
``reg_rdata``   out   16    reg_clk    read data
``scan_en``     in    1                scan enable, 0 in functional mode
``scan_in``     in    8     clk/reg    chain inputs, chain 7 on ``reg_clk``
``scan_out``    out   8     clk/reg    chain outputs
``rx_valid``    in    1     clk        receive strobe
``rx_i``        in    48    clk        receive samples, I
``rx_q``        in    48    clk        receive samples, Q
``tx_valid``    out   1     clk        transmit strobe
``tx_i``        out   64    clk        transmit samples, I
``tx_q``        out   64    clk        transmit samples, Q
=============== ===== ===== ========== =========================================

``tx_i`` and ``tx_q`` hold the transmit set and change only in a cycle in
which ``tx_valid`` is high, or when the clear pass zeroes the set in its
first cycle. In the RTL, ``scan_out`` is driven low and ``scan_in`` is
unused until the chains are stitched.

8 Registers
===========

All registers are 16 bits wide; unused bits read 0. Reads of an unused
address return 0. The register map is below.

======= ========= ====== ========== ===========================================
Address Name      Access Reset      Contents
======= ========= ====== ========== ===========================================
0x00    ID        RO     0x7A01     design identifier
0x01    CONTROL   RW     0x0000     run (0), adapt (1), steer_adapt (2),
                                    clear (3, reads 1 while the clear pass runs)
0x02    STATUS    RO/W1C --         ready (0), busy (1), overrun (2, W1C)
0x03    STEP      RW     0x0088     step_c (3:0), step_b (7:4)
0x04    CLAMP     RW     0x0000     error limit (8:0), section 13; reads 0
                                    and ignores writes in the base revision
0x08+2r DONOR I   RW     0x7FFF     ``a_r`` real part
0x09+2r DONOR Q   RW     0x0000     ``a_r`` imaginary part
0x10+2t STEER I   RW     0x7FFF     ``g_t`` real part
0x11+2t STEER Q   RW     0x0000     ``g_t`` imaginary part
0x18+2r WEIGHT I  RO     --         ``w_r`` real part
0x19+2r WEIGHT Q  RO     --         ``w_r`` imaginary part
0x20    FRAMES    RO     0x0000     accepted strobes, modulo 2**16
======= ========= ====== ========== ===========================================

STATUS reads ready and busy as they are in the cycle in which the read is
served, and has no reset value of its own; overrun resets to 0. The clear bit of CONTROL reads 1 in the cycles of a clear pass and
is not stored. WEIGHT reads the weights as they are in that cycle; they are
set by the clear pass in its first cycle and by each weight update in cycle
``f = 299``.

9 Clocks and clock gating
=========================

9.1 Clocks
----------

The core has two clocks, which are asynchronous to each other and enter on
the west edge. Every register is clocked on the rising edge. The clocks of
the two sign-off modes (section 10.2) are listed below.

=========== ============== =========== ============================================
Clock       ``func``       ``shift``   Serves
=========== ============== =========== ============================================
``clk``     13.333 ns      50 ns       sequencer, lanes, error unit, beamformer,
                                       control registers, request synchronizer,
                                       core reset synchronizer, the SRAMs' clock
                                       pins, scan chains 0 to 6
``reg_clk`` 40 ns          50 ns       register-port side of the handshake,
                                       acknowledge synchronizer, port reset
                                       synchronizer, scan chain 7. Runs at
                                       10 to 25 MHz and is timed at 25 MHz.
                                       May stop between transfers, once
                                       ``reg_ack`` has fallen
=========== ============== =========== ============================================

Setup is signed off at ss (1.60 V, 100 C) and hold at ss and ff (1.95 V,
-40 C), with 0.4 ns of setup uncertainty and 50 ps of hold uncertainty in
every mode. Cells and nets take 5% derates, early and late. The SRAMs take
10%, because their only timing view is typical, so every SRAM timing figure
in this document is an estimate.

Both clock pins of every SRAM take the free-running ``clk``. The
coefficient store is read and written in every slot, so a gate would save
nothing there while frames run.

9.2 Stage budget
----------------

Every stage of the adaptation loop (section 4.2) gets exactly one cycle,
and the logic and wire of each is budgeted as below.

================================ ==========
Item                             ns at ss
================================ ==========
clock period                     13.333
setup uncertainty                -0.4
derate, 5% of the path           about -0.6
clock skew                       -0.3
register and local wire overhead -2.5
logic and long wires             9.5
================================ ==========

The 9.5 ns covers the 1.4 mm runs from the error unit to lanes 0 and 3 on
the U and S paths. E uses about 7 ns of it in the base revision and keeps
2.5 ns for the clamp (section 13).

9.3 Clock gates
---------------

Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the ``clock_gate``
wrapper. Their test enable is ``scan_en``, so every gated register shifts in
``shift`` mode. The gates are listed below.

================= ===== ============================== ==========================
Gate              Count Registers                      Enabled for work
================= ===== ============================== ==========================
lane              4     the lane's pipeline and its    while the lane's slots
                        top-tap sign registers         run
accumulators      1     the four element accumulators  while S and E stages run
beamformer unit   4     one complex MAC unit with its  in the transmit set and
                        share of the weights, the      the weight update (``f``
                        matrix and the transmit set    = 256 to 319)
configuration     1     CONTROL, STEP, DONOR, STEER    when a write is applied
                        (and CLAMP in the clamped
                        revision)
================= ===== ============================== ==========================

A core reset and the clear pass are also part of the enable of every gate
whose registers they set. Without that, a reset or a clear that meets no
other work would leave those registers as they were (at power-up, unknown).
Registers outside these gates, the synchronizers and the SRAMs run on the
free-running clocks.

9.4 Crossings
-------------

Only the register port and the two resets cross between the clocks. The
crossings are listed below.

=================== =========== =========== ====================================
Signal              From        To          Crossing
=================== =========== =========== ====================================
``req_held``        ``reg_clk`` ``clk``     two-stage synchronizer, output
                                            ``req_seen``
held fields         ``reg_clk`` ``clk``     held while ``req_held`` is high and
                                            used only while ``req_seen`` is high
``ack_core``        ``clk``     ``reg_clk`` two-stage synchronizer
read data register  ``clk``     ``reg_clk`` held while ``ack_core`` is high, taken
                                            into ``reg_rdata`` when ``done``
                                            sets
``rst_n``           async       ``clk``     reset synchronizer
``reg_rst_n``       async       ``reg_clk`` reset synchronizer
=================== =========== =========== ====================================

Held data are used no earlier than two cycles of the receiving clock after
they were loaded, because the level that qualifies them passes a two-stage
synchronizer first. Every crossing path, the levels into their first stages
included, is therefore bounded to one core clock period (13.333 ns), with
clock latency ignored and its hold check removed, which leaves margin in
both directions. The reset inputs, which reach
only the synchronizers' clear pins, are bounded to one period of their own
clock in the same way.

9.5 Port timing
---------------

Port budgets count from the mean clock arrival at the port registers, so
the chip level balances its clocks to that mean. The budgets are listed
below by interface.

=============== ============ ============== ============== ========== =====================================
Interface       Clock        Input delay    Output delay   Modes      Ports
                             min / max      min / max
=============== ============ ============== ============== ========== =====================================
receive         ``clk``      0 / 5.3 ns                    ``func``   ``rx_valid``, ``rx_i``, ``rx_q``
transmit        ``clk``                     0 / 6.0 ns     ``func``   ``tx_valid``, ``tx_i``, ``tx_q``
register port   ``reg_clk``  0 / 18 ns      0 / 18 ns      ``func``   ``reg_*``
scan            the chain's  0 / 40% of     0 / 40% of     both       ``scan_in``, ``scan_out``
                clock        the period     the period
shift           both         0 / 20 ns      0 / 20 ns      ``shift``  every other port
=============== ============ ============== ============== ========== =====================================

Every input is driven by a sky130_fd_sc_hd__buf_2 and every output is
loaded with 20 fF, the clock inputs included. The receive path thus has
13.333 - 5.3 - 0.4 = 7.6 ns from pin to register, the transmit path
13.333 - 6.0 - 0.4 = 6.9 ns from register to pin, and the register port
40 - 18 - 0.4 = 21.6 ns each way. The receive and transmit registers sit in
the shared band over their pins (section 11). In ``func``, ``scan_en`` is
held at 0, and ``rst_n`` and ``reg_rst_n`` are asynchronous (section 9.4).

10 Resets and scan
==================

10.1 Resets
-----------

Each reset input drives only its own reset synchronizer, two flops with an
asynchronous clear and the first stage's input tied high. Its output is
released at the second rising edge of its clock after the input rises (the
third when the first stage misses the release), and
every other register that has a reset takes it synchronously from that
output. The registers of each domain are listed below by reset.

=================== ============================================================
Reset               Registers
=================== ============================================================
core reset          configuration registers, overrun, FRAMES, the sequencer's
                    state, ``tx_valid``, ``ack_core``, the settle count, the
                    control state of the lanes, error unit and beamformer
register-port reset ``req_held``, ``done`` (``reg_ack``), ``reg_rdata``
none                datapath registers that the clear pass sets, the held
                    fields, the read data register, pipeline registers loaded
                    before use, and every synchronizer stage
=================== ============================================================

Because the resets act synchronously, each clock must run while its reset
is held low, for at least the two cycles that section 5.4 requires.

10.2 Modes
----------

The sign-off modes are ``func`` and ``shift``. Each holds the inputs below.

=========== =========== =============================== ============ ============
Mode        ``scan_en`` ``rst_n``, ``reg_rst_n``        ``clk``      ``reg_clk``
=========== =========== =============================== ============ ============
``func``    0           driven                          13.333 ns    40 ns
``shift``   1           held high (inactive)            50 ns        50 ns
=========== =========== =============================== ============ ============

10.3 Scan chains
----------------

Scan uses the kit's mux-D scan flops (sky130_fd_sc_hd__sdfxtp, and
sky130_fd_sc_hd__sdfrtp for the reset synchronizers' flops, which have an
asynchronous clear). The flops are swapped in after the floorplan and the
chains are stitched by location after global placement. The eight chains
are listed below.

======= =========== ============================= ===============================
Chain   Clock       Ports                         Contents
======= =========== ============================= ===============================
0 to 6  ``clk``     ``scan_in[c]``,               every flop of the core clock
                    ``scan_out[c]``               domain, in chains of about
                                                  equal length
7       ``reg_clk`` ``scan_in[7]``,               the register-port side, that
                    ``scan_out[7]``               is ``req_held``, the held
                                                  fields, ``done``,
                                                  ``reg_rdata`` and the
                                                  ``reg_clk`` synchronizers
                                                  (47 flops by section 6.2)
======= =========== ============================= ===============================

No chain mixes clocks, so no lockup latch is needed. No chain ends on the
first stage of a synchronizer, because that flop can go metastable in
functional mode and its scan output would carry the value straight to a
port. The SRAMs are in no chain.

11 Floorplan
============

11.1 Outline
------------

The outline follows from a starting utilization of 45%, counted as
standard cells plus macros over the core, at an aspect ratio of 1.6:1. It
was fixed at RTL freeze from the area of the netlist at freeze, as the
table below derives it. The floorplan step takes the die and core from the
flow's settings from then on. The current netlist (run r19) has 64,738
instances at synthesis, which are 64,730 cells, as at freeze, and the 8
SRAMs.

=================================== ================ =============================
Item                                Value            Derivation
=================================== ================ =============================
SRAM area                           1,525,820 um2    8 x 190,727.6 um2 (the
                                                     macro's Liberty area)
cell area at synthesis              522,593 um2      64,730 cells of the
                                                     netlist at freeze
cells and SRAMs                     2,048,413 um2    sum of the above
core area at 45%                    4,552,029 um2    2,048,413 / 0.45
core at 1.6:1                       2,698.8 x        square root of 1.6 times the
                                    1,686.7 um       area, then area over width
core as drawn                       2,698.36 x       snapped to sites (0.46 um)
                                    1,683.68 um      and rows (2.72 um), lower
                                                     left at (10.12, 10.88) um
die                                 2,718.75 x       core plus a 10 um margin,
                                    1,706.72 um      snapped
starting utilization                45.09%           2,048,413 / 4,543,175 um2,
                                                     printed by the floorplan
=================================== ================ =============================

Scan adds 11 to 13% to the cell area, and taps, the clock tree and repair
about 10% more, so utilization stands near 49% after placement. The cells
fill about 20% of the 3,017,000 um2 that the SRAMs leave free. The ECO's 400
cells (section 13) fit in that margin many times over.

11.2 Columns and band
---------------------

Four lane columns stand on a shared band along the south edge. Their sizes
on the frozen outline are listed below, from south to north. The stores'
top edges are snapped to the routing grid, so the channels come out a few
um wider than their minimums of 60 and 40 um.

======================== ============ ==========================================
Region                   Height (um)  Contents
======================== ============ ==========================================
shared band              400          receive and transmit registers, error
                                      unit, beamformer units, control registers,
                                      register port, sequencer
lane logic               379.2        the lane's update adder, multiplier and
                                      pipeline
coefficient store        397.5        one SRAM per column
channel                  64.8         pins of both stores that face it
reference store          397.5        one SRAM per column
north channel            44.7         pins of the reference store that face it
======================== ============ ==========================================

The heights add up to the core's 1,683.7 um. Each column is 2,698.36 / 4 =
674.6 um wide, and the strip of 674.6 - 479.78 = 194.8 um beside its two
SRAMs holds lane logic and the routes between the SRAMs' pins and the lane. Both long edges of the
macro carry pins (port 0's data, mask, clock and ``addr0[0]`` on one, port
1's data, clock and ``addr1[0]`` on the other, and ``addr1[7:4]`` beside
port 0's pins), so every store needs routing room on both. The north
channel gives the reference store that room, since otherwise its far edge
would lie on the core edge.

Both stores are mirrored about their x axis, so that port 1 faces south.
Port 1 returns read data after the falling edge, leaving half a cycle to
reach the lane's read register, so the coefficient store's read port faces
the lane logic and the reference store's faces the channel. Port 0 of the
coefficient store faces the channel, and port 0 of the reference store,
which takes four writes a frame, faces the north channel.

In the band, the receive registers sit over the receive pins west of the
middle, the transmit registers over the transmit pins east of it, and the
error unit at the middle. The beamformer units sit on both sides of the
error unit, and the control registers, register port and sequencer at the
west end beside the west-edge pins. From the error unit to lane 0's or
lane 3's update adder the product and error buses run about 1.4 mm. Each
lane's logic is held in its column by a placement region, and soft
blockages keep logic out of the channel mouths between SRAMs. The sketch
below shows the floorplan, north at the top.

.. code-block:: text

   +--------------------------------------------------------------------+
   |  north channel, 40 um                                              |
   | [ref 0]          [ref 1]          [ref 2]          [ref 3]         |
   |  channel, 60 um                                                    |
   | [coef 0]         [coef 1]         [coef 2]         [coef 3]        |
   |  lane 0 logic     lane 1 logic     lane 2 logic     lane 3 logic   |
   |--------------------------------------------------------------------|
   | registers   beamformer units  error unit  beamformer units         |
   | (west pins)  rx input registers  |  tx output registers            |
   +--------------------------------------------------------------------+
                    rx pins (interleaved) | tx pins (interleaved)

11.3 Pins
---------

The pins are placed on two edges, as listed below. The north and east
edges have none.

======== ======= =============================================================
Edge     Pins    Ports
======== ======= =============================================================
west     64      ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the register
                 port (43), ``scan_en``, ``scan_in``, ``scan_out``
south    226     the sample buses, in the front-end block's order
======== ======= =============================================================

The front-end block's outline is frozen, so the south pins follow its order
exactly, evenly spaced and centred on the south edge. Pin ``j`` counts from
the west, as below, for bit ``b`` and element ``e``.

=================== ==================================== =====================
Pin ``j``           Port                                 Range
=================== ==================================== =====================
0                   ``rx_valid``
1 + 8b + 2e         ``rx_i[12e+b]``                      b = 0 to 11
2 + 8b + 2e         ``rx_q[12e+b]``                      b = 0 to 11
97 + 8b + 2e        ``tx_i[16e+b]``                      b = 0 to 15
98 + 8b + 2e        ``tx_q[16e+b]``                      b = 0 to 15
225                 ``tx_valid``
=================== ==================================== =====================

The order on the west edge is fixed by no neighbour and is given by the
LEF.

11.4 Layers
-----------

Signals, the clock tree included, are routed on met1 to met4. Met5 carries
only the power grid, and met4 carries the grid's north-south straps
beside signals.

12 Power grid
=============

12.1 Structure
--------------

The grid has the layers below. The cells' VPWR and VGND and the SRAMs'
vccd1 and vssd1 join the same two supply nets.

===== =========== ======= ================= ===================================
Layer Direction   Width   Pitch per net     Role
===== =========== ======= ================= ===================================
met1  east-west   0.48 um 5.44 um           rails along the cell rows
met4  north-south 1.6 um  27.14 um          straps over the logic, stopping at
                                            the SRAMs' halos
met5  east-west   1.6 um  27.2 um           straps over the whole core, SRAMs
                                            included, to the west and east
                                            edges
===== =========== ======= ================= ===================================

The rails join the met4 straps through via stacks, and the met4 straps join
met5 at every crossing. Over each SRAM a macro grid joins the met5 straps
to the macro's met4 supply pins, which run along its west and east edges,
so about 14 straps of each net feed every SRAM at each of its two edges.
The supplies enter at the ends of the met5 straps on the west and east
edges, where the chip's grid abuts, and these 60 points of each net at each
edge are the sources of the drop analysis.

12.2 Power at the check
-----------------------

The static drop is limited to 3% of the supply on each net, and is checked
at the power of the sustained workload, at the typical corner (1.80 V,
25 C). The power budget takes 8 mW for each coefficient store and 2 mW for
each reference store, 40 mW in all. Sign-off takes one figure per macro
master, and both stores share one, so every SRAM counts at 8 mW, and that
figure is added to its Liberty power. The derivation is below. The SRAM
figures rest on the typical-only model and are estimates.

================================ ============ =================================
Item                             Value        Derivation
================================ ============ =================================
Liberty power of one clock pin   1.44 mW      9.59 pJ per edge, two edges a
                                              cycle, 75 MHz
Liberty power of one SRAM        2.88 mW      both clock pins on the
                                              free-running ``clk``
one SRAM as counted              10.9 mW      8 mW + 2.88 mW
eight SRAMs                      87 mW        8 x 10.9 mW
logic                            about 25 mW  estimate
total                            about 112 mW
current per net                  62 mA        112 mW / 1.80 V
limit                            54 mV        3% of 1.80 V
================================ ============ =================================

The Liberty charges each clock edge whether or not the port is selected,
so a reference store counts as much as a coefficient store. Because
sign-off takes one figure for both stores, the coefficient store's 8 mW is
the smallest setting that undercounts no store, and the overcount of the
reference stores is accepted.

12.3 Static drop
----------------

With sources at both ends, a strap that draws its current evenly along its
length drops I R / 8 at its middle. The estimate is below.

================================== ========== =================================
Part                               Drop       Derivation
================================== ========== =================================
met5 strap, core average           6.2 mV     62 mA over 60 straps, each
                                              0.0285 ohm/sq x 2,698 / 1.6 =
                                              48.1 ohm
met5 over the coefficient stores   9.7 mV     4 x 10.9 mW / 1.80 V = 24.2 mA
                                              on the 14.6 straps over the row
met4 straps, rails and vias        under      micro-amperes per rail between
                                   1 mV       straps, 0.2 mA per via4 at the
                                              SRAM pins
worst net, estimate                about      0.6% of 1.80 V
                                   10 mV
================================== ========== =================================

The margin to the 54 mV limit is about 44 mV. At ss (1.60 V) the logic
draws less but the SRAMs' figures stay, so the same grid would drop about
0.7%. The largest current in one strap, 0.83 mA at a feed point, is far
below met5's limit of 10.17 mA/um, and a via4 at an SRAM pin carries about
a tenth of its 2.49 mA limit.

The 3% limit applies to the core's own drop, measured from the strap ends.
The chip's drop up to those ends comes on top of it, so the chip level
budgets its own share against the core's measured figure.

13 Clamped revision
===================

13.1 The clamp
--------------

The clamped revision limits the error that adapts the filters, and nothing
else. With ``L`` the limit (CLAMP bits 8:0, 0 to 511) in units of the least
significant bit of ``e``, the scaled error of section 3.2 becomes the
following, for I and Q apart.

.. code-block:: text

   clampL(x) = -L where x < -L, L where x > L, else x
   u_r[n]    = clampL(e_r[n]) >> step_c                      when L > 0
   u_r[n]    = e_r[n] >> step_c                              when L = 0

``L = 0`` turns the clamp off, and the revision then behaves exactly as the
base revision. ``L = 1`` limits each part of the error to -1, 0 or 1, and
``L = 511`` to -511 to 511. Because ``e`` is a 16-bit value and ``L`` is at
most 511, a clamped part never reaches the saturation limits, so the clamp
decides ``u`` whenever it acts. The shift is arithmetic, so a clamped part
shifts to ``L >> step_c`` above the limit and to ``(-L) >> step_c``, which
is ``-ceil(L / 2**step_c)``, below it. With ``step_c`` 15 every clamped part
becomes 0 or -1. The cancelled signal ``e_r[n]`` that the beamformer uses
(sections 3.3 and 3.4), and therefore the transmit set and the weights, is
not clamped. The clamp changes them only through the coefficients that
later frames use.

13.2 The CLAMP register
-----------------------

CLAMP (0x04) holds ``L`` in bits 8:0 and reads 0 in bits 15:9. It resets to
0 with the core reset, so after any core reset the clamp is off. A write
takes bits 8:0 of the data and ignores the rest, and is applied by the rule
for writes that do not stop the core (section 5.3): in the first cycle in
which it is seen and either the core is not busy or a frame is in
``f = -2``. A read returns the register as it stands in the cycle in which
the read is served, so it shows a write from the cycle after the write is
applied. In the base revision, CLAMP reads 0 and ignores writes, and its
address is reserved. The ID register is the same in both revisions, and a
host tells them apart by writing CLAMP with a nonzero value and reading it
back.

Frame ``n`` uses the limit that CLAMP holds in its ``f = -1``, with the
step_c of the same copy (section 4.5), for the errors of all four elements.
Its E stages run in ``f = 255`` to 258, and ``u_r[n]`` adapts the
coefficients of frame ``n+1``. A write applied in ``f = -2`` of frame
``n+1`` therefore clamps the errors of frame ``n+1`` first and changes the
coefficients from frame ``n+2`` on, although the E stages of frame ``n``
follow the write.

CLAMP is a 9-bit register on the configuration clock gate, in the scan chain
that passes the control registers. E keeps its own 9-bit copy on the
accumulators' gate, loaded in ``f = 254`` together with E's copy of
step_c. No write can be applied between ``f = -1`` and ``f = 253`` of a
running frame, because the core is busy and the next ``f = -2`` is at
``f = 254`` at the earliest, so the copy loaded in ``f = 254`` equals the
value of ``f = -1``. A copy loaded in ``f = -1`` itself would be
overwritten by the next frame's ``f = -1``, which is ``f = 255`` of a
back-to-back frame, before the last three E stages (design review DR-20).
The outcome of every CLAMP access that meets a frame, a clear pass or a
reset is listed in the interface datasheet, section 10.3.

13.3 E's structure
------------------

E resolves the accumulator in a 41-bit carry-propagate adder (about 3.1 ns
at ss), then computes the saturation test and the step shift side by side
and ends in one select, about 7 ns in all against the 9.5 ns budget of
section 9.2. The base revision keeps the remaining 2.5 ns.

The clamp adds a comparison of the resolved error with ``L`` and ``-L``,
in parallel with the shift, and a two-way select between the shift and
the final select. When the clamp acts, that select replaces the shifted
error by ``L >> step_c`` or ``(-L) >> step_c``, chosen by the error's
sign and formed from the two copies, which are stable before E starts,
and marks the error as in range, so that the final select takes it
ahead of the saturated limits. The final select is the base revision's
own, unchanged, so that the ECO keeps its cells. An arithmetic shift
keeps order, so selecting the shifted limit equals clamping before the
shift. The comparison uses the 26-bit resolved value before saturation,
which orders the same as ``e`` because ``L`` is below the saturation
limits.

13.4 What the ECO changes
-------------------------

The ECO is made on the routed base. Its limits and estimate are below.

================================== =============================================
Item                               Clamped revision
================================== =============================================
SRAMs, pins, grid and clock tree   unchanged
cells added or moved               at most 400; estimate about 240
new flops                          9 for CLAMP, 9 for E's copy, each on an
                                   existing clock-gate leaf and in an existing
                                   chain
logic                              decode and read-back of CLAMP, the
                                   comparators and the shifted limits, a
                                   select ahead of E's final select
================================== =============================================

The base revision leaves room for these cells near the error unit and the
control registers. The clamped revision is signed off with the same limits
as the base, with the frozen items above held by its own configuration.
The RTL change is kept as a patch against the base RTL, which make applies
to a copy (``make eco-rtl``), so that the base RTL and its database stay as
they are.
