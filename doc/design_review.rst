Design review
=============

The cases below come from two readings of the plan against the requirements,
each working concrete cases through it. The second reading added R2-1 to
R2-5. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. A run named ``part:NAME``
is the partition testbench run ``+test=NAME``, ``top:NAME`` the top testbench
run, and ``make sim-*`` names one of the project's own simulations.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - NBINS = 3, L = 0, back-to-back bursts: bin 2 of one burst and bin 0 of
       the next reach bank 0 in consecutive slots and share a word, so a read
       and a write meet on the port and bin 2's update is lost.
     - serious
     - Read in the first cycle of a slot, write back in the second cycle of
       the next slot, and bypass by bank and word compare against every write
       in flight (specification, Sum store).
     - part:collide (NBINS 1, 3, 5 at L = 0, a trigger in every slot, 256
       bursts)
   * - DR-2
     - An idle partition's clock was stopped, so a mask write after power-up
       never completed and hung AXI.
     - serious
     - The gate's enable covers runs, readout, bus accesses, BIST and both
       resets, turned on before the first request (specification, Partition
       clock gates).
     - top:bist (mask access on an idle channel after power-up, BIST of all
       18 SRAMs), top:resets (rst_core_n alone with all channels idle),
       ``make sim-reset4`` (four-state, no partition output unknown after
       rst_core_n alone)
   * - DR-3
     - In scan shift the clamp-enable flops toggle and close the clamps on the
       partitions' own scan outputs, and ``pwr_ba_req`` toggles at the
       regulator.
     - serious
     - Clamp enable AND NOT ``test_mode``, ``pwr_ba_req`` held at 1 in test
       mode, clamp-enable flops not on a chain.
     - ``make sim-scan``: 0101 and 0011 through all ten chains on the final
       netlists, with ``pwr_ba_req`` checked high in every shift cycle
       (passes on T5 with run C); ``make sim-scan-selftest`` breaks a chain
       twice and sees both fail
   * - DR-4
     - PRETRIG = 63 and a trigger ten slots after arming takes 53 ring words
       that were never written.
     - serious
     - A trigger is accepted only when the first captured word and every
       later one is clean (specification, Arming and clean samples).
     - part:arming (triggers at outputs 0, PRETRIG - 1, PRETRIG and the first
       legal output, PRETRIG 0 and 63)
   * - DR-5
     - ``pwr_ba_good`` falls mid-readout and the clamps close two to four
       cycles later, letting unknown values into AON flops.
     - serious
     - Clamp-enable flops with an asynchronous set from ``pwr_ba_good`` low,
       and the frame ends with the power-loss status.
     - top:power (loss during a readout), ``make sim-poweroff`` (partition
       outputs forced unknown, loss in the middle of a readout; on the RTL,
       on the final netlists not yet)
   * - DR-6
     - Power-down dropped the request without waiting for power-good to fall,
       and a power-up soon after saw the old power-good.
     - serious
     - Four-phase handshake, OFF only after power-good is low, power-up only
       in OFF, timeouts (specification, Power sequencer).
     - top:power (a power-up write in every cycle between the request falling
       and power-good falling)
   * - DR-7
     - Limits compared against the mean's top 16 bits cannot tell a bin 50 dB
       down from a limit 60 dB down.
     - serious
     - 16-bit floating form for limits and means (specification, Bin
       integrator).
     - part:mask (bins 40, 50, 60 and 70 dB below the burst against limits
       between them)
   * - DR-8
     - A 16 um pad drawn on M9 breaks the layer's 2 um width rule.
     - serious
     - Pads are not drawn, M9 straps stay within 2 um, and the rails are fed
       at the strap points under each bump footprint.
     - the top's DRC in its sign-off run, and the power sources that follow
       the bump map (its ir check)
   * - DR-9
     - Seven bump columns symmetric about the die fall inside the channels.
     - serious
     - Columns at x = 12 + 50k um, clear of every channel.
     - the top's floorplan check
   * - DR-10
     - Three VDD_BA bumps for 15 to 20 mW per partition exceed the top's IR
       share when scaled from a denser bump map.
     - serious
     - Shares of 0.3% in the partition and 2.1% at the top, and an IR run at
       the floorplan sizes the M8 and M9 straps.
     - floorplan IR run (physical design, Floorplan IR estimate), sign-off ir
       at both levels (not run yet, listed)
   * - DR-11
     - Configuration changed between bursts, or ``rst_cfg_n`` mid-capture,
       changed a running burst.
     - minor
     - Shadows load at arming, and writes are refused from arming until the
       channel is IDLE again.
     - top:config (writes in every state, ``rst_cfg_n`` alone mid-capture)
   * - DR-12
     - A 2:1 partition shape can leave the spine too low for the ping-pong
       SRAMs.
     - minor
     - h = 2w - 32 um from the synthesized area keeps the spine at 47 um.
     - the floorplan check
   * - DR-13
     - ``cfg_*`` are launched by clk_cfg but were timed on the partition's
       clock only.
     - minor
     - A virtual clk_cfg, edge-aligned, in the partition's constraints.
     - sign-off sdc and constrained checks at the partition
   * - DR-14
     - A TAP called 1149.1 without boundary-scan instructions.
     - minor
     - The specification states what the TAP implements, and unused opcodes
       select BYPASS.
     - top:tap (IDCODE, BYPASS, unused opcode, both MBIST instructions)
   * - DR-15
     - clk_cfg as a generated clock on its own port may be rejected by the
       constrained check.
     - minor
     - Fall back to an edge-aligned clock of its own, listed as related.
     - ``signoff run --early`` on the top
   * - R2-1
     - After an idle period the filter's delay line holds old samples, and a
       capture started right after the ring fills mixes them into 14 bins.
     - serious
     - Only outputs computed entirely from samples taken after arming are
       clean, and a trigger needs a clean first captured word.
     - part:arming (second run after an idle period)
   * - R2-2
     - A planned power-down during a readout sends clamped sums as a normal
       frame, and an outstanding partition access never completes.
     - serious
     - The sequencer drains outstanding accesses, and the frame ends with the
       power-down status (specification, Power sequencer).
     - top:power, ``make sim-poweroff`` (power-down in the middle of a
       readout)
   * - R2-3
     - Samples three cycles apart make a sum read and a write-back meet on a
       bank.
     - serious
     - Slots run on a free-running two-cycle phase, a late sample waits for
       the next slot, and write-backs are timed from the phase.
     - part:spacing (three-cycle and irregular spacing with the collision
       cases)
   * - R2-4
     - After a short rail loss the partitions could return without a reset,
       or the regulator never saw the request fall.
     - serious
     - A loss asserts the partition resets, gates the clocks, drops the
       request and waits for OFF. Recovery is through a normal power-up only.
     - top:power (short loss that recovers), ``make sim-poweroff``
   * - R2-5
     - A run that never triggers locks its channel's configuration for ever.
     - minor
     - An abort command, and unlocking on abort, power-down, loss and
       ``rst_core_n``.
     - top:config
