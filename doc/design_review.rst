Design review
=============

The cases below come from two readings of the plan against the requirements,
each working concrete cases through it. The second reading added R2-1 to
R2-6. Each row gives the failing case, its severity, the fix now in the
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
       18 SRAMs, ``rst_core_n`` alone with every channel idle), ``make
       sim-reset4`` (four-state, no partition output unknown after
       ``rst_core_n`` alone)
   * - DR-3
     - In scan shift the clamp-enable flops toggle and close the clamps on the
       partitions' own scan outputs, and ``pwr_ba_req`` toggles at the
       regulator.
     - serious
     - Clamp enable AND NOT ``test_mode``, ``pwr_ba_req`` held at 1 in test
       mode, clamp-enable flops not on a chain.
     - ``make sim-scan`` (0101 and 0011 through all ten chains on the final
       netlists, ``pwr_ba_req`` checked high in every shift cycle, passes in
       release 1.0's run), ``make sim-scan-selftest``
       (a chain swapped and a chain cut, both seen to fail)
   * - DR-4
     - PRETRIG = 63 and a trigger ten slots after arming takes 53 ring words
       that were never written.
     - serious
     - A trigger is accepted only when the first captured word and every
       later one is clean (specification, Arming and clean samples).
     - part:arming (triggers at outputs 0, PRETRIG - 1, PRETRIG and the first
       legal output, PRETRIG 0 and 63), ``make sim-poweroff`` (PRETRIG 63,
       first trigger at the earliest legal output after power-up)
   * - DR-5
     - ``pwr_ba_good`` falls mid-readout and the clamps close two to four
       cycles later, letting unknown values into AON flops.
     - serious
     - Clamp-enable flops with an asynchronous set from ``pwr_ba_good`` low,
       and the frame ends with the power-loss status.
     - top:power (loss during a readout), ``make sim-poweroff`` (partition
       outputs forced unknown, loss in the middle of a readout) on the RTL,
       and ``make sim-poweroff-netlist`` on the final netlists (a loss 8
       cycles into a readout, from a random start)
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
     - ``make top-check`` (every M9 shape at most 2 um wide), the top's DRC
       in its sign-off run (no M9 width marker in the 141 of 703 windows that
       it checks), and its ir check, whose sources follow the bump map
   * - DR-9
     - Seven bump columns symmetric about the die fall inside the channels.
     - serious
     - Columns at x = 12 + 50k um, clear of every channel.
     - ``make top-check`` (no bump footprint over a channel, 4 VDD_AON bumps
       on the spine row, 3 VDD_BA bumps over each partition)
   * - DR-10
     - Three VDD_BA bumps for 15 to 20 mW per partition exceed the top's IR
       share when scaled from a denser bump map.
     - serious
     - Shares of 0.3% in the partition and 2.1% at the top, and an IR run at
       the floorplan sizes the M8 and M9 straps.
     - floorplan IR run (physical design, Floorplan IR estimate), sign-off ir
       at both levels (passes in release 1.0's run, partition 0.234%, top at
       most 1.83%)
   * - DR-11
     - Configuration changed between bursts, or ``rst_cfg_n`` mid-capture,
       changed a running burst.
     - minor
     - Shadows load at arming, and writes are refused from arming until the
       channel is IDLE again.
     - top:config (writes in every state, ``rst_cfg_n`` alone mid-capture
       with the result against the model)
   * - DR-12
     - A 2:1 partition shape can leave the spine too low for the ping-pong
       SRAMs.
     - minor
     - h = 2w - 32 um from the synthesized area keeps the spine at 47 um.
     - ``make part-check`` (outline height 2w - 32 um in whole rows),
       ``make top-check`` (spine holds the ping-pong SRAMs)
   * - DR-13
     - ``cfg_*`` are launched by clk_cfg but were timed on the partition's
       clock only.
     - minor
     - A virtual clk_cfg, edge-aligned, in the partition's constraints.
     - sdc and constrained checks of the partition's sign-off run (passes on
       run E)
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
     - ``signoff run --early`` on the top's synthesized netlist in CI, and
       the constrained check of the top's sign-off run (passes in release
       1.0's run)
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
     - top:power (loss shorter than a cycle, loss of two cycles, recovery by
       a power-up only), ``make sim-poweroff`` (loss in a readout, then a
       normal power-up and a run against the model, no short loss)
   * - R2-5
     - A run that never triggers locks its channel's configuration for ever.
     - minor
     - An abort command, and unlocking on abort, power-down, loss and
       ``rst_core_n``.
     - top:config (abort in every state and during a readout, unlock by
       power-down and ``rst_core_n``), top:power (unlock by a loss)
   * - R2-6
     - A BIST start while a channel is capturing or the stream is busy
       takes the SRAMs from the function, so the run's sums or the frame
       being sent are lost without an error.
     - serious
     - A start is refused while a channel is not IDLE or is locked, while
       the readout or stream is busy and while BIST runs (specification,
       Memory BIST).
     - top:bist (BIST_CTRL refused during BIST, in ARMED, in CAPTURE and
       while the stream holds a word with ``res_tready`` low), top:tap
       (MBIST_CTRL refused in ARMED). A start during a readout is not driven
       on its own, since the channel is DONE and locked until its frame ends.

Functional ECO 1
----------------

The fix plan of functional ECO 1 (document "Functional ECO 1: fix plan") was
read against the specification and the interface document alone, by a
reader who had no part in it. Rows ECO-R1 to ECO-R11 are what that reading
showed about the first draft, and ECO-T1 is the fault that the ECO's
testbench found. ``top:races`` is the ECO's testbench run ``+test=races``,
with its cases named after the colon.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - ECO-R1
     - If ``core_req`` fell when the bus master takes an access, a TAP start
       in the eight cycles before its answer would still take the SRAMs.
     - serious
     - None needed in the RTL: the register file holds ``core_req`` from the
       request until it has taken the answer. The plan now says so.
     - top:races:tap_bist_access (TAP start swept from 2 cycles before to 26
       after a mask write and a mask read)
   * - ECO-R2
     - A status chosen from the sequencer's state at the trailer gives status
       2 to a frame of a planned power-down that reaches DOWN_WAIT before
       its trailer.
     - serious
     - The status is kept per half and set to 2 only while the half's frame
       is in the readout and the sequencer is in neither ON nor DRAIN. DRAIN
       waits for the readout (``half_busy``), so a planned power-down never
       leaves DRAIN with a frame in the readout.
     - top:power (power-down during a readout frame, status 1), run on the
       patched RTL in the ECO's bench; no sweep of the power-down cycle
       around the last bin was written
   * - ECO-R3
     - With a loss of a few cycles and a power-up at once, the sequencer is
       ON again before the trailer, and a status chosen at the trailer is 0
       with eight bins read behind closed clamps.
     - minor
     - The per-half status of ECO-R2 is set when the loss is seen and kept.
     - none: no case brings the rail back within the frame
   * - ECO-R4
     - The TAP start is now dropped for as long as an AXI command or access
       waits, so steady bus traffic can drop it again and again.
     - minor
     - Kept, since holding the start would need a register. The
       specification and the interface state the wider drop and tell the TAP
       user to read MBIST_STATUS and start again.
     - top:races:tap_bist_access (start dropped while an access waits)
   * - ECO-R5
     - The window in which a TAP start is dropped had no first or last
       cycle, and the same-cycle case was not stated.
     - minor
     - The plan gives the window as the register file's request, from its
       arrival at clk_core until the answer is taken, names the accesses
       that raise it (commands, mask and sum accesses; no register read),
       and drops the start in the same cycle.
     - top:races:tap_bist_access
   * - ECO-R6
     - "May also end with status 2" could not be checked.
     - minor
     - The rule is stated in the frame's own terms: status 2 for a loss at
       any time from the frame's start until its trailer is recorded.
     - top:races:loss_last_bin (loss swept over 43 cycles, 20 to 62 after
       the last sample)
   * - ECO-R7
     - One ``frame_status`` register for the last-bin status could be
       overwritten by the next frame in the other half.
     - minor
     - The status stays in ``half_status``, one for each half, as before.
     - top:races:half_reuse (frames of four channels in both halves, each
       trailer checked against its channel); no case gives two frames in
       flight different statuses
   * - ECO-R8
     - Readers of "BIST runs" other than the bus master and the arm were not
       checked for the cycle between ``bist_start`` and ``bist_busy``.
     - minor
     - None needed: a power-down carried out in that cycle enters DRAIN a
       cycle after BIST is busy, and DRAIN waits for it; the readout cannot
       start since BIST was allowed only with every channel IDLE.
     - none: no power-down is driven in that cycle
   * - ECO-R9
     - The new path from the readout's start decision into the bus master's
       refusal was not named for timing.
     - minor
     - Named in the plan, section Timing. The ECO's first run missed setup
       on it by 74.2 ps, and the plan's sum-read fix now has no such path
       (plan, section 2).
     - the ECO's sign-off, slack check in every mode and corner
   * - ECO-R10
     - The count of zero bins in the loss case was one to three; it is up to
       eight, in one to three data words.
     - editorial
     - Corrected in the plan.
     - top:races:loss_last_bin (one to seven lanes read 0x8000 on the frozen
       RTL)
   * - ECO-R11
     - The plan named a document change only for the arm case.
     - editorial
     - The specification and the interface state each new outcome, with the
       revision that brought it.
     - reading of the changed rows
   * - ECO-T1
     - A frame could start into a ping-pong half in the cycle after the frame
       there closed, before the stream marked it full, and overwrite it: the
       stream sent words of two channels in one frame.
     - serious
     - The readout keeps the half busy until that half's ``frame_done``
       (plan, section 5).
     - top:races:half_reuse

Release 1.3
-----------

Three defects of release 1.2's RTL, found by running concrete cases at its
ports, and two sign-off figures that were measured where they could not
show their targets. Each defect's case fails on release 1.2's RTL and passes
on release 1.3's (run record Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - REL-1
     - A PWR_CTRL power-up write carried out at clk_core in the last cycle
       before ``rst_core_n`` falls was answered OKAY inside the reset, at the
       clk_cfg edge at which the reset cleared the command logic, and never
       carried out: PWR_STATUS read OFF after the reset.
     - serious
     - The register file takes ``core_ack`` only while the clk_core reset
       is released, so the request stays and is carried out after it.
     - top:resets:reset_power_up (39 placements of the reset)
   * - REL-2
     - A status or COEF read whose word the register file sampled one
       clk_cfg edge after clk_core was ready, with the clk_core reset acting
       in between, was answered with reset values (PWR_STATUS 0x0 or 0x3,
       channel STATUS 0x1).
     - moderate
     - ``core_ready`` is taken only while the clk_core reset is released,
       and a status read waits again at its sampling edge when clk_core is
       no longer ready.
     - top:resets:reset_status_read, top:resets:reset_coef_read
   * - REL-3
     - An IDLE channel whose clock the top had stopped with a valid in the
       partition's input register set overrun when an access restarted its
       clock under full-rate valids: STATUS 0x00010008 after a soft
       trigger, abort, mask read or sum read.
     - moderate
     - The top registers a partition's sample valid only while that
       partition's clock gate is enabled, so the first edge after the gate
       opens sees no live valid behind the stale one.
     - top:config:idle_clock_accesses (96 accesses over four channels and
       both valid phases)
   * - REL-4
     - The top's power and IR were taken over the whole workload run, most of
       it mask loading, so the figures were not at the peak load.
     - moderate
     - The power check reads the workload run's peak window alone: four
       channels at the full rate with one-sample bins and the readout busy.
     - top:workload, FIGUREs peak_start_ns and peak_end_ns; sign-off power
       and ir
   * - REL-5
     - The readout figure divided the span from the first to the last bin
       of four frames by 4,095 and left one frame's read out (0.8147).
     - minor
     - The figure is the trailer spacing of back-to-back full frames over
       their bins.
     - top:workload, FIGURE readout_cycles_per_bin

Release 1.4
-----------

One defect of release 1.3's RTL that only a difference in delay between two
branches of a net shows, so RTL simulation cannot fail on it. It was shown
on a zero-delay gate netlist of release 1.3's top with the register file's
branch of the reset delayed by 40 ps, a simulation that the project does not
keep. How the mend was checked on the netlist is in run record Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - REL-6
     - The clk_core reset's synchronizer output ``core_rst_n`` fell
       asynchronously with ``rst_core_n`` and reached the register file's
       clk_cfg flops through the ``core_ack`` and ``core_ready`` gating.
       Where the fall reached the register file after the first clk_cfg
       edge and the command logic before it, a PWR_CTRL power-up carried
       out just before the reset was answered OKAY inside it and lost.
       Where it reached the register file's own flops at different edges,
       the register file stayed in DONE and the AXI4-Lite slave
       answered nothing until ``rst_cfg_n``.
     - serious
     - ``rst_core_n`` is asserted as well as released through its two-flop
       synchronizer, so ``core_rst_n`` is a clk_core register. The register
       file and the clk_core logic see the reset at the same clk_core edge,
       on paths that sign-off times, and no clk_cfg register takes a signal
       that ``rst_core_n`` changes asynchronously. The clk_core logic now
       takes the reset two clk_core cycles later after the pin falls.
     - final-checks: reset domains (fails on release 1.3's layout and on a
       netlist with the synchronizer's output flop cleared by
       ``rst_core_n``); top:resets with the reset acting at the third edge
       after the fall; sign-off crossings and timing

Reset cases
-----------

The resets are those of the specification, section Clocks and resets:
``rst_core_n``, ``rst_cfg_n`` (the AXI4-Lite slave and the register file),
``trst_n`` (the TAP) and the partition reset, the ``rst_n`` of each
``bpa_part`` that the sequencer drives. Where a run asserts a reset pin for
one of these cases, it holds it for the pin's minimum length. The table
names the runs that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - case
     - ``rst_core_n``
     - ``rst_cfg_n``
     - ``trst_n``
     - partition reset
   * - alone in mid-traffic
     - top:resets (samples and a status read in flight)
     - top:resets (result against the model), top:config (mid-capture)
     - top:tap (during BIST and in Shift-DR)
     - part:reset (mid-capture, mid-bus-access, mid-readout), top:power
       (power-down and loss during a readout)
   * - access in the first cycle after the reset
     - top:resets (power-up write and mask read held by the reset),
       top:reset_alone (status read), top:transfers
     - top:resets (write and read), top:transfers (mask read),
       top:reset_alone and top:reset_together (register reads)
     - top:reset_alone and top:reset_together, on the first tck edge that
       the TAP takes (see below)
     - part:reset (a sample and a bus read)
   * - at its minimum length alone
     - top:resets, top:bist, top:reset_alone
     - top:resets, top:config, top:reset_alone
     - top:tap, top:resets, top:reset_alone
     - part:reset. At the top the length is not measured, because the
       sequencer's count is inside the design.
   * - all at their minimum lengths together
     - top:resets (mid-traffic), top:reset_together (at the start)
     - top:resets, top:reset_together
     - top:resets, top:reset_together
     - asserted by ``rst_core_n`` in the same runs
   * - from a random start
     - top:reset_alone and top:reset_together on the RTL, every top run in
       the sign-off's gatesim
     - top:reset_alone and top:reset_together, gatesim
     - top:reset_alone and top:reset_together, gatesim
     - the partition's runs in its sign-off's gatesim, the partitions of
       top:reset_alone and top:reset_together
   * - in each cycle of a transfer between clocks
     - top:transfers (mask write and read, each clk_core cycle; BIST start
       from the TAP, every fourth clk_core cycle)
     - top:transfers (mask write and read, each clk_cfg cycle), top:resets
       (write)
     - top:transfers (BIST start from the TAP, each tck cycle)
     - none, because the partition bus, the commands and the readout port
       are on clk_core at both ends

In top:reset_alone the three pin resets are asserted one after another,
``trst_n`` first, each with the other domains still in their random state.
In top:reset_together all three fall at one instant and each rises after its
own minimum length. Both runs start with every flop and SRAM word at a
random value (``+verilator+rand+reset+2``). Their seeds, 140 and 231, are
ones at which the three reset synchronizers start released in Verilator
5.046, so no domain clears itself before its reset pin falls. After the resets both runs check
the reset value of every register, power up VDD_BA and compare a short run
with the model, sums included. The sign-off's gatesim repeats every run from
three random starts and from all ones on the synthesized and final
netlists. It passed in both levels' sign-off in release 1.0's run (top 22 of 22
items, partition 20 of 20).

top:transfers cuts three transfers with the reset of either side: a mask
access from the register file through the partition bus master, in both
directions, and a BIST start from the TAP. After a ``rst_core_n`` cut an
access answered before the reset ended must be OKAY with its data, and one
answered later must be SLVERR, since the sequencer is OFF again. After a
``rst_cfg_n`` cut the lane must read its old or its new value, the new one
whenever the write was answered. A BIST start still requested when the core
leaves its reset runs again, exactly once, and the TAP can start BIST after
every cut.

The TAP's release synchronizer holds it in Test-Logic-Reset for the first two
tck edges after ``trst_n`` rises, and tms on those edges is not looked at.
The runs drive tms high there and low on the third edge, the first that the
TAP takes. A host that drives tms low on the first or second edge is not
followed, which a plain IEEE 1149.1 TAP would follow.
