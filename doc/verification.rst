..
   =====================================================================
   verification.rst  zaurak-ics testbench, case files and runs
   =====================================================================

#######################
zaurak-ics verification
#######################

1 Testbench
===========

The top-level testbench ``zaurak_ics_tb`` (``tb/zaurak_ics_tb.sv``) holds
one instance ``dut`` of ``zaurak_ics`` with its default parameters and
drives every input port from a pair of case files. The case files are
written by the reference model (``model/``), which is bit-exact and
cycle-exact at the ports, from the scenarios in ``tests/scenarios.py``
(``make cases``). In every cycle the bench compares each output that the
model can predict with the model's value, and it runs checks of its own
that do not depend on the model. It was written from the specification
alone, without reference to the RTL.

A run is chosen with ``+test=NAME``, and the bench then reads
``tests/cases/NAME.core`` and ``tests/cases/NAME.host`` from the project's
root (``+cases=DIR`` reads another folder). It writes no file, uses no DPI,
reaches into no part of ``dut`` and overrides no parameter. Its last line
is ``BENCH PASS`` when every comparison matched and every check held, and
``BENCH FAIL`` otherwise, after the first twelve errors with their cycle,
field, expected and seen values. A run stops at the twelfth error.

The scenarios use the model's own clocking, so that a reactive driver can
be written against it: the host driver waits for ``reg_ack`` as a real host
does, and the workload's channel computes each receive set from the
transmit sets already seen at the ports. Each scenario also asserts on the
model that it does what it is meant to (a strobe accepted or refused, a
request seen in a given cycle, a value read back), and a scenario that
fails its own assertions leaves no case files.

2 Clocking
==========

The two clocks are asynchronous in the product. The bench locks them 3:1
with a fixed phase, so that every run repeats exactly and the model can
predict every cycle of both domains. The timing is listed below
(``timescale 1ns/1ps``).

============================== ==============================================
Item                           Value
============================== ==============================================
``clk`` rising edge ``k``      10.000 + 13.334 k ns, high for 6.667 ns
``reg_clk`` rising edge ``m``  15.000 + 40.002 m ns, high for 20.001 ns
Core inputs of cycle ``k``     driven 1 ns after ``clk`` edge ``k``
Core outputs of cycle ``k``    compared 1 ns before ``clk`` edge ``k+1``
Host inputs of cycle ``m``     driven 1 ns after ``reg_clk`` edge ``m``
Host outputs of cycle ``m``    compared 1 ns before ``reg_clk`` edge ``m+1``
``scan_en``, ``scan_in``       0 throughout
============================== ==============================================

Register edge ``m`` falls 5 ns after core edge ``3m``. Both periods lie
within 1% of 13.333 ns and 40 ns. The ``+period_ns`` plusarg that the
sign-off command appends is accepted and does not change these times.

Because of the lock, a request raised in register cycle ``m`` is seen by
the core in cycle ``3m+5`` when the handshake is idle and the core has
settled after its last reset, and a request that the core has not seen
before first reaches it in a core cycle ``3j+2``. The scenarios place a request on
a chosen core cycle with this rule and check on the model that it landed
there.

3 Case files
============

3.1 Format
----------

Both files begin with one header line that starts with ``#`` and names
the generator. Every further line holds one cycle, from cycle 0, in fixed
width hexadecimal fields separated by single spaces. A line that cannot be
read, a missing header or a missing file fails the run. The core file has
one line per core cycle, and the run ends after its last line. The host
file must hold at least a third as many lines. The fields of the core file
are listed below.

============ ====== ============================================================
Field        Digits Meaning
============ ====== ============================================================
rst_n        1      driven
rx_valid     1      driven
accept       1      the model accepts this strobe (pairing and counts only)
rx_i         12     driven, element ``e`` in bits ``12e+11:12e``
rx_q         12     driven
check        1      bit 0 compares ``tx_valid``, bit 1 ``tx_i`` and ``tx_q``
tx_valid     1      expected
tx_i         16     expected
tx_q         16     expected
============ ====== ============================================================

The fields of the host file are listed below.

============ ====== ============================================================
Field        Digits Meaning
============ ====== ============================================================
reg_rst_n    1      driven
reg_req      1      driven
reg_we       1      driven
reg_addr     2      driven
reg_wdata    4      driven
check        1      bit 0 compares ``reg_ack``, bit 1 ``reg_rdata``
reg_ack      1      expected
reg_rdata    4      expected
============ ====== ============================================================

3.2 Unknown values
------------------

Where the model cannot know an output, its check bit is 0. This applies
to the first core cycle (before the reset has acted), to the transmit
samples before the first clear pass zeroes them, and to the register
outputs of register cycle 0. Every other output of every run is compared
in every cycle: the transmit port in about 99.9% of core cycles and both
register outputs in every register cycle from cycle 1.

4 Runs
======

Every run starts with the power-up resets (``rst_n`` low in core cycles 0
to 3, ``reg_rst_n`` low in register cycles 0 and 1), which are followed by
the clear pass in core cycles 6 to 261. Receive samples between strobes
change in every cycle, except in the workload, so that a capture outside
the strobe cycle shows. The runs and the review findings (the design
review, section 1) that they cover are listed below. Frame cycles ``f``
are those of the specification, section 4.4.

.. list-table::
   :header-rows: 1
   :widths: 16 54 12 10

   * - Run
     - What it exercises
     - Review
     - Core cycles
   * - workload
     - 130 back-to-back frames with adapt and steer_adapt set (step_c 10,
       step_b 2), in a closed loop: each receive set is the donor signal
       through the donor vector, plus the core's own transmit sets two to
       four frames old through 16 coupling filters, plus noise. FRAMES,
       WEIGHT and STATUS read every ten frames, FRAMES last at 130 so that
       bit 7 of the count is set. Gives ``frame_cycles`` and the activity
       for power.
     - DR-1, DR-7, DR-14
     - 34,151
   * - idle_start
     - Single frames from idle, strobes in the first and last cycles of a
       tail and in the first cycle after it, STATUS, FRAMES and CONTROL
       read while idle and busy, WEIGHT read in the cycle of its load
       (``f = 299``) and in the cycles after it, non-default donor and
       steering.
     - DR-7
     - 3,096
   * - strobe_timing
     - Strobes dropped at ``f = -2, -1, 100, 252, 254, 255``, accepted at
       253 and in the tail, ignored during a clear pass (including its
       first and last cycles) and with the run bit clear, the first strobe
       after the pass, overrun read and cleared by W1C, and a W1C applied
       in the same cycle as an overrun, which wins.
     - DR-7
     - 4,246
   * - host_clear
     - A clear written in ``f = 100`` under back-to-back strobes: strobes
       refused at ``f = 253``, in the tail and in the cycle the write is
       applied (``f = 320``), ignored in the pass, frames from frame 0
       after it. The run bit cleared in mid-frame in the same way, then set
       again. CONTROL writes that clear adapt and then steer_adapt in
       mid-frame under back-to-back strobes, applied at the next boundary
       with no strobe refused and no overrun. A STEP write after the last
       frame, applied in its ``f = 320``, with STATUS, FRAMES and STEP read
       around it.
     - DR-4, DR-14, DR-18, DR-19
     - 6,938
   * - config_boundary
     - STEP writes seen from idle in the strobe cycle, at ``f = -2`` and
       at ``f = -1``. Under back-to-back frames, writes seen in the first
       E stage, exactly at a boundary, one cycle after it, at the
       beamformer copy (``f = 263``) and in the weight update. DONOR writes
       in an isolated frame's weight update and in the last cycle of a
       tail. A chain of ten frames, each started in the tail of the one
       before, whose ``f = -2`` applies a waiting STEER or DONOR write at
       ``f = 257, 263, 264, 271, 285, 298, 299, 306`` or 319 of the older
       frame, inside its weight update. CLAMP written at a boundary.
     - DR-3, DR-11 (base)
     - 11,197
   * - clear_after_adapt
     - Eight frames with step_c 0 and large receive samples, which leave
       saturated errors and coefficients, then a host clear in mid-frame
       and six frames that must start from a cleared state.
     - DR-2, DR-4
     - 4,602
   * - zero_reference
     - A clear with STEER zero, then 16 back-to-back frames with run and
       adapt set and receive samples of ``+1 - 1j`` and ``-1 + 1j``, whose
       errors scale to 0 and -1. The references stay zero, so no tap may
       move. STEER is restored while idle, and in the third of ten
       full-scale frames that follow, tap 0 meets the first nonzero
       reference, and the errors must still be exactly 16 times the
       receive samples.
     - DR-15
     - 8,351
   * - core_reset
     - Core resets alone with non-default configuration (STEP 0x5A, donor,
       steering): in mid-frame with a read raised so that it reaches the
       core in the first cycle after the reset, served in the 16th; after a
       waiting write was applied but before its acknowledge crossed
       (applied after the pass); while a read's acknowledge crosses, one,
       two and three cycles after the read was served (the count from
       before the reset is returned); after a clear write was applied (a
       second clear pass follows). Seven resets 1 to 9 cycles after a run
       write was applied, across the acknowledge's round trip (run reads 0
       and a strobe is ignored after each pass), and one a cycle after a
       run write that waited through a clear pass, whose acknowledge never
       crosses (run is set after the reset's pass).
     - DR-2, DR-5, DR-17
     - 11,937
   * - port_reset
     - Register-port resets alone under back-to-back frames: with no
       transfer, withdrawing a waiting CONTROL write (strobes go on),
       after a STEP write was applied (the write stays), with a read in
       flight, and accesses raised in the cycle the reset input rises and
       in the first cycle out of reset. Two STEER writes waiting for the
       boundary with ``reg_req`` held high through the reset and a
       different request at once after it: one withdrawn long before the
       boundary (dropped), one whose boundary falls in the last cycle in
       which the core still sees it (applied, never acknowledged).
     - DR-16
     - 5,771
   * - saturation
     - Two read-outs of the steering matrix after a clear with adapt off:
       four frames, each with one receive element at full scale, so that
       ``tx_t`` shows ``M(t, s)`` to its last bit. The first read-out uses
       steering that places a product of every beamformer unit just above
       a rounding boundary, the second full-scale corner values. Then
       random full-range donor and steering adapting with full-scale
       errors, and full-scale receive samples, donor and steering with
       step_c and step_b 0, so that coefficients, errors, weights and
       transmit samples saturate at both ends.
     - none
     - 12,546
   * - registers
     - Reset values of addresses 0x00 to 0x27, aliases on address bits 3
       to 7, all-ones and pattern writes read back on every writable
       register, CONTROL bit by bit, writes to read-only and unused
       addresses and CLAMP ignored, CONTROL and STATUS during a clear pass,
       FRAMES and WEIGHT after three frames.
     - none
     - 6,512

The eleven runs take about 109,300 core cycles together. On the RTL they
finish in about 3 s of Verilator, well inside the 40 s that the sign-off
command allows for all runs.

5 Checks of the bench
=====================

Besides the comparison with the model, the bench makes the checks below in
every run. They rest on the specification and on the ports alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - One transmit strobe per strobe
     - Every strobe that the case file marks as accepted is paired, in
       order, with the next ``tx_valid``. A ``tx_valid`` with no strobe to
       pair, or a strobe still unpaired 270 cycles later, fails. A core
       reset (``rst_n`` low) abandons the strobes not yet paired at the
       end of that cycle.
   * - Latency
     - Each paired latency is at most 270 cycles (the specification gives
       267).
   * - Known strobes
     - ``tx_valid`` from two core cycles after ``rst_n`` was first low, and
       ``reg_ack`` from two register cycles after ``reg_rst_n`` was first
       low, are never X or Z (``$isunknown``). This matters in four-state
       and gate simulation.
   * - Handshake
     - ``reg_ack`` rises only after a cycle with ``reg_req`` high, stays
       high while ``reg_req`` stays high (except after a register-port
       reset), falls in the register cycle after ``reg_req`` falls, and
       ``reg_rdata`` holds while ``reg_ack`` is high. A request with no
       ``reg_ack`` for 1,000 register cycles fails.
   * - Host stimulus
     - The case file never raises ``reg_req`` while ``reg_ack`` is high and
       never changes the fields of a held request, outside register-port
       resets. A request raised in the first register cycle in which
       ``reg_ack`` is low is allowed, as the specification, section 6.1,
       allows it.
   * - Watchdog
     - A run that has not ended 16 core cycles after its last line fails.

6 Figures
=========

The bench prints the figures below, which the sign-off command holds to
the specification's limits.

=========================== ================================ ======= =======
Figure                      Taken from                       Limit   Result
=========================== ================================ ======= =======
``frame_cycles``            workload: mean spacing of the    256     256
                            transmit strobes
``latency_cycles``          every run: longest accepted      270     267
                            strobe to ``tx_valid``
``traffic_start_ns``        workload: first accepted strobe  none    10,677
``traffic_end_ns``          workload: end of the cycle of    none    454,593
                            the last transmit strobe
=========================== ================================ ======= =======

The last two bound the window of sustained frames, which the power
analysis can use so that the reset and the first clear pass do not dilute
the activity.

The workload shows the loop settling. Its coupling channel has gains of
1, 0.5 and 0.25 at two, three and four frames of delay, spread over the
four receive elements in random directions, and the donor signal is white
with components between 0.15 and 0.3 of full scale. The power of the
transmit error (the transmit sample less the donor signal that it should
carry) falls as the beamformer weights move away from their cleared value
``a/4`` to null the coupled signal, as listed below by blocks of ten
frames.

======== ================ =====================
Frames   Transmit error   Cancelled-signal
         (dB full scale)  residual (dB)
======== ================ =====================
0-9      -14.3            -9.2
10-19    -15.6            -8.2
20-29    -21.2            -8.0
30-39    -19.1            -8.7
40-49    -22.8            -8.2
50-59    -23.3            -9.4
60-69    -21.5            -9.4
70-79    -22.1            -8.8
80-89    -22.3            -10.4
90-99    -25.1            -9.5
100-109  -20.6            -10.0
110-119  -19.3            -9.4
120-129  -22.1            -10.2
======== ================ =====================

The residual coupled signal left in the cancelled signals hardly changes
in 130 frames. Each tap of the sign-regressor update moves by at most one
scaled error a frame, and a step small enough to keep an element's 256
taps stable together gives the filters a time constant of some hundreds
of frames, longer than a bench run can be. The filters' arithmetic is
still compared with the model in every cycle of every run.

7 What is not checked
=====================

The items below are outside the bench, for the reasons given.

* The clock phases are fixed, so a new request first reaches the core only
  in every third core cycle and the crossing of the acknowledge always
  meets the same edge. Other phases are left to the sign-off crossing checks, since the
  model can only predict a locked pair of clocks.
* Under the lock, a request that first reaches the core in a cycle
  ``3j+2`` and is served there always has its acknowledge sampled by the
  port at the next ``reg_clk`` edge. A transfer served again after a core
  reset is therefore shown only for writes that waited and were applied
  off that phase (resets 2, 4 and 14 of core_reset).
* The bench looks at no signal inside ``dut``, as the sign-off command
  requires, so the rule that the held request fields never change while
  the core sees the request is checked at the ports and by an assertion
  in the register port, which is checked in every run on RTL. port_reset's
  STEER write applied at the boundary in the last cycle in which the core
  sees it lands at the wrong address if the fields change in that window.
  A copy of the RTL whose fields were reset with ``req_held``
  (``rtl/register_port.sv`` edited outside the repository) was run through
  the sign-off bench. port_reset failed with ``MISMATCH host cycle 1658
  reg_rdata expected 5678 seen 0``, and with the assertion in place it
  also stopped with ``held fields changed while the core saw the
  request``.
* ``scan_out`` is not compared and scan stays off. Scan shift is simulated
  by its own script through every chain.
* FRAMES counts to 130 at most, so bits 8 to 15 of the count never
  rise. Taking it past 2**16 strobes would need about 17 million cycles.
* Only ``LANES = 4`` is simulated, because the bench may not override the
  parameter and this revision is built with four lanes.
* The clamped revision's CLAMP behaviour. The base revision ignores the
  write that config_boundary makes, and the clamped revision regenerates
  the cases with its own model.
* X propagation inside the design. Verilator is two-state, so the
  ``$isunknown`` checks act only in four-state and gate simulation.
* Port conflicts inside the SRAMs (DR-1) are caught by the assertion in
  the lane, and seen here only through their effect on the outputs.
* The filters' convergence to the coupling channel, for the reason given
  in section 6.

8 Mutants
=========

8.1 Survivors answered by stimulus
----------------------------------

The mutants below survived a mutation check and are now caught by the run
named. Each was applied by hand to a copy of the RTL, and that run then
failed with the mismatch given.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Mutant
     - Run
     - Failure
   * - ``control_registers.sv``: bit 7 of ``frames + 1`` stuck at 0
     - workload
     - FRAMES reads 0x0002 instead of 0x0082 after frame 129
   * - ``beamformer_multiplier.sv``: bit 4 of ``first & third`` stuck at
       0 in unit 2, real part, level 1, group 3
     - saturation
     - ``M(2, 3)`` one LSB low in the first read-out, so ``tx_2`` of its
       fourth frame is one LSB off in I and Q
   * - ``beamformer_unit.sv``: unit 0's ``steer_copy_i`` loaded at every
       edge of the unit's clock
     - config_boundary
     - the STEER write applied at ``f = 263`` of the older frame reaches
       its step 5, and ``tx_0`` of the next frame differs

8.2 Unanswered mutants
----------------------

The four survivors below change no output under any input, so no
stimulus can answer them. Each was also applied by hand and passed every
run. The reasoning follows, with ``f`` the frame cycle of the frame in
question. A register behind a clock gate loads only at edges where the
gate's enable was high in the cycle before.

**Lane 2's multiply_valid resets to 1** (``mac_lane.sv``). The register
only feeds the lane's gate enable. With the fault it is 1 in reset cycles,
where ``!core_rst_n`` already opens the gate, and in the first cycle out
of reset, since the first edge out of reset loads ``update_valid``, which
is 0. In that first cycle ``clear_running`` is 1, because every reset edge
sets it, so ``store_clear`` opens the gate anyway. The enable is the same
in every cycle.

**configuration_copy inverted** (``frame_sequencer.sv``). The strobe loads
the lanes' ``adapt_frame`` and the error unit's ``step_frame``, and is a
term of the error unit's gate enable. With the fault the copies load at
every open edge except the one in ``f = -1``, and the error unit's gate
opens in almost every cycle.

* ``adapt_frame`` is used only in the U stages, ``f = 0`` to 255. When
  this survivor was found, every CONTROL write waited for an idle core, so
  the adapt bit was constant through a frame and both copies were equal in
  every U stage. Since DR-19, a CONTROL write that changes only adapt is
  applied in ``f = -2`` of the next frame, which is ``f = 254`` of the
  running one under back-to-back frames, so the copies can differ in that
  frame's last U stages, and host_clear makes such a write. Whether the
  mutant is now caught is not known, because the mutation check has not
  been run on the RTL with DR-19.
* ``step_frame`` is used only when ``step_error`` takes it in ``f = 254``.
  With the fault it then holds the step of ``f = 253``, and as built the
  step of ``f = -1``. A STEP write is applied only while the core is not
  busy or in a frame's ``f = -2``, and no other frame's ``f = -2`` falls
  in ``f = -1`` to 252, because the next strobe is accepted at ``f = 253``
  at the earliest. The two values are equal.
* The extra edges of the error unit come in cycles in which
  ``sum_active``, ``update_rotate``, ``error_load``, ``error_valid`` and
  ``clear_start`` are all 0. The scaled-error ring then holds,
  ``error_valid`` reloads 0, ``error_i``, ``error_q`` and ``step_error``
  keep their values, and ``error_element`` is read only with
  ``error_valid``. The accumulator ring turns, but each element restarts
  from the preload in its first slot, so its contents outside the S
  window are never used.

**sum_active dropped from the error unit's gate enable**
(``error_unit.sv``). ``sum_active`` is ``update_valid`` two cycles late.
In a cycle with ``sum_active`` high, either ``update_valid`` is high, or
the slot in U two cycles before was 254 or 255 and ``error_load`` is high
for the E stage of slot 253 or 254. Both are terms of ``update_rotate``,
which stays in the enable, so the enable is unchanged.

**update_start dropped from the clear of transmit_window**
(``beamformer.sv``). The window then stays set from a frame's first error
until a core reset. It only feeds the gate enable of the four beamformer
units, whose clocks then run in every cycle. The units' registers with an
enable (``error_own``, the donor and steering copies, ``result``,
``candidate``, ``matrix``, ``transmit``, ``weight``) load only when it is
high, which is only in ``f = 256`` to 306 of a frame, in the first eight
cycles of a clear pass or in reset, where the gate as built is open too.
The other registers (Booth digits, multiplicands, the carry-save product
and the beamformer's shared total) load at every open edge, but are read
only by the result register two edges after the operands are taken, and
by steps 2 and 4 one edge after the total. Those edges fall inside the
same unbroken window (``f = 256`` to 306, or the clear's eight cycles), in
which the gate as built is open, so the extra loads outside it are
overwritten before they are used.

9 Running
=========

``make cases`` writes the case files, and ``signoff run
signoff/zaurak_ics.toml --only lock,design,bench`` runs every run on the
RTL. One run can be built and run by hand from the project's root as
below, with run-time copies under ``build/`` of the kit's SRAM model (its
``VERBOSE`` parameter set to 0) and of the clock-gate cell
``sky130_fd_sc_hd__sdlclkp_1`` with its latch primitive.

.. code-block:: text

   verilator --binary --timing --top-module zaurak_ics_tb -Mdir build/verif/obj \
       tb/zaurak_ics_tb.sv rtl/*.sv build/verif/cells.v \
       build/verif/sky130_sram_1kbyte_1rw1r_32x256_8.v
   build/verif/obj/Vzaurak_ics_tb +test=workload
