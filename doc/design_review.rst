..
   =====================================================================
   design_review.rst  review findings on the plan and their fixes
   =====================================================================

########################
zaurak-ics design review
########################

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, area and pins
against the floorplan, timing budgets across boundaries and corners, and
the clock and power plans. Only faults with a failing case are kept. A
serious finding gives wrong outputs or misses a target, and a minor one
gives a wrong figure or a hazard that a stated rule avoids. Rows DR-15 to
DR-19 come from a later review of the plan, and DR-20 from the clamped
revision's RTL. Section numbers refer to the specification. The findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - serious
     - The reference store was read and written on port 0 alone. Its reads
       came every four slots, at slots 4g - 2, so the transmit-set writes in
       slots 12 to 15 met the read at slot 14, and every frame lost either
       one transmit sample or one group's reference.
     - Both stores read on port 1 and write, and clear, on port 0, so reads
       and writes never meet on one port (section 4.3).
     - workload, compared with the model cycle for cycle, and the DR-1
       assertion in mac_lane, which fails when an SRAM port takes two
       accesses in one cycle
   * - DR-2
     - serious
     - The first frame after a clear or a reset used the scaled errors, the
       top-tap signs and the transmit set left from before, which are
       unknown after power-up. With a scaled error of 1024 left for element
       0, every tap of filters (0, t) became 1024 - 1024j where the model
       has 0.
     - The clear pass, which follows every reset, zeroes the scaled errors,
       the cancelled signals and the transmit set and sets the top-tap signs
       positive, zero since DR-15 (sections 3.5, 4.3 and 5.2).
     - clear_after_adapt, and gate simulation from random starts (signoff
       gatesim)
   * - DR-3
     - serious
     - E runs in cycles 255 to 258, across the frame boundary, so a STEP
       write applied at the boundary scaled ``e_0`` by the old step and
       ``e_1`` to ``e_3`` by the new one. A DONOR write applied while idle
       could land between steps 3 and 4 of the weight update and break the
       unit gain toward the donor. The landing cycle depends on the
       synchronizer, so no bench could predict the result.
     - Each consumer copies its fields at the start of its share of a frame,
       the coefficient path in ``f = -1`` with step_c held through E, and
       the beamformer in ``f = 263``. Writes are applied only in ``f = -2``
       or once the tail has drained (sections 4.5 and 5.3).
     - config_boundary
   * - DR-4
     - serious
     - A clear or run write waiting for the boundary did not stop the
       strobe at the end of the frame. The next frame then either vanished,
       which broke one transmit strobe per accepted strobe, or ran against
       the clear pass's port 0 writes. The old frame's weight update also
       overwrote the cleared weights.
     - No strobe is accepted while a CONTROL write waits, and a clear pass
       starts only once the running frame's tail has drained (sections 5.1
       to 5.3).
     - host_clear
   * - DR-5
     - serious
     - The configuration registers' clock gate opened only for applied
       writes. A core reset in mid-traffic with no write waiting left run =
       1 and STEP = 0x5A in place, and after power-up the configuration
       stayed unknown. The ECO's CLAMP on the same gate would have started
       with a random limit, and the clear's ``w = a / 4`` fell outside the
       beamformer gates' windows.
     - A core reset and the clear pass are part of the enable of every gate
       whose registers they set (section 9.3).
     - core_reset with a non-default configuration, the four-state Icarus
       simulation, and signoff gatesim
   * - DR-6
     - serious
     - E held a 41-bit adder (3.1 ns at ss), saturation (3.1 ns) and a
       barrel shift (2.4 ns) in series, 8.6 ns against the 7 ns left once
       2.5 ns is kept for the clamp, which itself needed about 3.5 ns. The
       clamped revision would have missed setup by about 2 ns, and an ECO
       cannot add a stage to the four-cycle loop.
     - After the adder, E forms the saturation test and the step shift side
       by side and ends in one select. The clamp adds a parallel comparison
       and a two-way select between the shift and the final select, which
       puts the limit, already shifted, in place of the shifted error. The
       final select stays as in the base (sections 9.2 and 13.3).
     - placed timing at ss (runs/) on E's paths, and the later sign-off run
       of the clamped revision
   * - DR-7
     - minor
     - A frame started in the cycle after its strobe needed its slot 0
       coefficient and reference reads two cycles before the strobe
       existed.
     - The frame starts three cycles after its strobe, and a strobe is
       accepted when idle or in ``f = 253``. The latency becomes 267 cycles
       against the limit of 270 (sections 4.4 and 4.6).
     - idle_start and workload (FIGURE latency_cycles), strobe_timing
   * - DR-8
     - minor
     - The plan gave the product and error buses at most 1.1 mm. From the
       error unit at the middle of the band to lane 0's update adder they
       run about 1.4 mm.
     - Stage budgets and placement regions allow for 1.4 mm (sections 9.2
       and 11.2).
     - placed timing at ss (runs/) on the U and S paths
   * - DR-9
     - minor
     - The plan's power total of 65 mW contradicted its own sign-off
       setting, which counts all eight SRAMs at 8 mW on top of their
       Liberty power.
     - The specification states the power at which the drop is checked
       (section 12.2).
     - the sign-off power and ir checks
   * - DR-10
     - minor
     - Sign-off adds the 8 mW to each SRAM's Liberty power of 9.59 pJ per
       clock edge, so a coefficient store counted about 10.9 mW, a
       reference store about 9.4 mW and the core about 105 mW, well above
       the specification's 8 mW and 2 mW.
     - None. Sign-off takes one figure for both stores, and any setting
       below 8 mW would undercount the coefficient stores. The overcount
       keeps every store above the specification's figure, and the power
       is stated (section 12.2, corrected by DR-12).
     - the sign-off power and ir checks
   * - DR-11
     - serious
     - The ECO as planned adds CLAMP with its decode and E's comparators
       and selects, so E reads the register directly. With back-to-back
       frames ``n`` and ``n+1`` and CLAMP written from 0 to 64, the write
       is applied in ``f = -2`` of frame ``n+1``, which is ``f = 254`` of
       frame ``n``. Frame ``n``'s E stages in cycles 255 to 258 then clamp
       its errors at 64 while the model applies the write from frame
       ``n+1``. The scaled errors differ wherever an error exceeds 64, and
       the transmit samples differ from frame ``n+1`` on.
     - E uses a copy of the limit taken with step_c in ``f = -1`` and held
       through the frame's E stages. This adds 9 flops and brings the ECO
       to about 240 cells, within 400 (sections 13.2 and 13.4).
     - config_boundary and clamp_limits on the clamped RTL (signoff bench
       of the clamped revision), and DR-20
   * - DR-12
     - minor
     - DR-10 counts a reference store at about 9.4 mW, which is one clock
       pin running. Both clock pins of every SRAM take the free-running
       ``clk``, and the Liberty charges 9.59 pJ on every edge of either pin
       whether or not the port is selected. Every store therefore counts
       8 + 2 x 1.44 = 10.9 mW, the eight 87 mW, and the core about 112 mW
       rather than 105 mW.
     - The specification states about 112 mW and derives the drop from it
       (sections 12.2 and 12.3). No design change is needed, since the
       estimate stays near 0.6% against 3%.
     - the sign-off power and ir checks
   * - DR-13
     - minor
     - The 3% limit is measured from the met5 strap ends, but the repeater
       chip's grid drops its own share before those ends. A core at its
       limit inside a chip whose grid drops 1% up to the strap ends gives
       4% at the farthest cell.
     - None in the core, whose limit is locked. Its own drop is estimated
       at 0.6% (section 12.3), and the interface datasheet asks the chip
       level to budget its share against the core's measured figure.
     - the sign-off ir check, for the core's share. The chip's share is
       not checked in this design.
   * - DR-14
     - minor
     - Every CONTROL write under back-to-back frames waits for the tail and
       refuses the strobe in ``f = 253``. A host that clears adapt in frame
       ``n`` to freeze the filters loses frame ``n+1``, sets overrun, and
       gives the front-end block 512 cycles between transmit strobes. A
       throughput run that writes CONTROL mid-run measures more than 256
       cycles a frame.
     - None at first. Run and clear must hold off strobes while they wait
       (DR-4), and adapt and steer_adapt share their register. DR-19 later
       limits the lost frame to writes that clear run or start a clear.
     - host_clear (refused strobe, overrun) and workload (FIGURE
       frame_cycles)
   * - DR-15
     - serious
     - With STEER zero and run and adapt set, every reference is zero, and
       ``csgn(0)`` was taken as 1 + j. Errors whose I and Q alternate
       between small positive and negative values shift to 0 and -1, so
       every tap drifted by about -1 LSB a frame while the filter output
       stayed zero and nothing pulled it back. Once STEER was restored the
       filters subtracted a leakage that was not there.
     - ``csgn(0) = 0``, so a zero part of the reference leaves its share of
       the update at zero. The top-tap register holds a sign and a nonzero
       flag for I and Q of each transmit element, and the clear pass sets
       it to zero (sections 2, 3.2 and 4.3).
     - zero_reference (16 muted frames, then the restored steering must
       meet untouched taps), every run that adapts after a clear, and the
       model's tests of taps held by a zero reference
   * - DR-16
     - minor
     - A register-port reset while a write waits for the boundary, such as
       a STEER write under traffic. Had the held fields been reset with the
       request, the core, whose synchronizer still shows the request for
       two or three cycles, could have applied the write with the fields
       half changed, for example to ID instead of STEER.
     - None, already so. The fields have no reset and load only when a new
       request starts, which needs ``req_held`` and the synchronized
       acknowledge low. After a port reset ``req_held`` stays low for at
       least four ``reg_clk`` edges, while the withdrawal reaches the core
       within three ``clk`` cycles. Section 6.2 now states this.
     - port_reset (STEER writes cut by port resets with ``reg_req`` held
       high, one dropped and one applied in the last cycle the core sees
       it, each followed at once by a different request). A copy of the
       RTL with reset fields fails it.
   * - DR-17
     - minor
     - A short core reset in the acknowledge phase of a transfer. The core
       cleared ``ack_core`` but still saw ``req_seen`` high, so it served
       the request again in the first cycle after the reset. A run write
       was not applied again, because every write waits for the clear pass
       that follows the reset and ``req_seen`` had fallen by then. A read
       served one or two cycles before the reset was served again, and the
       port took the new read data, so the host read FRAMES as 0 rather
       than the count it had asked for.
     - The core sees no request in the first 15 cycles after a core reset
       ends, counted by a 4-bit settle count that the reset clears. A
       transfer whose acknowledge the port has sampled then completes once,
       and one whose acknowledge the reset cleared first is served after
       the reset (sections 5.4 and 6.2).
     - core_reset (reads 1 and 2 cycles before a reset, a run write reset
       1 to 9 cycles after it is applied, a run write whose acknowledge
       never crosses, and a read held through a reset and served in its
       16th cycle) and the model's tests
   * - DR-18
     - minor
     - A host clear under back-to-back strobes was thought to wait for the
       reference writes of a frame that it keeps from starting, and a write
       made after the strobes stop to wait for a boundary that never comes.
     - None, already so. A frame's tail (``f = 256`` to 319) needs no later
       frame and holds the frame's own reference writes in ``f = 268`` to
       271. A waiting clear refuses the strobe in ``f = 253``, the tail
       drains and the clear is applied in ``f = 320``, which is also the
       latest cycle for a write after the strobes stop (sections 5.2 and
       5.3).
     - host_clear, whose clear in slot 100 of a frame under back-to-back
       strobes is this case, and its STEP write and reads after the last
       frame
   * - DR-19
     - minor
     - Every CONTROL write carries the run bit and waited for an idle core,
       blocking strobes. Clearing adapt with run set refused the next
       strobe, set overrun and lost one transmit set (DR-14).
     - Only a stopping CONTROL write, one that sets clear or takes run from
       1 to 0, waits for an idle core and holds off strobes. Every other
       CONTROL write is applied like any other write, at the next
       ``f = -2`` under traffic (sections 4.4, 5.1 and 5.3).
     - host_clear (adapt and steer_adapt cleared in mid-frame with no
       strobe lost, the run and clear writes still refusing one) and the
       model's tests
   * - DR-20
     - serious
     - DR-11's fix, E's 9-bit copy of the limit taken in ``f = -1``, fails
       under back-to-back frames. The next frame takes its copy in its own
       ``f = -1``, which is ``f = 255`` of frame ``n``, so the E stages of
       elements 1 to 3 of frame ``n`` (``f = 256`` to 258) used frame
       ``n+1``'s limit, which is DR-11's fault again. Handing a copy over
       at ``f = 254``, as is done for step_c, would take nine flops more
       than planned.
     - E's copy loads CLAMP itself in ``f = 254``, together with E's copy
       of step_c. No write is applied between ``f = -1`` and ``f = 253`` of
       a running frame, so it holds the value of ``f = -1``, and the ECO
       keeps 18 new flops (section 13.2).
     - clamp_limits and config_boundary on the clamped RTL. A copy of the
       clamped RTL whose E copy loads in ``f = -1`` fails both, with
       ``MISMATCH core cycle 11044 tx_i`` in config_boundary and ``MISMATCH
       core cycle 1579 tx_i`` in clamp_limits
