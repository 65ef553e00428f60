Functional ECO 1: fix plan
==========================

Release 1.1's RTL gives four outcomes at the top that a bus master cannot
accept or that the interface specification leaves open, and the testbench
written for them found a fifth. This plan gives each failing case as the
frozen RTL makes it, the fix, the registers and cones that the fix touches,
and the new outcome. All five causes lie in the top (``bpa_command``,
``bpa_readout``, ``bpa_pb_master`` and its wiring in ``bpa_top``); the
partition is not changed. No register is added or removed. The review of the
first draft is in the design review, rows ECO-R1 to ECO-R11.
Cycles are clk_core cycles; cycle ``t`` is the cycle in which the named
signal is high.

1. TAP BIST start while a mask or sum access waits
--------------------------------------------------

**Failing case.** The bus master accepts a mask write in cycle ``a``
(``u_pb_master`` leaves IDLE), its ``pb_req`` reaches the partition in
``a + 3`` and its answer comes in ``a + 8``. A TAP start whose synchronized
pulse ``tap_bist_start`` falls in any cycle from ``a`` to the answer is taken,
because ``bist_allowed`` looks at channel states, locks, readout, stream and
BIST, and not at the bus. ``bist_start`` follows in ``t + 1``, the collars
take the SRAMs from ``t + 2``, and the access is answered OKAY with a word
that is not the stored one (read) or is not written (write). An access whose
request reaches clk_core in ``t + 1`` is also accepted, since ``bist_busy``
rises only in ``t + 2``.

**Fix.** ``u_command`` takes a TAP start only while ``core_req`` is low, that
is, while no command or partition access from the register file waits at
clk_core. The register file raises ``core_req`` for a command write or a
mask or sum access and holds it until it has taken the answer, so it covers
the bus master from its acceptance to its answer; register reads and
configuration writes never raise it. ``u_pb_master`` refuses an access while ``bist_busy`` or
``bist_start`` is high. Touched cones: ``u_command.bist_start``,
``u_command.bist_include``; ``u_pb_master``'s state, ``prep_count``,
``active``, ``ack`` and ``err`` (its refusal term).

**New outcome.** A TAP start that comes while a command or an access waits,
including one in the cycle the request reaches clk_core, is dropped, as any
refused TAP start is: MBIST_STATUS shows neither busy nor done set by it, and
the access completes with the stored data. An access that reaches clk_core in
the cycle after a TAP start was taken is refused with SLVERR, as one during
BIST is. Under steady bus traffic a TAP start can be dropped repeatedly, so
the TAP user reads MBIST_STATUS and starts again. A power-down in that cycle
needs nothing new: DRAIN sees BIST busy from the cycle after.

2. Sum read in the cycle a readout starts
-----------------------------------------

**Failing case.** ``u_readout`` starts a frame of channel ``c`` in cycle
``t`` (``start``), and ``frame_active[c]`` rises only in ``t + 1``. A sum
read of channel ``c`` that the bus master accepts in ``t`` is not refused.
Its ``pb_req`` reaches the partition in ``t + 3`` and the readout's first
``rd_en`` in ``t + 4``, so the partition's bus read and the readout meet at
the sum banks in ``t + 5``; the readout wins, and the bus is answered OKAY
with the sum of the readout's bin 0 (the partition's own assertion that no
bus read meets a readout read also fails).

**Fix.** The bus master looks at ``frame_active`` once more in the first
cycle of PREP, the cycle after it took the access: a sum access whose
channel's ``frame_active`` is high there is answered SLVERR and ends, before
its ``pb_req``. ``frame_active`` rises in ``t + 1`` for a frame that starts
in ``t``, so the check catches the access taken in ``t``; one taken in
``t - 1`` is in its second PREP cycle by then and goes on. Touched cones:
``u_pb_master``'s ``state``, ``ack``, ``err``, ``active`` and ``pb_req``
(its PREP step). The first draft gave the readout an output ``claim`` for
the channel whose frame starts in this cycle, read by the refusal at IDLE;
its path from the readout's start decision into the bus master missed setup
by 74.2 ps in the ECO's first run (run record Functional ECO 1), and this
fix replaced it.

**New outcome.** A sum read accepted in the cycle a readout of its channel
starts is refused with SLVERR, as one during the channel's readout is; its
answer comes one cycle later than a refusal at acceptance. A sum read
accepted one cycle earlier completes with the stored value before the
readout reads the bank.

3. Arm right after a TAP BIST start
-----------------------------------

**Failing case.** A TAP start is taken in cycle ``t``; ``bist_start`` is high
in ``t + 1`` and ``bist_busy`` from ``t + 2``. An arming CTRL write whose
``execute`` falls in ``t + 1`` sees ``arm_refused`` low (it reads
``bist_busy``), is answered OKAY, locks the channel, and its ``ctl_arm``
reaches the partition in ``t + 7`` while BIST holds the SRAMs. The channel
then runs during BIST, whose writes overwrite its masks and sums.

**Fix.** ``arm_refused`` also reads ``bist_start``. Touched cones:
``u_command``'s ``err``, ``pending``, ``pend_arm``, ``pend_trig`` and
``lock``.

**New outcome.** An arm is refused with SLVERR, and ignored, from the cycle
after a BIST start is taken (over AXI or the TAP) until BIST ends. The TAP
start is not dropped for it. The interface specification states this once,
in its row for an arm while BIST runs.

4. Status of a power loss right after a frame's last bin
--------------------------------------------------------

**Failing case.** The readout issues the last bin of a frame in cycle ``i``
and records the frame's status then: 0 while ``seq_on`` is high. The bin's
sum is taken from the clamps' capture flops in ``i + 6``. ``pwr_ba_good``
falls in cycle ``x``: the clamps close at once, their capture flops read 0
from ``x + 1``, and the sequencer leaves ON in ``x + 3``. For ``x`` from
``i - 2`` to ``i + 5`` the status is already recorded as 0, while up to eight
of the last bins (one to three data words) read 0 and appear as 0x8000: a
complete status with wrong data.

**Fix.** Each ping-pong half keeps its frame's status (``half_status``),
written when the last bin is issued, as before. While the half's frame is in
the readout (``half_busy``, from its start until its trailer is recorded, 21
cycles after the last bin's sum is taken), a sequencer in neither ON nor
DRAIN sets that status to 2. The trailer takes the half's status, so the next
frame in the other half cannot change it. DRAIN waits for ``half_busy`` to
clear, so a planned power-down never reaches DOWN_WAIT with a frame in the
readout and its frames keep status 1. Touched cones:
``u_readout.half_status`` (two bits for each half).

**New outcome.** A frame ends with status 2 when VDD_BA is lost at any time
from the frame's start until its trailer is recorded, whatever status it had
before, and with status 0 only when the rail stayed good until then and
nothing else ended it. The sequencer sees a loss three cycles after the
clamps close, well before the trailer of any frame with a bin read behind
closed clamps, so every such frame ends with status 2, also when the rail
comes back and the sequencer is ON again before the trailer. A frame whose
bins were all read before the loss ends with status 2 when the loss comes
within about 21 cycles after its last bin's sum was taken.

5. Frame started into a half in the cycle after its last frame closed
---------------------------------------------------------------------

**Failing case.** Found by the ECO's testbench. The readout frees a half
(``half_busy`` low) in the cycle after its frame's close entry leaves the dB
stage, and the stream marks it full (``half_full``) one cycle later, on
``frame_done``. In that one cycle a DONE channel's frame can start into the
half, if ``write_half`` points at it (a frame of another channel is in the
other half), and its words overwrite the closed frame before the stream has
sent it. The stream then sends words of two channels in one frame.

**Fix.** A half stays busy until its frame's ``frame_done``, the cycle in
which the stream marks it full, in place of the cycle before. Touched cones:
``u_readout.half_busy`` (its clear). ``start`` and the registers that it
loads keep their logic. The first draft added a term on ``frame_done`` to
``start``, which gave every register that ``start`` loads (60 of them) a new
cone.

**New outcome.** A frame starts into a half only once the stream holds or
has sent the frame before it. The readout order and throughput are
unchanged; the start waits at most one cycle. The readout's busy flag
stays high one cycle longer at each frame's end; ``frame_active`` of the
channel does not change, since its release pulse holds it in that cycle.

Timing
------

The new paths are short: ``core_req`` and ``bist_start`` into the command's
decisions, ``bist_start`` and ``frame_active`` into the bus master's
refusals, ``frame_done`` into ``half_busy``, and the sequencer's state into
``half_status``. None runs through the readout's start decision, whose
registers keep their logic. The ECO's sign-off times them with the rest in
every mode.

Outcomes that do not change
---------------------------

A TAP start in a cycle with an AXI command, refused TAP starts while a
channel is not IDLE or is locked, the readout's order, the frame's status 1
for a planned power-down and 3 for an abort (while the rail stays good), and
every partition pin outcome.
