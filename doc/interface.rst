Bongo-BPA interface
===================

This is what is seen at the ports and registers of ``bpa_top`` and of the
channel partition ``bpa_part``. The function behind them is in the
specification. Times are in cycles of the clock named for each port.

Top ports
---------

North edge, west to east: ``smp0_vld`` to ``smp3_vld``, then ``smp0_i[b]``,
``smp1_i[b]``, ``smp2_i[b]``, ``smp3_i[b]`` for b = 0 to 15, then the result
stream centred on the die with ``clk_core`` at its west end and ``clk_cfg`` at
its east end, then the Q bits in the same order as the I bits. South edge,
west to east: the triggers, the power handshake and the resets, AXI4-Lite at
the centre, then the TAP and scan pins.

==================== ===== ======= ========== ========================================
port                 dir   width   clock      function
==================== ===== ======= ========== ========================================
clk_core             in    1                  core clock, 1.125 GHz
clk_cfg              in    1                  configuration clock, clk_core / 2,
                                              edge-aligned
smpN_i, smpN_q       in    16      clk_core   channel N sample, signed, N = 0 to 3
smpN_vld             in    1       clk_core   channel N sample valid
res_tdata            out   64      clk_core   result stream data
res_tvalid           out   1       clk_core   result stream valid
res_tready           in    1       clk_core   result stream ready
res_tlast            out   1       clk_core   last word (trailer) of a frame
res_tid              out   2       clk_core   channel of the frame
axi_awaddr           in    16      clk_cfg    AXI4-Lite write address
axi_awvalid          in    1       clk_cfg
axi_awready          out   1       clk_cfg
axi_wdata            in    32      clk_cfg
axi_wstrb            in    4       clk_cfg    must be 1111, else SLVERR
axi_wvalid           in    1       clk_cfg
axi_wready           out   1       clk_cfg
axi_bresp            out   2       clk_cfg    OKAY 00, SLVERR 10, DECERR 11
axi_bvalid           out   1       clk_cfg
axi_bready           in    1       clk_cfg
axi_araddr           in    16      clk_cfg
axi_arvalid          in    1       clk_cfg
axi_arready          out   1       clk_cfg
axi_rdata            out   32      clk_cfg
axi_rresp            out   2       clk_cfg
axi_rvalid           out   1       clk_cfg
axi_rready           in    1       clk_cfg
axi_irq              out   1       clk_cfg    level interrupt
trig_ext             in    1       clk_core   external trigger, rising edge
trig_slot            in    1       clk_core   slot strobe, rising edge
pwr_ba_req           out   1       clk_core   VDD_BA request to the regulator,
                                              held at 1 in test mode
pwr_ba_good          in    1       async      VDD_BA power good
rst_core_n           in    1       async      clk_core domain reset, active low
rst_cfg_n            in    1       async      clk_cfg domain reset, active low
tck                  in    1                  test clock, 50 MHz
tms, tdi             in    1       tck        TAP
tdo                  out   1       tck        TAP, changes on the falling edge,
                                              low outside Shift-IR and Shift-DR
trst_n               in    1       async      TAP reset, active low
test_mode            in    1       static     test mode
scan_en              in    1       tck        scan shift enable
scan_in              in    10      tck        scan chain inputs
scan_out             out   10      tck        scan chain outputs
==================== ===== ======= ========== ========================================

Samples and triggers are registered under their pins and reach the partitions
one cycle later, so the relation between a trigger and a sample is the same at
the top's ports as at the partition's pins. The result stream's outputs come
straight from flops.

Partition ports
---------------

Every input goes straight to a flop (``cfg_*`` to the run's shadow
registers, loaded at arming), and ``rst_n`` is the synchronous reset of those
flops. Every output comes straight from a flop with reset. All ports are on
``clk`` unless stated. ``cfg_*`` are launched by clk_cfg in the top, and
``st_*`` are read by the register file on clk_cfg. Their timing and slew
budgets are in the specification, "Partition boundary" section.

==================== ===== ======= ==============================================
port                 dir   width   function
==================== ===== ======= ==============================================
clk                  in    1       clk_core (func) or tck (shift)
rst_n                in    1       partition reset, synchronous, active low
smp_i, smp_q         in    16      sample
smp_vld              in    1       sample valid
trig_ext, trig_slot  in    1       triggers, rising edge
cfg_coef             in    96      coefficient k in bits 16k+15 to 16k
                                   (``(NTAPS+1)/2`` = 6 coefficients)
cfg_thr_hi           in    24      level trigger threshold
cfg_thr_lo           in    24      level trigger re-arm threshold
cfg_pretrig          in    6       PRETRIG
cfg_log2len          in    4       L, 0 to 8
cfg_nbins_m1         in    10      NBINS - 1
cfg_nbursts_m1       in    8       NBURSTS - 1
cfg_trig_sel         in    4       enables: [0] level, [1] trig_ext, [2] trig_slot,
                                   [3] soft
ctl_arm              in    1       arm command, one-cycle pulse
ctl_abort            in    1       abort command, one-cycle pulse
ctl_trig             in    1       soft trigger, one-cycle pulse
ctl_release          in    1       end of readout, one-cycle pulse
pb_req               in    1       partition bus request, one-cycle pulse
pb_write             in    1       1 write, 0 read
pb_sum               in    1       1 sum store, 0 mask store
pb_addr              in    10      bin
pb_wdata             in    32      mask lane {upper, lower}
pb_ack               out   1       response, one-cycle pulse
pb_err               out   1       with pb_ack: refused
pb_rdata             out   32      with pb_ack: read data
rd_en                in    1       readout read
rd_addr              in    10      readout bin
rd_sum               out   32      sum, three cycles after rd_en
bist_en              in    1       collar takes the SRAMs
bist_we              in    1       write
bist_rd              in    1       read and compare
bist_addr            in    8       address
bist_bg              in    1       write background bit
bist_exp             in    1       expected read bit
bist_clr             in    1       clear fail flags
bist_fail            out   4       sticky fail: [0] mask, [1] sum bank 0,
                                   [2] sum bank 1, [3] history
st_state             out   2       0 IDLE, 1 ARMED, 2 CAPTURE, 3 DONE
st_bursts            out   9       bursts completed in the run
st_nbins_m1          out   10      the run's NBINS - 1 (shadow)
st_overrun           out   1       sticky overrun since arming
st_mask_fail         out   1       sticky mask failure in the run
st_fail_burst        out   8       burst of the first failing bin
st_fail_bin          out   10      first failing bin
st_above             out   11      bins above the mask in the last burst
st_below             out   11      bins below the mask in the last burst
st_ignored           out   16      ignored triggers, saturating
scan_en              in    1       scan shift enable
scan_in              in    2       scan chain inputs
scan_out             out   2       scan chain outputs
==================== ===== ======= ==============================================

A partition bus request is answered by ``pb_ack`` four cycles after
``pb_req`` is sampled. The readout port's latency is fixed at three cycles.
The BIST collar compares two edges after a read is sampled.

Requests that meet at the partition's pins have these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``ctl_arm`` and ``ctl_trig`` in one cycle
     - The channel arms, and the soft trigger is dropped with the events
       pending at arming.
   * - ``ctl_abort`` in the cycle of ``ctl_arm`` or ``ctl_release``
     - The channel goes or stays IDLE.
   * - ``pb_req`` for a sum read while ``rd_en`` reads
     - ``rd_en`` takes the sum banks, and the bus answers with a bin of the
       readout.
   * - ``pb_req`` while ``bist_en`` is high
     - answered, nothing changes, read data not defined

Register map
------------

The AXI4-Lite slave runs on clk_cfg and serves one access at a time.
Addresses are byte addresses of 32-bit registers, and address bits [1:0] are
ignored. A write with ``axi_wstrb`` other than 1111 is refused with SLVERR and
changes nothing. Unmapped addresses answer DECERR whatever the strobes, reads
with data 0. Reserved bits read 0 and ignore writes. A write to a read-only
register is ignored and answered OKAY, and a read of a write-only register
returns 0. A PWR_TIMEOUT of 0 times out at once, after one cycle of
``pwr_ba_req``. IRQ_STATUS records every event, and ``axi_irq`` is high while
a bit is set in both IRQ_STATUS and IRQ_ENABLE, one clk_cfg cycle behind them.

Global registers:

======= ============= ====== ===================================================
offset  name          access fields
======= ============= ====== ===================================================
0x0000  ID            RO     ``0x42504101``
0x0004  PWR_CTRL      WO     [0] power-up request, [1] power-down request
0x0008  PWR_STATUS    RO     [2:0] state (0 OFF, 1 UP_WAIT, 2 UP_RESET, 3 ON,
                             4 DRAIN, 5 DOWN_WAIT), [4] synchronized
                             ``pwr_ba_good``, [8] timeout error, [9] loss
                             (both sticky, cleared by an accepted power-up
                             request)
0x000C  PWR_TIMEOUT   RW     [15:0] timeout in units of 16 cycles, reset 0xFFFF
0x0010  IRQ_STATUS    RW1C   [3:0] channel N done, [4] frame sent (its
                             trailer transferred on the stream),
                             [5] power-up done, [6] power-down done,
                             [7] power error (timeout), [8] power loss,
                             [9] BIST done
0x0014  IRQ_ENABLE    RW     same bits, reset 0
0x0018  BIST_CTRL     WO     [0] start
0x001C  BIST_STATUS   RO     [17:0] fail per SRAM: 4N+0 mask, 4N+1 sum bank 0,
                             4N+2 sum bank 1, 4N+3 history of partition N,
                             [16] ping-pong half 0, [17] half 1;
                             [21:18] partition N untested (the four bits are
                             equal); [22] done; [23] busy
0x0020  RD_STATUS     RO     [0] readout busy, [2:1] channel of the frame in
                             the readout or of the last one (3 after reset),
                             [15:8] frames sent, counted when the trailer
                             is transferred on the stream (wraps)
======= ============= ====== ===================================================

Channel N registers at ``0x1000 * (N + 1)``:

======= ============= ====== ===================================================
offset  name          access fields
======= ============= ====== ===================================================
0x00    CTRL          WO     [0] arm, [1] abort, [2] soft trigger
0x04    STATUS        RO     [1:0] state, [2] locked, [3] overrun,
                             [4] mask fail, [24:16] bursts completed
0x08    CFG_RUN       RW     [3:0] L (values above 8 are stored as 8),
                             [11:8] TRIG_SEL, [21:16] PRETRIG
0x0C    CFG_SIZE      RW     [9:0] NBINS - 1, [23:16] NBURSTS - 1
0x10    THR_HI        RW     [23:0]
0x14    THR_LO        RW     [23:0]
0x18    FAIL_INFO     RO     [9:0] first failing bin, [23:16] its burst
0x1C    MASK_CNT      RO     [10:0] above, [26:16] below, of the last burst
0x20    IGNORED       RO     [15:0] ignored triggers
0x40+4k COEF k        RW     [15:0] coefficient k, k = 0 to ``(NTAPS-1)/2``
======= ============= ====== ===================================================

Every RW register resets to 0 except PWR_TIMEOUT.

Mask window of channel N at ``0x8000 + 0x1000 * N + 4 * bin``: RW, the lane
``{upper[15:0], lower[15:0]}`` of the bin. Sum window of channel N at
``0xC000 + 0x1000 * N + 4 * bin``: RO, the bin's 32-bit sum, and a write is
answered SLVERR. Both go over the partition bus, and the response waits for
it.

Where requests meet
-------------------

These are the outcomes when two requests reach one register or resource, or
when a request meets a state that refuses it.

Registers and the AXI slave:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a write and a read both pending at the slave
     - The slave serves one access at a time. When the slave is free, a write
       whose address and data have both been taken goes first, and otherwise
       a read that has been taken, which returns the old value.
   * - configuration write (CFG_RUN, CFG_SIZE, THR_HI, THR_LO, COEF) to a
       locked channel
     - SLVERR, nothing changes. The lock lasts from the arming write until
       the channel is IDLE again (STATUS.locked).
   * - IRQ_STATUS write that clears a bit in the cycle its event comes
     - The event wins and the bit stays set.
   * - PWR_TIMEOUT write during UP_WAIT or DOWN_WAIT
     - The new limit applies at once. A limit already passed times out in the
       next cycle.

Channel commands (CTRL):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - arm of a locked channel, which covers its own run and readout
     - SLVERR, ignored. Another channel can be armed during a readout.
   * - arm while VDD_BA is not ON or BIST runs
     - SLVERR, ignored. BIST counts as running from the cycle after its
       start is taken, over AXI or the TAP, so an arm in that cycle is
       refused and the run goes on.
   * - arm and soft trigger in one write
     - The channel arms, and the soft trigger is dropped with the events
       pending at arming. When the arm is refused, the whole write is
       refused.
   * - abort with arm or soft trigger in one write
     - Only the abort is carried out.
   * - abort of an IDLE channel
     - OKAY, no effect
   * - abort in ARMED or CAPTURE
     - The run is discarded, and the channel is IDLE and unlocked.
   * - abort in DONE
     - The run is discarded. A frame of it in progress ends with status 3. A
       frame whose last bin was read before the abort arrived ends normally,
       and a frame not yet started is never sent.
   * - soft trigger
     - OKAY in every state. It tags a sample only when TRIG_SEL[3] of the run
       is set, and the tag becomes a trigger only in ARMED or CAPTURE.
   * - commands in quick succession
     - Carried out in order. A command waits until the pulse of the one
       before has left.

Mask and sum windows (partition bus):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - mask read or write in ARMED or CAPTURE
     - SLVERR, mask unchanged
   * - sum read in ARMED or CAPTURE, or during the channel's readout
     - SLVERR. The readout counts from the cycle in which its frame starts.
   * - sum write
     - SLVERR
   * - mask or sum access while VDD_BA is not ON or BIST runs
     - SLVERR from the bus master
   * - VDD_BA lost while an access waits for its answer
     - SLVERR
   * - mask access during the channel's readout
     - Carried out, because the mask has an SRAM of its own.
   * - BIST started over the TAP while a mask or sum access waits for its
       answer
     - The TAP start is dropped, and the access completes with the stored
       data. An access that reaches clk_core in the cycle after a TAP start
       was taken gets SLVERR, as during BIST.

Power (PWR_CTRL and pwr_ba_good):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - power-up request not in OFF, or in OFF while the synchronized
       pwr_ba_good is still high (the rail of a rst_core_n alone is still
       discharging)
     - SLVERR, ignored
   * - power-down request not in ON
     - SLVERR, ignored
   * - power-up and power-down in one write
     - Each bit is judged on its own. The one that fits the state is carried
       out, and the answer is SLVERR because the other is refused.
   * - power-down during a partition access, a command pulse or BIST
     - DRAIN waits for them.
   * - power-down during a readout frame
     - The frame ends with status 1. A frame whose last bin was read before
       DRAIN ends normally. A DONE channel whose frame has not started gets
       no frame.
   * - loss of pwr_ba_good in ON or DRAIN
     - The clamps close at once, the runs end, and the loss flag and
       interrupt are set. Every frame that is in the readout at any time
       from its start until its trailer is recorded, about 27 cycles after
       its last bin is read, ends with status 2, whatever status it had
       before.

Memory BIST and readout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - BIST start while a channel is not IDLE or is locked, the readout or
       stream is busy, or BIST runs
     - SLVERR over AXI, ignored. Over the TAP the start is dropped.
   * - BIST starts over AXI and the TAP in the same clk_core cycle
     - The AXI write is carried out and the TAP start is dropped, as it is
       while any command or mask or sum access from AXI waits at clk_core.
       A start in the cycle after another is refused. MBIST_STATUS shows
       whether a TAP start was taken (busy, then done); under steady bus
       traffic the TAP user reads it and starts again.
   * - BIST while VDD_BA is not ON
     - The ping-pong SRAMs are tested and the partitions reported untested,
       also when VDD_BA comes on during the run.
   * - readout of a channel that is not DONE
     - never started
   * - several channels DONE
     - Read in turn from the channel after the one read last.
   * - a frame closes in a half while a frame of another channel is in the
       other half
     - The next frame starts into the closed half only after the stream has
       taken the closed frame, so each frame holds only its own channel's
       words.

Resets:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - rst_core_n while an access waits for clk_core
     - The access is carried out after the reset, in the state the reset
       leaves (sequencer OFF), and answered then. So is a command or
       partition bus access that clk_core carried out just before the reset
       but whose answer clk_cfg had not yet taken. An access whose answer
       was taken before the reset began is answered in the reset's first
       clk_cfg cycle, and the reset undoes it like any earlier access. A
       status read that took its value before the reset began returns that
       value, and one that had not yet taken it waits and is answered after
       the reset.
   * - rst_cfg_n during an access
     - The access gets no response. A command takes effect only when clk_core
       took it before the reset.
   * - rst_cfg_n within 8 clk_core cycles after an arming write's response
     - The run may arm with the reset configuration, because the shadows load
       when the arm pulse reaches the partition.

Locking covers the clk_cfg side of a run. A channel locks at the arming write
and unlocks when it returns to IDLE: at the end of its readout, an abort, a
power-down, a power loss or ``rst_core_n``. The lock is held until the channel
reads IDLE with no command in flight and no frame of its own in the readout.

A frame that ends early keeps its complete data words. Bins read after the
clamps closed and before the sequencer saw a power loss read as 0 and appear
as 0x8000, and the frame then ends with status 2 by the rule for a loss above. The untested flags stay set
from a power-down until a BIST run with VDD_BA on. The power-down-done
interrupt is raised at every move from DOWN_WAIT to OFF.

Arming, samples and triggers at the top
---------------------------------------

An arming write reaches the partition after the write response is given. Samples
whose valid reaches the top's port 8 or more cycles of clk_core after the write
response count as after arming (sample 0 and on). Samples within 8 cycles of
the response may or may not count, and a testbench keeps a gap there. The
soft trigger follows the same rule. ``trig_ext`` and ``trig_slot`` tag samples
as at the partition's pins, because both pass one register in the top.
