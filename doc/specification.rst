Bongo-BPA burst analyzer specification
======================================

The burst analyzer takes four receive channels from the capture hub. Each
channel is filtered with a root-raised-cosine filter, its envelope power is
detected, and after a trigger the power of each burst is integrated into bins.
Every bin is checked against an on-off mask and summed over many bursts. The
top reads the sums, converts them to dB and streams them back to the hub.

The design is built in ASAP7 for 1.125 GHz (888.9 ps). It has two levels. The
channel partition ``bpa_part`` is hardened once and placed four times as
``u_part0`` to ``u_part3`` from west to east on the switched rail VDD_BA. The
top ``bpa_top`` holds the shared logic on VDD_AON. Ports and registers are
listed in the interface specification, and everything seen at them is defined
here or there.

Sample slots
------------

The capture hub delivers at most one complex sample every two cycles of
``clk_core``. The partition runs on a free-running two-cycle slot. The first
cycle of a slot handles the I half of a sample and the second cycle the Q
half. The slot phase starts with the partition reset and advances with every
cycle of the partition's clock, so the sum-store write-backs are timed from it
and never from a sample's valid.

A sample is accepted when ``smp_vld`` is sampled high at least two cycles
after the previous accepted sample. A valid less than two cycles after the
last accepted one is dropped and sets the sticky overrun flag (cleared at
arming). An accepted sample that arrives in the second cycle of a slot is held
until the next slot starts. Samples are at least two cycles apart, so one
holding register is enough. A slot with no sample is a bubble, and every unit
passes bubbles along without changing state.

RRC filter
----------

The filter has ``NTAPS`` taps, a package parameter of odd value 11 to 19.
We build 11 taps. The first synthesis of the partition gave 25,240 cells with
11 taps, 28,235 with 13 and 31,258 with 15, and 11 is the length whose count
lies nearest the planned 25,000 cells. Let ``M = (NTAPS - 1) / 2``. The coefficients are symmetric,
so ``M + 1`` signed 16-bit coefficients ``c[0]`` to ``c[M]`` (Q1.15) are
programmed. For input ``x[n]`` (I or Q, signed 16 bits) the accumulator is::

    acc[n] = sum over k = 0 .. M-1 of c[k] * (x[n-k] + x[n-(NTAPS-1)+k])
             + c[M] * x[n-M]

The pre-added pairs are 17 bits wide and the products 33 bits. The output is
rounded and saturated::

    y[n] = sat16((acc[n] + 2^14) >> 15)

where ``>>`` is an arithmetic shift (floor) and ``sat16`` limits to -32768 to
32767. I and Q share the multipliers, I in the first cycle of the slot and Q
in the second. Each coefficient is split into a signed high byte and an
unsigned low byte, so the ``2 * (M + 1)`` multipliers are 17 x 8 bits, and the
two sets of products are summed apart and joined before the rounding. The
result is the same as with 17 x 16 products. The delay line holds ``NTAPS``
samples of each of I and Q and is cleared by the partition reset, never at
arming. The filter, the detector and the history ring run on every accepted
sample in every channel state. Note that the top stops the clock of an IDLE channel, so
there the partition takes no samples, and its delay line and overrun flag
keep their values until the clock runs again.

Example: with ``c[M] = 32767`` and all other coefficients 0, ``y[n]`` equals
``x[n-M]`` for -16384 < x <= 16384 and is one step smaller above that range
(an input of 32767 gives 32766), because the gain is 32767/32768.

Power detector
--------------

One 16 x 16 squarer, shared over the slot, gives::

    p[n] = min((yI[n]^2 + yQ[n]^2) >> 7, 2^24 - 1)

History ring and pre-trigger
----------------------------

The history SRAM (64 words of 28 bits) is a ring. In the first cycle of each
slot with a sample, the word ``{flags[3:0], p[n]}`` is written at the write
pointer. In the second cycle the word ``PRETRIG`` positions back (0 to 63) is
read. With ``PRETRIG = 0`` the word just written is read. The write pointer
advances by one for each sample. ``flags[0]`` marks a word computed only from
samples accepted after arming, and ``flags[3:1]`` are written as 0.

The integrator therefore takes a delayed stream ``d[n] = p[n - PRETRIG]``, one
element in each slot that holds sample ``n``.

Channel states
--------------

Each channel is in one of four states.

========== ===============================================================
state      meaning
========== ===============================================================
IDLE       no run. Mask and sum access are allowed.
ARMED      a run is armed and waits for its first trigger
CAPTURE    the run has taken its first trigger and integrates its bursts
DONE       every burst of the run is in the sums. The top reads it out.
========== ===============================================================

An arm command in IDLE loads the configuration into the partition's shadow
registers, clears the run's status (burst count, overrun, mask flags and
counters, ignored-trigger count) and enters ARMED. An arm command in any other
state is ignored by the partition (the top refuses it first, see the interface
specification). An abort command returns any state to IDLE and discards the
run. At the end of the run's readout the top sends a release command, which
returns DONE to IDLE. Abort and release change only the state. The run's
status stays readable until the next arm or reset. The overrun flag is set in
every state.

Arming and clean samples
------------------------

Samples are numbered from the arm command. At the partition pins, a sample
whose valid is sampled at a clock edge after the edge that samples the arm
command is number 0, 1, 2 and so on. Detector output ``j`` is clean when it is
computed only from such samples, that is ``j >= NTAPS - 1``. Its ring word
carries ``flags[0] = 1``.

A trigger at output ``j`` is accepted only when ``j >= NTAPS - 1 + PRETRIG``,
so the first captured element ``p[j - PRETRIG]`` and every later one is clean.
Old data left in the delay line by an earlier run or an idle period never
reaches the sums.

Trigger
-------

The sources are the power level, ``trig_ext``, ``trig_slot`` and a command
(soft trigger), each enabled by a bit of ``TRIG_SEL``.

* Level: a hysteresis flag ``high`` is cleared at arming. At each clean
  detector output ``p`` in ARMED or CAPTURE, if ``high`` is 0 and
  ``p >= THR_HI`` the level source fires and ``high`` is set, and if ``high``
  is 1 and ``p < THR_LO`` then ``high`` is cleared. Outputs that are not clean
  are not compared, because the delay line of an idle channel holds whatever
  samples it took before its clock stopped.
* ``trig_ext`` and ``trig_slot`` fire on a rising edge, that is when the pin
  is sampled 1 at a clock edge and was sampled 0 at the edge before.
* The soft trigger fires when its command is sampled.

An event of ``trig_ext``, ``trig_slot`` or the soft trigger tags the first
accepted sample whose valid is sampled at the same edge or later. A dropped
valid takes no tag, and events pending at an arm command are cleared. Several events before
one sample count once. The tag travels with the sample to its detector output
``j``, where it is combined with the level source into one trigger.

A trigger at output ``j`` in ARMED is accepted when ``j`` satisfies the
arming rule. In CAPTURE it is accepted when it also lies at least ``N``
samples after the trigger that started the current burst, where
``N = NBINS * 2^L`` is the burst length. Every trigger in ARMED or CAPTURE
that is not accepted increments the ignored-trigger count (16 bits,
saturating). Triggers in IDLE or DONE are not counted, and neither are those
that come after the last element of the run's last burst was captured and
before the channel enters DONE. A trigger at the output of the last element
itself is counted, except with ``N = 1``, where it is the trigger that starts
the last burst.

A trigger accepted at output ``j`` starts a burst that captures the delayed
elements of outputs ``j`` to ``j + N - 1``, which are ``p[j - PRETRIG]`` to
``p[j - PRETRIG + N - 1]``. A trigger accepted exactly ``N`` samples after the
previous one starts the next burst in the slot right after the previous burst
ends.

Bin integrator
--------------

A burst has ``NBINS`` bins (1 to 1,024) of ``2^L`` samples (``L`` from 0 to
8). The samples of a bin are added into a 32-bit accumulator and the bin's
mean is ``acc >> L``, a 24-bit value.

The mean is converted to a 16-bit floating form ``{e[3:0], m[11:0]}``
with value ``m * 2^e``. For a value ``v`` below 4,096, ``e = 0`` and
``m = v``. Otherwise ``e = bitlength(v) - 12`` and ``m = v >> e``, so ``m`` is
at least 2,048. The form is monotonic, so limits in the same form are
compared as plain unsigned 16-bit numbers. For example the mean 100,000
(17 bits) is ``e = 5``, ``m = 3125``, code ``0x5C35``.

The mask lane of bin ``b`` holds ``{upper[15:0], lower[15:0]}``. A bin is
above the mask when its code is greater than ``upper`` and below the mask when
it is less than ``lower``. Each burst counts its bins above and below (11 bits
each). When a burst ends, the counts are copied to the status outputs. The
run's sticky mask-fail flag is set by the first failing bin, and the burst
number (0 to 255) and bin number of that first failure are kept for the run.

The bin's sum is 32 bits. In burst 0 of a run the mean is written, in later
bursts it is added. The sum of 256 bursts of the largest mean still fits in 32
bits. After the last burst the channel enters DONE, and the burst count equals
``NBURSTS``.

Mask store
----------

The mask is one 256 x 128 SRAM. Word ``b[9:2]`` holds the lanes of bins
``4 * b[9:2]`` to ``4 * b[9:2] + 3``, and lane ``b[1:0]`` is bits
``32 * b[1:0] + 31`` to ``32 * b[1:0]``. The SRAM has no write mask, so a host
write of one lane is a read-modify-write of the word. The mask is not
initialized. After power-up it must be written before a run.

Sum store
---------

The sums are two 256 x 64 SRAM banks without write mask. Bin ``b`` is in bank
``b[0]``, word ``b[9:2]``, half ``b[1]`` (bits ``32 * b[1] + 31`` to
``32 * b[1]``). A bin's word is read in the first cycle of a slot and written
back, both halves, in the second cycle of the next slot, so a read and a write
never meet on one port. With ``L = 0`` two bins can reach one bank in
consecutive slots (``NBINS = 1``, or any odd ``NBINS`` when one burst follows
another), and they can share a word. Every read therefore compares its bank
and word with the write still in flight when its data returns, and takes that
write's word from the bypass when they match.

Partition bus
-------------

The top reaches the mask (read and write of one lane) and the sums (read of one
bin) over a narrow request and response bus on ``clk_core``. One request is
outstanding at a time. When ``pb_req`` is sampled at edge ``k``, ``pb_ack``
is launched at edge ``k + 4`` with ``pb_err`` and ``pb_rdata``. A mask write
reads the word, merges its lane and writes the word back before the answer.

Access is allowed in IDLE and DONE, judged by the state when the request is
sampled. In ARMED and CAPTURE it is answered with ``pb_err`` and changes
nothing, and so is a sum write, which the top never sends. An access taken in
the cycle before an arm still ends long before the run's first mask or sum
access, which needs at least ``NTAPS`` samples after the arm.

A sum read and the readout port share the banks' single port. When both reach
a bank in the same cycle the readout takes it, and the sum read returns the
readout's bin instead of its own. The top therefore refuses a sum read during
the channel's readout, counted from the cycle in which its frame starts.

Readout port
------------

``rd_en`` and ``rd_addr[9:0]`` read one bin's sum per cycle. ``rd_sum[31:0]``
shows the sum three cycles later: when ``rd_en`` is sampled at edge ``k``,
``rd_sum`` is launched at edge ``k + 3`` and captured by the top at
``k + 4``. The port reads only in DONE, and ``rd_sum`` is 0 for a read in any
other state. The integrator's last write-back comes before the channel enters
DONE, so the readout never meets it.

Memory BIST collar
------------------

A collar in each partition gives the top's BIST controller the four SRAMs'
inputs. While ``bist_en`` is high the collar drives every SRAM from the
``bist_*`` inputs, and the function does not reach them. A write stores the
background bit ``bist_bg`` in every bit of the word. A read compares every bit
of the word with ``bist_exp`` two edges after the read is sampled, and a
mismatch sets the SRAM's sticky fail flag. ``bist_clr`` clears the flags. The
history SRAM takes only addresses below 64 and ignores the others. A
partition bus access during BIST is answered but changes nothing, and its
read data is not defined.

Partition boundary
------------------

Every partition input goes straight to a flop and every output comes
straight from a flop, so each path between the top and a partition is one
register-to-register cycle shared by the two levels. Each side of a partition
port gets 55% of the period outside the partition, counted from the mean
clock arrival at the partition's registers. The partition's constraints
therefore give 488.9 ps to the top and leave 400 ps to the partition.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the partition (ps)
   * - ``rst_n``, ``smp_*``, ``trig_*``, ``ctl_*``, ``pb_*`` inputs,
       ``rd_en``, ``rd_addr``, ``bist_*`` inputs, ``scan_en``, ``scan_in``
     - clk_core
     - 488.9 in
   * - ``pb_ack``, ``pb_err``, ``pb_rdata``, ``rd_sum``, ``bist_fail``,
       ``scan_out``
     - clk_core
     - 488.9 out
   * - ``cfg_*``
     - clk_cfg, virtual
     - 488.9 in
   * - ``st_*``
     - clk_cfg, virtual
     - 488.9 out
   * - every port in shift mode
     - tck
     - 11,000 in and out

Minimum delays are 0. The virtual clk_cfg has a period of 1,777.8 ps, edges
aligned with clk_core and clk_core's mean insertion delay as its latency,
because it reaches no register inside the partition.

The top delivers every partition input within 200 ps of slew at the slow
corner (SS). The partition's constraints time its inputs with that input
transition, and each data input has a port buffer at its pin, so the top's
wire ends on one small load. The partition's Liberty views carry 200 ps as
each input pin's ``max_transition``, which the top's repair holds. Outputs are
timed into 4 fF.

Top
---

Clocks and resets
~~~~~~~~~~~~~~~~~

=========== ============================ ========== =============================
clock       source                       period     domain
=========== ============================ ========== =============================
clk_core    port, north edge centre      888.9 ps   partitions, samples, bus
                                                    master, sequencer, readout,
                                                    stream, BIST
clk_cfg     port, divided from clk_core  1,777.8 ps AXI4-Lite slave and register
            outside and edge-aligned                file
tck         port, south edge             20 ns      TAP, and every register in
                                                    scan shift
=========== ============================ ========== =============================

Paths between clk_core and clk_cfg are synchronous. ``tck`` is asynchronous
to both, and the TAP reaches the BIST controller through synchronizers. In
test mode (``test_mode`` = 1) clock muxes select ``tck`` for every register.

``rst_cfg_n`` and ``trst_n`` are asserted asynchronously and released
synchronously by a synchronizer of their own domain. ``rst_core_n`` is both
asserted and released through a two-flop synchronizer on clk_core, so that
the clk_core logic and the register file, which reads the clk_core logic's
answers on clk_cfg, see the reset at the same clk_core edge, from one
register. The clk_core logic therefore takes the reset at the third rising
clk_core edge after ``rst_core_n`` falls (one edge earlier or later, where
the fall comes within the synchronizer's hold or setup window), and runs
again from the third rising edge after it rises; ``pwr_ba_req`` falls and
``res_tvalid`` is low from that third edge on. Where the specification or
the interface specification says that the ``rst_core_n`` reset begins or
ends, it means those edges. Registers that the resets clear are mostly
synchronous-reset flops, because no ASAP7 scan flop has an asynchronous
reset, so the clock must run during a reset.

============== =============== ===================================================
reset          minimum length  what it does alone
============== =============== ===================================================
rst_core_n     16 clk_core     Resets the clk_core logic. The sequencer returns to
                               OFF with the clamps set, ``pwr_ba_req`` low and the
                               partition resets asserted, so every run ends and
                               every channel is unlocked. A command, partition
                               bus access or read of the status registers or
                               COEF that waits for clk_core when the reset
                               begins is carried out and answered after the
                               reset. So is a command or partition bus access
                               that clk_core carried out just before the reset
                               but whose answer clk_cfg had not yet taken. An
                               access whose answer was taken before the reset
                               began is answered in the reset's first clk_cfg
                               cycle, and the reset undoes it like any earlier
                               access.
rst_cfg_n      8 clk_cfg       Resets the AXI4-Lite slave and the register file
                               to their reset values. A run in progress goes on
                               with the configuration in its partition's shadow
                               registers, and its result is unchanged. The
                               slave holds its ready outputs low during the
                               reset. An access in progress gets no response.
trst_n         2 tck           Resets the TAP to Test-Logic-Reset with IDCODE in
                               the instruction register. A running BIST goes on.
partition      16 clk_core     Driven by the sequencer. Clears every state and
                               valid register of the partition, the filter's
                               delay line included. Data registers behind a
                               valid have no reset.
============== =============== ===================================================

The minimum lengths cover the two-flop synchronizers and the
synchronous reset of the slowest pipeline. A transfer in the first cycle after
a reset ends is accepted normally.

Partition clock gates
~~~~~~~~~~~~~~~~~~~~~

Each partition clock has one gate. While VDD_BA is on (ON and DRAIN) the gate
is on when the channel is locked, is not IDLE, is being read out or has a
command on its way, during a partition bus access to it and during a BIST
run. It is also on in UP_RESET, where the partitions are clocked in reset,
and while the clk_core reset acts. In OFF and DOWN_WAIT the clocks are
gated. The bus master, the readout and the command logic turn the gate on at
least two cycles before their first request and keep it on until the last
response.

The top passes a sample's valid to a partition only while the partition's
gate is on, so a sample whose valid comes while the clock is stopped is not
seen. The partition's input register holds the last valid it took before the
clock stopped. That valid is taken at the first edge after the gate opens, and
the sample that would have reached the partition at that edge is not seen.
Restarting the clock of an IDLE channel, for a soft trigger, an abort or a
mask or sum access, therefore adds no overrun.

Power sequencer
~~~~~~~~~~~~~~~

The sequencer runs on clk_core. It holds one clamp-enable flop for each
partition, the partition resets and clock enables, ``pwr_ba_req``, the
two-flop synchronizer of ``pwr_ba_good`` and the power-up and power-down
timeouts. Its states:

============ =================================================================
state        action
============ =================================================================
OFF          Clamps set, partition resets asserted, clocks gated,
             ``pwr_ba_req`` low. A power-up request starts UP_WAIT.
UP_WAIT      ``pwr_ba_req`` high. Waits for the synchronized ``pwr_ba_good``.
UP_RESET     The partitions are clocked in reset for 16 cycles, then the clamps
             are cleared and the resets released. ON follows three cycles
             later, once the cleared clamp enables have passed their
             synchronizers.
ON           Normal operation.
DRAIN        Planned power-down. New partition bus accesses get SLVERR from
             the bus master, and the readout starts no new frame and closes
             a frame in progress with the power-down status. An outstanding
             bus access, a command on its way to a partition and a running
             BIST are waited for. The runs end in DOWN_WAIT, when the
             partition resets are asserted.
DOWN_WAIT    Clamps set, partition resets asserted, clocks gated,
             ``pwr_ba_req`` low. Waits for the synchronized ``pwr_ba_good`` to
             fall, then enters OFF.
============ =================================================================

A timeout counter runs in UP_WAIT and DOWN_WAIT with the limit
``PWR_TIMEOUT * 16`` cycles. An UP_WAIT timeout drops ``pwr_ba_req``, sets the
error flag and goes to DOWN_WAIT. A DOWN_WAIT timeout sets the error flag and
stays in DOWN_WAIT with the clamps still set. The limit is read in every
cycle, so a new ``PWR_TIMEOUT`` applies at once. A power-up request is
accepted only in OFF with the synchronized ``pwr_ba_good`` low, and a
power-down request only in ON.

The clamp-enable flops are non-scan flops with an asynchronous set from
``pwr_ba_good`` low. A flop keeps its value until the sequencer clears it at
the end of UP_RESET, so a set caused by a short loss of the rail stays set when
the rail returns. In ON the sequencer watches the synchronized ``pwr_ba_good``
and the synchronized clamp enables, and either one shows an unplanned loss.
After a loss the sequencer asserts the partition resets, gates the clocks, drops
``pwr_ba_req``, clears the channels' status and runs, closes a readout frame
of theirs with the power-loss status, answers partition bus accesses with
SLVERR, sets the loss flag and the interrupt, and enters DOWN_WAIT. It returns
to ON only through a new power-up request.

A fall of ``pwr_ba_good`` between its rise and ON is a loss on entering ON,
unless it ends before the clamps are cleared at the end of the partitions'
reset, in which case it is not seen.

In test mode ``pwr_ba_req`` is held at 1. Test mode is entered only with
VDD_BA on and left only under ``rst_core_n``.

Clamps
~~~~~~

Every partition output bit passes one clamp cell in the top, placed at the
partition's output pin: a kit AND2 cell, which clamps the output to 0, behind
the wrapper ``bpa_clamp``. A top flop captures each clamped output. Every
partition output is inactive at 0, so no output needs a clamp to 1. The
clamp's enable is the partition's clamp-enable flop AND NOT ``test_mode``, so
scan shift never closes a clamp on a partition's scan output.

Readout
~~~~~~~

When a channel is DONE and the readout is free, the readout starts a frame for
it, taking DONE channels in turn from the one after the channel read last.
Frames start only while VDD_BA is ON and no BIST runs, so a DONE channel
whose frame has not started when VDD_BA leaves ON gets no frame. The readout
reads bins 0 to ``NBINS - 1`` at one bin per cycle and divides each sum by the
burst count with an exact floor division. Divisor and bin count are taken
from the partition's status outputs, not from the register file. The mean
``m`` (24 bits) is converted to signed Q8.8 dBFS, where full scale is
``2^24``::

    m = 0:   dB = 0x8000
    m > 0:   e   = bitlength(m) - 1                 (0 to 23)
             x   = (m << (23 - e)) & 0x7FFFFF       (23-bit fraction)
             i   = x >> 15                          (8 bits)
             t   = x & 0x7FFF                       (15 bits)
             l2  = (e - 24) * 65536 + LOG[i] + (((LOG[i+1] - LOG[i]) * t) >> 15)
             dB  = (l2 * 49321 + 2^21) >> 22        (arithmetic shifts)

``LOG[i] = round(65536 * log2(1 + i / 256))`` for ``i`` = 0 to 256, so
``LOG[256] = 65536``. The constant 49,321 is ``10 * log10(2)`` in Q2.14. The
result is a signed 16-bit value. For example ``m = 2^23`` gives ``0xFCFD``
(-3.012 dB), ``m = 100,000`` gives ``0xE9C1`` (-22.246 dB) and ``m = 1`` gives
``0xB7C1`` (-72.246 dB).

Four bins are packed into each 64-bit word, bin ``4k + i`` in bits
``16i + 15`` to ``16i`` of word ``k``. Unused lanes of the last word hold
``0x8000``. A frame is ``ceil(NBINS / 4)`` data words and one trailer word,
which carries ``res_tlast``. Every word of a frame carries the channel number
on ``res_tid``.

========== ==============================================================
trailer    content
========== ==============================================================
[10:0]     bins in the frame's run (1 to 1,024)
[24:16]    bursts (1 to 256)
[33:32]    status: 0 complete, 1 planned power-down, 2 power loss, 3 abort
others     0
========== ==============================================================

A frame that ends early (status 1 to 3) holds the complete data words written
so far and then its trailer, and a word with only some lanes filled is
dropped. A frame ends with status 2 when VDD_BA is lost at any time from the
frame's start until its trailer is recorded, about 27 cycles after its last
bin is read, whatever status it had before; status 0 means that the rail
stayed good until then and nothing else ended the frame. Every frame with a
bin read behind closed clamps therefore ends with status 2. At the end of the
frame the readout sends the release command, and the channel returns to IDLE.

Ping-pong buffer and stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is two 256 x 64 SRAMs. The readout writes a frame into one half
while the stream sends the other, and the halves swap at frame ends. A frame
starts only into an empty half, so a frame never stalls once it starts. A half
counts as empty only once the stream has taken and sent the frame before it.
The readout writes a half only until the frame's end marks it full, and the
stream reads it only while it is full, so the two never use one SRAM in the
same cycle. The next frame can start into the other half while the last bins of
the previous one are still in the readout's pipeline.

The stream is an AXI4-Stream master with registered outputs and follows the
usual rules: a word is transferred when ``res_tvalid`` and ``res_tready`` are
both high, and ``res_tvalid`` never falls before that.

Memory BIST
~~~~~~~~~~~

The controller runs March C- on all 18 SRAMs at once::

    up/down(w0) ; up(r0,w1) ; up(r1,w0) ; down(r0,w1) ; down(r1,w0) ; up/down(r0)

over addresses 0 to 255, where the history SRAMs see only addresses below 64.
It is started by a write of ``BIST_CTRL`` or by the TAP instruction
MBIST_CTRL. A start is refused while a channel is not IDLE or is locked, while
the readout or stream is busy and while BIST runs. A TAP start is also dropped,
like a refused one, while a command or a mask or sum access from AXI is at
clk_core, from the cycle its request arrives until the register file has taken
its answer, so that BIST never takes the SRAMs from an access. A run takes
2,572 clk_core cycles from its start to done (2,560 SRAM operations, the
set-up and the tail). The start is taken before the BIST_CTRL write's
response, and the BIST-done interrupt follows 2,574 clk_core cycles after that
response. BIST destroys the masks and sums. From the cycle after a start is
taken until BIST is done, the channels cannot be armed and the bus master
refuses mask and sum accesses.

The partitions take part only when VDD_BA is ON at the start. Otherwise they
are left out for the whole run and reported untested, and their untested flag
is set again whenever the sequencer leaves ON and DRAIN.

TAP
~~~

The TAP implements the IEEE 1149.1 state machine and a 4-bit instruction
register on ``tck``, reset by ``trst_n``. The block has no pads and so no
boundary-scan register. EXTEST and SAMPLE/PRELOAD are left to the chip's own
boundary scan, and their opcodes select BYPASS like every unused opcode.

============ ======== ======================================================
instruction  opcode   data register
============ ======== ======================================================
IDCODE       0001     32 bits, ``0x1B9A0001``
MBIST_CTRL   1000     1 bit, captures 0. Update-DR with 1 starts a BIST run.
MBIST_STATUS 1001     24 bits, captured from ``BIST_STATUS`` bits [23:0]
BYPASS       1111     1 bit
============ ======== ======================================================

The instruction register captures ``0001`` in Capture-IR. ``tdo`` changes on
the falling edge of ``tck`` and is driven low outside Shift-IR and Shift-DR,
because the block has no pad to leave inactive.

Each bit of the MBIST_STATUS register passes its own two-flop synchronizer to
``tck``. A capture within two ``tck`` cycles of a change can mix old and new
bits, so the fail bits are read once done is set and busy is clear.

Modes
-----

====================== ========= ====================================== ==========================
mode                   SDC name  case analysis                          clocks
====================== ========= ====================================== ==========================
functional             func      test_mode 0, scan_en 0                 clk_core, clk_cfg, tck
functional, VDD_BA off baoff     as func, clamp enables 1               clk_core, clk_cfg, tck
scan shift             shift     test_mode 1, scan_en 1                 tck on every register
====================== ========= ====================================== ==========================

The partition has the modes func and shift. Its clock port ``clk`` carries
clk_core in func and tck in shift. Scan has two chains in each partition and two
in the top, ten in all, stitched by location.

Power
-----

The domain PD_AON (VDD_AON, VSS) is the top. PD_BA (VDD_BA, VSS) is
``u_part0`` to ``u_part3``. The isolation strategy on PD_BA's outputs is the
clamps in the RTL. Both rails are 0.7 V nominal, so no level shifters are
needed.

Static IR drop is linear in the load, so 3% of 0.7 V at 1.25 times the peak
load is 2.4% at the peak load. It is shared as 0.3% inside a partition (fed at
its M6 pins) and 2.1% at the top (bumps to partition pins and to the top's
cells). The peak load is four channels at full rate with one-sample bins and
the readout streaming, with the estimated SRAM loads of 4.0 mW (256 x 128),
2.5 mW (256 x 64) and 0.8 mW (64 x 28).

Bumps sit on a 50 um grid with one row on the spine's centre line and no 16 um
footprint over a channel. Eight columns, two over each partition, and four
rows fit the die. The bump script derives the column offset from the
partition and channel widths (x = 8.38 + 50k um and y = 160.002, 110.002,
60.002 and 10.002 um on the current floorplan) and stops if a footprint
would reach a channel. A site is VDD where column plus row index is even and
VSS otherwise, which gives 4 VDD_AON bumps on the spine row and 3 VDD_BA
bumps over each partition. The pads belong to the package and are not drawn, because M9 shapes are limited to
2 um width. Each rail is fed at the M9 strap points under its own bump
footprints.
