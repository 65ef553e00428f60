Mutant survivors
================

Both benches pass the sign-off tool's mutant bars in CI. The draws and their
survivors at the commit that added this record are below. Each survivor was
traced to what it changes at the pins, and a legal test was sought for it.

========= ============================================== =========================
level     all modules (bar 26 of 30)                     control (bar 14 of 20)
========= ============================================== =========================
bpa_part  26 of 30, one set aside                        19 of 20, one proved equal
bpa_top   28 of 30                                       19 of 20
========= ============================================== =========================

Partition survivors, with the reason no legal input shows them:

* 17, bit 6 of the next value of ``u_ctrl.burst`` inverted. The register is
  loaded and read only in the decide cycles of detector outputs, which always
  fall on the same phase of the free-running slot, so the flipped bit is right
  again whenever it is read. The first load of a run is the constant 0 of the
  accept in ARMED.
* 21, ``u_bus.host_wdata[16]`` inverted. Its only reader is the lane merge of a
  mask write two edges after the load, when the value is right again. A wrong
  merge needs a second request within two cycles, which the one-outstanding
  rule of the partition bus excludes.
* 25, ``u_collar.mask_ram_ce`` stuck at 1. It adds reads in idle cycles, and
  every reader of the mask data samples it only right after a read that the
  design makes anyway. The one visible difference is ``pb_rdata`` of a bus
  mask read during BIST, which the specification leaves undefined.
* 30, ``host_mask_write`` stuck at 1 in the mask chip enable. The mask lane
  register then reloads every cycle from the same word, and still holds the
  original value whenever it is read.
* 90, the reset of ``u_input.word_vld`` lost. The only reader is the delay
  line, whose own reset wins at the next edge of any reset of two cycles or
  more, and the minimum reset is 16 cycles.

A comparison bench under build/ (not kept) ran the unmutated and the mutated
netlist side by side on random legal stimulus, 600,000 cycles for each of 17,
21 and 90 and 650,000 for 25 and 30, and no output bit differed where the
unmutated copy was defined. The same bench caught four other mutants within
20,000 cycles. The stimulus is random, so this supports the arguments and
proves nothing.

Top survivors:

* 0, the ping-pong read enable stuck at 1 in ``bpa_stream_out``. It adds reads
  whose data nothing uses.
* 108, ``!abort`` stuck at 1 in the sum read of ``bpa_bin_integrator``. The
  extra read in the abort cycle is dropped with the aborted pipeline.

Four earlier top survivors got tests: a trigger source per channel that no
other case gives it (stream run), bus refusal on every channel (config run), a
refused BIST start over the TAP and BIST in test mode (tap run).

Filed fault
-----------

A one-line fault in ``bpa_mbist`` inverts the start condition of the
untested flag (``else if (start)`` becomes ``else if (!(start))``, kept as
tests/faults/mbist_untested_start.patch). The flag then follows the
registered ``include_parts`` in every cycle without a start, so it is
cleared after a BIST run with VDD_BA on and is never set again by a
power-down. BIST_STATUS[21:18] shows it at the ports only when such a run is
followed by a power cycle.

The top bench's bist run powers down after its second run with VDD_BA on,
reads BIST_STATUS in OFF and again in ON before a new run, and expects
0x7C0000 both times (specification, Memory BIST, and interface
specification, Where requests meet). A third run with VDD_BA on must then
clear the flags. ``make bench-top-faults`` applies the fault to a copy of
rtl/ and requires the bist run alone to fail. Run on 31 December 2026 on the
tree of the commit that added this section:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 28 s
           fail run/test=bist: BENCH FAIL
   ERROR 9289035 axi: read 0x001c BIST_STATUS in OFF after a run with VDD_BA on: expected 0x007c0000 seen 0x00400000 (mask 0x00ffffff)
   ERROR 9367179 axi: read 0x001c BIST_STATUS in ON before a new run: expected 0x007c0000 seen 0x00400000 (mask 0x00ffffff)

On the same tree ``make bench-top`` passed 17 of 17 items.
