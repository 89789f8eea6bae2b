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
       around it. The adapt bit set again at the boundary of frame 19
       after the clear, late enough for slot 0 to meet a nonzero reference
       sign (section 8.4).
     - DR-4, DR-14, DR-18, DR-19
     - 8,986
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
       before the reset is returned); in the first cycle of a clear pass
       that a clear write started (a second clear pass follows). Seven
       resets 1 to 9 cycles after a run write was applied, across the
       acknowledge's round trip (run reads 0 and a strobe is ignored after
       each pass), and one a cycle after a run write that waited through a
       clear pass, whose acknowledge never crosses (run is set after the
       reset's pass). Then 16 resets, 2 to 4 cycles long, in ``f = 261`` to
       265, three at each: in the first frame after a clear pass (zero set
       held), in a frame from idle after a completed one, and in the second
       of three back-to-back frames, and one more in ``f = 263`` with the
       run bit alone and reset values. Each frame's own set differs from
       the set before it in every part, so ``tx_i`` and ``tx_q`` show any
       load during the reset. Last, resets in the cycle before a clear
       pass, in its first cycle and in its second, while ``tx_i`` and
       ``tx_q`` hold a set that is nonzero in every part: the pass after a
       reset in a frame's tail and the pass of a host clear. The set must
       hold until the pass after the new reset zeroes it. The configuration
       is written again after each of these resets, and the last frames run
       to the end.
     - DR-2, DR-5, DR-17
     - 41,700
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

The eleven runs take about 141,200 core cycles together. On the RTL they
finish in about 1.5 s of Verilator, well inside the 40 s that the sign-off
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
* The clamped revision's CLAMP behaviour, which its own bench checks
  (section 10). The base revision ignores the CLAMP write that
  config_boundary makes.
* X propagation inside the design. Verilator is two-state, so the
  ``$isunknown`` checks act only in four-state and gate simulation.
* Port conflicts inside the SRAMs (DR-1) are caught by the assertion in
  the lane, and seen here only through their effect on the outputs.
* The filters' convergence to the coupling channel, for the reason given
  in section 6.

8 Mutants
=========

8.1 Result
----------

The sign-off command's mutant check draws 30 mutants over all modules and
20 more in control logic, and counts a mutant as caught when a run fails or
hangs. Its result on this revision in the base's full sign-off of r21
(``build/signoff_full``), with the default draw, is listed below.

=============== ========== ====== =============
Draw            Caught     Bar    Survivors
=============== ========== ====== =============
all modules     29 of 30   85%    20
control logic   17 of 20   70%    96, 100, 102
=============== ========== ====== =============

The same draw gives the same mutants in every run, but the command's
equivalence proof of mutant 100 does not always end within its CPU limit
(its log of r21 stops unfinished, where r20's ended in 4.6 s): it proved the mutant
equivalent to the RTL and counted it as caught in the sign-off of r20
(18 of 20, 90%), and did not in those of r19 and r21, where it survived.
Section 8.2 argues why no run can catch it.

In each draw the command set one mutant aside by its own rule (13 and 107,
which change only a RAM's idle pins or reads that no output uses) and drew
another in its place.

8.2 Survivors
-------------

No port sequence that begins with the reset the specification requires
can tell the four survivors below from the RTL as built, so no run can catch
them. Each is argued in full after the table.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Number
     - Place
     - Mutant
   * - 20
     - ``mac_lane.sv``, line 237
     - lane 2's ``multiply_valid`` resets to 1
   * - 96
     - ``beamformer_control.sv``, line 60
     - unit 0's ``matrix_enable`` is 1 in every cycle that follows a cycle
       out of reset
   * - 100
     - ``error_unit.sv``, line 53
     - ``sum_active`` dropped from the error unit's gate enable
   * - 102
     - ``beamformer.sv``, line 90
     - ``update_start`` dropped from the clear of ``transmit_window``

The arguments count frame cycles ``f`` as the specification, section
4.4, does, and rest on three facts. A register behind a clock gate loads at
a rising edge only when the gate's enable was high in the cycle that the
edge ends. ``scan_en`` is 0, as the specification requires in ``func``.
Every core reset, however short, sets ``clear_running`` and
``clear_first``, so the first cycle out of reset is the first cycle of a
clear pass.

**20, lane 2's multiply_valid resets to 1.** The register feeds only the
lane's gate enable ``lane_enable``. The gate is open in every reset cycle,
and the edge that ends the first cycle out of reset loads the register from
``update_valid``, which the reset cleared, so the mutant differs only in
the first cycle out of reset. In that cycle ``store_clear`` is 1, because
the clear pass starts there, and the gate is open in both designs.
``lane_enable`` is therefore the same in every cycle, and so is every
register of the lane. Only a reset without a clear pass after it could
expose the mutant, and there is none.

**96, unit 0's matrix_enable stuck at 1.** As built, step 5 writes entry
``phase mod 4`` of each unit's matrix at phases 40 to 43 of a weight update
or a clear. With the fault, unit 0 also writes entry ``phase mod 4``, with
the finish stage's value of that cycle, at every other edge at which its
gate is open: in the first cycle of a reset, in a clear's first cycle and
its phases 37 to 39, in a frame's transmit set (``f = 256`` to 263, at
phase 0, so entry 0) and at phases 1 to 39 of the weight update. The matrix
is read only by the transmit set, entry ``r`` at the edge that ends ``f =
256 + r``. WEIGHT returns the weights, and step 5 forms the matrix from the
weights and the steering copy alone. Entry 0 is read at the same edge as
the transmit set's first extra write, so the read takes the old value, and
entries 1 to 3 are not written before they are read. Every extra write in
an update or a clear is followed by phases 40 to 43, which write all four
entries with the values as built, since the finish stage does not depend on
the matrix. From phase 43 to the next frame's ``f = 256`` the gate is
closed. A reset in any of these windows is followed by a clear pass, which
runs phases 37 to 43 before a strobe can be accepted. Every read of the
matrix therefore returns the value as built. To expose the mutant, an error
would have to reach the beamformer while an update runs, which the frame
spacing rules out (the last phase is at ``f = 306``, which is ``f = 50`` of
a back-to-back frame) and the beamformer asserts, or a frame would have to
follow a reset without a clear pass. With ``scan_en`` high the gates open
at every edge and the mutant would show, but the specification allows that
only in ``shift``, where every flop shifts.

**100, sum_active dropped from the error unit's gate enable.** In the
sequencer ``sum_active`` is ``update_valid`` two cycles late, and a reset
clears both. A frame's U stages run from slot 0 to slot 255 without a break
unless a reset abandons them. In a cycle out of reset with ``sum_active``
high, either ``update_valid`` is high, or the slot in U two cycles earlier
was 254 or 255 and no frame follows back to back, so the cycle is ``f =
256`` or 257. ``error_load`` is high in ``f = 255`` to 258 for the E stages
of slots 252 to 255. ``update_valid`` and ``error_load`` are both terms of
``update_rotate``, which stays in the enable, and ``!core_rst_n`` holds the
gate open in reset cycles. The enable is therefore the same in every cycle.

**102, update_start dropped from the clear of transmit_window.**
``transmit_window`` feeds only ``unit_enable``, the gate enable of the four
beamformer units. With the fault it is set by the first error after a reset
and stays set until the next reset, so the unit clocks run in every cycle
from then on. As built, ``unit_enable`` is high in three kinds of unbroken
window: ``f = 256`` to the update's last phase at ``f = 306``, a clear's
first cycle and its phases 37 to 43, and reset cycles. The mutant adds edges
only outside these windows.

The units' registers and the shared total fall in two groups. The first
group has an enable (``error_own``, the donor and steering copies,
``result``, ``candidate``, ``matrix``, ``transmit`` and ``weight``), and
each enable is high only inside a window: ``error_valid``, ``update_start``
and ``clear_start`` are terms of ``unit_enable``, ``result_enable`` follows
an error by two cycles of the same window, and the other enables decode a
nonzero phase. These registers load at the same edges in both designs. The
second group (the Booth digits and multiplicands, the carry-save products
and the shared total) loads at every open edge. Each of its values is used
only along a chain that starts and ends inside one window: operands, then
product, then ``result``, with the total ahead of the operands in steps 2
and 4. No first-group register loads from the second group at the first two
edges of a window. ``result`` first loads at the edge that ends ``f =
258``, after the operands and the product were loaded at the two edges
before it, and a clear's first edges load only the copies, the weights and
the transmit set, from the configuration and zero. An extra edge therefore
only overwrites a value that is loaded again before it is used, and every
first-group register and output is the same in both designs.

8.3 Checks of the arguments
---------------------------

Each survivor was applied by hand to a copy of the RTL outside the
repository, and each copy was run through the sign-off bench (``--only
design,bench`` with its own ``--out``). All eleven runs passed on every
copy.

The four copies were also simulated beside the RTL as built, in one
Verilator model outside the repository, from a state of zeros and with
random stimulus at the ports. Four seeds of 2,000,000 core cycles each gave
``reg_clk`` periods between 38 and 42 ns at random phases, 262 core resets
and 348 register-port resets at random times, about 51,000 receive strobes,
of which 20,786 gave a transmit strobe, and 79,380 register transfers
(CONTROL writes with random run, adapt, steer_adapt and clear bits, STEP,
DONOR, STEER and other writes, and reads of every address). No port output
differed in any cycle. Inside, the gate enables of mutants 20 and 100 never
differed, as the arguments state, while unit 0's matrix differed in 13% of
cycles under mutant 96 and the unit gate enable in 84% under mutant 102.
The same model saw a difference at the ports within the first 40,000
cycles of every seed for the inverted configuration copy of section 8.4,
and within the first frame for one inverted bit of the receive register.

8.4 Earlier draws
-----------------

Earlier mutant checks left the survivors below, which the run named now
catches. Each was applied by hand to a copy of this revision's RTL, and
that run failed with the first mismatch given.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Mutant
     - Run
     - First mismatch
   * - ``control_registers.sv``: bit 7 of ``frames + 1`` stuck at 0
     - workload
     - FRAMES reads 0x0002 instead of 0x0082 after frame 129
   * - ``beamformer_multiplier.sv``: bit 4 of ``first & third`` stuck at
       0 in unit 2, real part, level 1, group 3
     - saturation
     - ``tx_2`` one LSB off in I and Q in the fourth frame of the first
       read-out, from ``M(2, 3)``
   * - ``beamformer_unit.sv``: unit 0's ``steer_copy_i`` loaded at every
       edge of the unit's clock
     - config_boundary
     - the STEER write applied at ``f = 263`` of the older frame reaches
       its step 5, and ``tx_0`` of the next frame differs
   * - ``frame_sequencer.sv``: ``configuration_copy`` inverted
     - host_clear
     - every ``tx_t`` off in I and Q in the frame in which adapt is set
       again

The inverted ``configuration_copy`` loads the lanes' copy of adapt in every
cycle but ``f = -1``, so when a CONTROL write that changes only adapt is
applied in ``f = -2``, the frame's slot 0 still uses the old bit. In lane
0, slot 0 updates tap 15 of filter (0, 0) with the sign of ``x_0[n-17]``,
which is zero in the first 17 frames after a clear. host_clear therefore
sets adapt again at the boundary of its 20th frame after the clear (frame
19), and asserts on the model that the reference and the scaled error of
that update are nonzero. The step copy that the same strobe loads is handed
to E in ``f = 254`` and, with the fault, holds the step of ``f = 253``,
which equals the copy of ``f = -1``, because a STEP write is applied only
while the core is idle or in some frame's ``f = -2``.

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

10 Clamped revision
===================

10.1 Bench and cases
--------------------

The clamped revision is simulated with the same testbench, on the copy of
the RTL that ``make eco-rtl`` writes from the base RTL and the patch
``eco/clamp.patch`` (``build/eco/src/rtl``). Its design file
(``eco/design.json``) names that copy and twelve runs, and the sign-off
configuration takes it with ``-D revision=clamp``. The model is the same
code with ``ZaurakModel(clamp=True)``, and ``tests/scenarios.py --revision
clamp`` (``make eco-cases``) writes the cases of the runs that differ into
``tests/cases_clamp``, which the bench reads with ``+cases``. The runs are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 58 10

   * - Run
     - Cases
     - What it adds in the clamped revision
     - Review
   * - workload, idle_start, strobe_timing, host_clear, clear_after_adapt,
       zero_reference, saturation
     - base
     - Nothing. They never write CLAMP, so the limit stays at its reset
       value of 0, and the clamped RTL must give the base revision's
       outputs in every cycle. ``make eco-check-cases`` checks that the
       clamped model writes these cases line for line.
     - DR-5
   * - config_boundary
     - clamped
     - The base stimulus. Its CLAMP write of 64, applied at the boundary of
       two back-to-back frames, now reaches the second frame only, and the
       read-back returns 64.
     - DR-11
   * - core_reset
     - clamped
     - A limit of 448 before reset 1, which returns CLAMP to 0 (read back
       0 after the reset, and the frames that follow run unclamped), and a
       limit of 17 before reset 3, with CLAMP read 0 after reset 4. The
       resets around the transmit set's load and around the first cycle of
       a clear pass run as in the base.
     - DR-5
   * - port_reset
     - clamped
     - Every frame runs with a limit of 200, which the port resets keep. A
       CLAMP write waiting for a boundary is withdrawn by a port reset, and
       a CLAMP read raised in the first register cycle after that reset
       returns 200.
     - DR-16
   * - registers
     - clamped
     - CLAMP read back after writes of 0xFFFF (0x01FF) and of a pattern
       (bits 8:0 kept), and 0x01FF after the writes to read-only addresses.
     - none
   * - clamp_limits
     - clamped
     - 20 back-to-back frames whose limit or step changes at every
       boundary, from a write made in mid-frame and applied at
       ``f = -2``, which is ``f = 254`` of the frame before: limits 1, 2,
       3, 37, 64, 100, 255, 256, 510 and 511 and 0 again, step_c 0, 1, 2,
       4, 7, 8 and 15, with errors beyond every limit on both sides and
       inside the wider ones. Twelve back-to-back full-scale frames that
       saturate the errors, with the clamp off and then at 400, and ten
       from idle with a limit of 300 from the clear, so that both ends of
       the scaled-error ring load clamped saturated errors while the taps
       are still moderate. Writes seen at ``f = -2`` and ``f = -1`` of a
       frame from idle, in an isolated frame's weight update (applied at
       ``f = 320``), at ``f = -2`` of frames started in the weight update
       of the one before, and during a clear pass. Last, seven clears each
       followed by errors of exactly 16 rx, at, one inside and one beyond
       limits of 47, 48, 49, 1, 511 and 17, whose scaled errors alone move
       tap 0 of the frame after next.
     - DR-11, DR-20

10.2 Results
------------

The function groups of the sign-off command were run on the patched RTL
of the lean patch (E's clamp as a select ahead of the base revision's
final select, specification section 13.3) with the command below, which
``make eco-function`` runs. For this run the patched copy was written to
a folder of its own, and the configuration and design file were copied
outside the repository with only the copy's folder changed. The results
are listed below.

.. code-block:: text

   make eco-rtl
   signoff run signoff/zaurak_ics.toml -D revision=clamp \
       --only lock,design,bench,mutants,coverage -j 2 --out build/signoff_clamp_fn

=================== ============================== ======================
Check               Result                         Bar
=================== ============================== ======================
bench               12 of 12 runs pass             every run
``frame_cycles``    256                            256
``latency_cycles``  267 in every run               270
coverage            490 of 490 lines, 207 of 207   90% of each
                    branches
mutants, all        29 of 30 (96.7%)               85%
mutants, control    17 of 20 (85%)                 70%
=================== ============================== ======================

The twelve runs take 2.8 s of Verilator. The survivors are the four of
section 8.2, under the same numbers as in the previous patch's draw: 21
(lane 2's ``multiply_valid`` resetting to 1), 96, 100 and 102. Their
arguments hold unchanged, since the patch touches none of the logic that
they rest on. The draw placed three mutants in the clamp logic, and each
was caught: bit 7 of ``clamp_low`` stuck at 0 and bit 12 of the resolved
error stuck at 1 in the Q resolver's clamp test, both by port_reset, and
``write_clamp`` stuck at 1, by strobe_timing. The four-state simulation
was not repeated on this patch.

The results above are from r18. They were taken on the patched RTL and
bench of r18, before commit 5d48a27 blocked the transmit load during a
core reset and commit aa560a4 added resets to core_reset. On the patched
RTL of r19, the same groups run by ``make eco-function`` in a rehearsal
of the CI from a fresh clone at ad1603f give the same results: 12 of 12
runs pass (16 of 16 bench items), 100% of lines and branches, mutants 29
of 30 and 17 of 20, with the survivors 21, 96, 100 and 102.

10.3 Mutants of the clamp logic
-------------------------------

Because the draw seldom lands in the few lines that the patch adds,
mutants of the clamp logic are applied by hand to a copy of the patched
RTL outside the repository and run on clamp_limits (registers as well for
the read-back). The list of the previous patch (H1 to H19) named signals
that the lean patch no longer has, and is withdrawn. The mutants below
were run with the Icarus build of ``make eco-lint`` on the patch of
commit bb5e27d, and each is caught by the run and mismatch given. M15
passes clamp_limits, which reads no other register while CLAMP is
nonzero, and fails registers.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - No.
     - Mutant
     - Result
   * - M1
     - carry-in of the clamp test dropped, so that a negative error is
       clamped only beyond ``-(L + 1)``
     - clamp_limits, ``MISMATCH core cycle 21385 tx_i``
   * - M2
     - ``magnitude`` not inverted for a negative error
     - clamp_limits, ``MISMATCH core cycle 3115 tx_i``
   * - M3
     - ``near_zero`` without the test of bits 14:9
     - clamp_limits, ``MISMATCH core cycle 1835 tx_i``
   * - M4
     - ``beyond`` as AND in place of OR
     - clamp_limits, ``MISMATCH core cycle 1579 tx_i``
   * - M5
     - ``clamp_on`` stuck at 1
     - clamp_limits, ``MISMATCH core cycle 3371 tx_i``
   * - M6, M7
     - ``clamp_inexact`` stuck at 0, stuck at 1
     - clamp_limits, ``MISMATCH core cycle 2091 tx_i`` and ``MISMATCH core cycle 1579 tx_i``
   * - M8
     - ``clamp_low`` not inverted
     - clamp_limits, ``MISMATCH core cycle 1579 tx_i``
   * - M9
     - ``clamp_high`` not shifted
     - clamp_limits, ``MISMATCH core cycle 2091 tx_i``
   * - M10
     - I takes ``clamp_high`` for a negative error and ``clamp_low`` for a
       positive one
     - clamp_limits, ``MISMATCH core cycle 1579 tx_i``
   * - M11
     - ``in_range_q`` without ``clamp_q``
     - clamp_limits, ``MISMATCH core cycle 9423 tx_i``
   * - M12
     - bits 15:9 of the clamped Q value cleared
     - clamp_limits, ``MISMATCH core cycle 1579 tx_i``
   * - M13
     - bit 8 of a CLAMP write lost
     - clamp_limits, ``MISMATCH core cycle 1835 tx_i``, and registers, ``MISMATCH host cycle 640 reg_rdata expected 1ff seen ff``
   * - M14
     - CLAMP read back in bits 7:0 only
     - clamp_limits, ``MISMATCH host cycle 1927 reg_rdata expected 1ff seen ff``
   * - M15
     - ``read_clamp`` without ``select_clamp``
     - registers, ``MISMATCH host cycle 700 reg_rdata expected b608 seen b70c`` (clamp_limits passes)
   * - M16
     - E's copy of the limit loaded in ``f = -1``
     - clamp_limits, ``MISMATCH core cycle 1579 tx_i``
   * - M17
     - ``clamp_lost`` masked with ``9'h0FF << step``
     - clamp_limits, ``MISMATCH core cycle 1835 tx_i``
   * - M18
     - ``clamp_q`` without ``clamp_on``
     - clamp_limits, ``MISMATCH core cycle 3371 tx_i``

10.4 Checks seen to fail
------------------------

The checks that this revision adds were each seen to fail once on a bad
input, as below.

* A copy of the patched RTL whose E copy of the limit loads in ``f = -1``
  (DR-20) failed config_boundary with ``MISMATCH core cycle 11044 tx_i
  expected b47017a055ff862 seen b3b0037f99bfa18`` and clamp_limits with
  ``MISMATCH core cycle 1579 tx_i``.
* ``make eco-check-cases`` was run on a copy of the model whose CLAMP reset
  to 3. ``workload.core`` then differed from the base case at line 1,580,
  ``workload.host`` at line 1,087 and ``idle_start.core`` at line 1,551.
* The base RTL, built by the base revision's sign-off bench, fails the
  clamped cases: registers with ``MISMATCH host cycle 640 reg_rdata
  expected 1ff seen 0``, and clamp_limits with ``MISMATCH core cycle 1579
  tx_i``.
* The hand mutants of section 10.3 that are not equivalent.

10.5 What is not checked
------------------------

* A CLAMP write seen in the strobe cycle of a frame from idle, a CLAMP write
  applied just before a core reset, and one served again after a core
  reset are not run with CLAMP itself. They follow the same path as the
  STEP and CONTROL writes that config_boundary and core_reset place there.
* Gate simulation and equivalence of the clamped netlist belong to the
  ECO's own sign-off run and are not part of these results.
* Errors of exactly 16 rx reach limits only at multiples of 16, so exact
  boundaries are run at 47, 48, 49, 511 and 17 (and 1 from above), not at
  every limit.
