Integration notes
=================

The burst analyzer is delivered as one hard macro, ``bpa_top``, with the four
channel partitions ``bpa_part`` placed inside it as ``u_part0`` to
``u_part3``. The chip sees only the top's 351 signal pins, the two supply
rails VDD_AON and VDD_BA and the shared VSS. Ports and registers are in the
interface specification, and the function behind them is in the
specification. These notes give what the chip needs to place, supply, clock,
constrain and test the macro.

Release 1.4: what changed
-------------------------

Release 1.4 (run record Release 1.4) lays the top out anew from RTL whose
clk_core reset is asserted as well as released through its synchronizer.
For the chip:

- **Behaviour.** After ``rst_core_n`` falls, the clk_core logic takes the
  reset two clk_core cycles later than in release 1.3: ``pwr_ba_req``
  falls and ``res_tvalid`` goes low at the edges that the specification
  gives (Clocks and resets), and the reset ends at the same distance after
  the pin rises. The pin's minimum length of 16 clk_core cycles is
  unchanged. Accesses across the reset are answered as the interface
  specification's Resets table states, whatever the delays inside the
  macro.
- **Views.** Every view of the top is new, since the top was placed and
  routed again: netlist, SPEF, GDS, abstract, Liberty, SDC. ``make
  handoff`` writes them. The partition's views are release 1.1's to 1.3's,
  byte for byte.
- **Unchanged:** die, outline, pins and their order, bumps, the M8 and M9
  grid, the partitions, the UPF, clocks, port budgets and the bound of
  ``rst_core_n``, modes, MBIST and the power sequence.
- **Timing and power:** setup +12.3 ps at SS, hold +4.1 ps at FF in func
  and baoff and +2.7 ps at FF in shift; 165.6 mW at the peak load, IR drop
  1.94% worst (table under Power).
- **Not signed off** as in release 1.3: the top's drc and lvs rows below.

Views
-----

``make handoff`` writes every view from the final files of both levels into
build/handoff/. Nothing under build/ is committed. The manifest names the run
that made the final files and gives each view's source and commit.

Each level has a folder of its own, build/handoff/bpa_top/ and
build/handoff/bpa_part/, and the manifest is build/handoff/manifest.txt.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - view
     - ``bpa_top``
     - ``bpa_part``
     - note
   * - GDS
     - ``bpa_top.gds``
     - ``bpa_part.gds``
     - The SRAMs are empty cells, because the kit ships no layout for
       them.
   * - LEF abstract
     - ``bpa_top.lef``
     - ``bpa_part.lef``
     -
   * - Liberty at slow (SS), typical (TT) and fast (FF)
     - ``bpa_top_{slow,typical,fast}.lib``
     - ``bpa_part_{slow,typical,fast}.lib``
     - ``bpa_top`` in func mode, ``bpa_part`` with its scan arcs and the
       boundary slew budget on its inputs
   * - final netlist
     - ``bpa_top.v``, ``bpa_top_pg.v``
     - ``bpa_part.v``, ``bpa_part_pg.v``
     - without and with supply pins
   * - SPEF
     - ``bpa_top.spef``
     - ``bpa_part.spef``
     - one extraction with the kit's RC rules, read at every delay corner
   * - SDC per mode
     - ``bpa_top_{func,baoff,shift}_{slow,fast}.sdc``
     - ``bpa_part_{func,shift}_{slow,fast}.sdc``
     - written at slow and fast, with every clock arrival resolved
   * - UPF
     - ``bpa_top.upf``
     -
     - two domains, the RTL clamps as isolation
   * - bump map
     - ``bpa_top_bumps.csv``
     -
     - each bump's centre, net and rail, in um from the die origin
   * - pin order
     - ``bpa_top_pins.csv``
     -
     - each pin's edge, layer and position, in um from the die origin
   * - manifest
     - ``manifest.txt``
     -
     - every view with its source, run, commit and checksum

``make handoff`` stops when the UPF does not match the final netlist. The
SRAMs (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_64x28`` of the
kit) have a typical timing view only, so both levels time them at every
corner from that view with twice the cell derate (10%). A chip-level DRC or
LVS has to merge the SRAM layouts or take the SRAMs as black boxes.

Outline and pin order
---------------------

The macro is a 2:1 rectangle, 366.768 x 183.384 um. Its north edge faces the
capture hub, and its south edge faces the AXI fabric and the test controller.
Signals use M1 to M7. M8 and M9 carry the two rails and VSS and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 60

   * - edge
     - layer
     - group, west to east
     - pins
   * - north
     - M5
     - sample valids
     - ``smp0_vld`` to ``smp3_vld``
   * -
     -
     - I bits
     - ``smp0_i[b]``, ``smp1_i[b]``, ``smp2_i[b]``, ``smp3_i[b]`` for b = 0
       to 15
   * -
     -
     - result stream
     - ``clk_core``, ``res_tdata[0]`` to ``res_tdata[63]``, ``res_tid[0]``,
       ``res_tid[1]``, ``res_tlast``, ``res_tvalid``, ``res_tready``,
       ``clk_cfg``
   * -
     -
     - Q bits
     - ``smp0_q[b]`` to ``smp3_q[b]`` in the order of the I bits
   * - south
     - M7
     - triggers, power, resets
     - ``trig_ext``, ``trig_slot``, ``pwr_ba_req``, ``pwr_ba_good``,
       ``rst_core_n``, ``rst_cfg_n``
   * -
     -
     - AXI4-Lite
     - ``axi_awaddr[0]`` to ``axi_irq`` in the order of the interface
       specification's port table, each bus from bit 0 up
   * -
     -
     - test
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[0]`` to ``[9]``, ``scan_out[0]`` to ``[9]``

This is the hub's own pin order, so the hub's routing needs no crossings.
Both edges use one pitch, 1.664 um (26 M7 tracks), which spreads the 203
north pins over the die less 10 um at each corner. The result stream is
centred on the die, and so is the AXI group of the 148 south pins. Each pin
then moves to the nearest track that is 0.25 um clear of the supply straps on
its layer, so each group's centre stays within a few tracks of the die
centre. The south pins also leave out the x range of each ping-pong SRAM with
its 2 um halo. The pin order file gives every pin's final position.

Clocks and port timing
----------------------

``clk_core`` (1.125 GHz) and ``clk_cfg`` (562.5 MHz) must come from the same
source, with ``clk_cfg`` divided by two outside the macro and edge-aligned
with ``clk_core`` at its pins, because every path between them is timed as
synchronous. Inside the macro the clk_cfg tree is built to clk_core's
insertion delay. ``tck`` runs at up to 50 MHz and is asynchronous to both.

============================== ==================== ===========================
ports                          budget outside       clock
============================== ==================== ===========================
``smp*``                       355 ps input         clk_core
``res_*`` outputs              400 ps output        clk_core (hub adjacent)
``res_tready``                 355 ps input         clk_core
``axi_*``                      960 ps each way      clk_cfg (fabric far)
``trig_*``                     445 ps input         clk_core
``pwr_ba_req``                 444.5 ps output      clk_core
``tms``, ``tdi``, ``scan_in``  8,000 ps input       tck
``scan_out``                   8,000 ps output      tck
``tdo``                        5,000 ps output      tck, launched on the
                                                    falling edge
every data port in shift       8,000 ps each way    tck
============================== ==================== ===========================

The budgets count from the mean clock arrival at the macro's registers of
that clock, with minimum delays of 0. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs carry 2 fF. Every clock has 27 ps of setup
and 8 ps of hold uncertainty. The asynchronous inputs get a bound and no hold
check: one clk_core period for ``pwr_ba_good`` and ``rst_core_n``, one
clk_cfg period for ``rst_cfg_n`` and one tck period for ``trst_n``.
``test_mode`` is static. The reasons for each budget are in
constraints/bpa_top.sdc, and the hand-off SDC holds the resolved values for
each mode and corner.

Partition boundary budgets
--------------------------

The partitions' ports lie inside the macro, so the chip sees none of them.
Their timing and slew budgets are in the specification, "Partition boundary"
section. They matter to the chip only when it times the macro flat with the
partitions' netlists instead of their Liberty views.

Power
-----

============ ======== ============================================ ===========
rail         nominal  supplies                                     switched
============ ======== ============================================ ===========
VDD_AON      0.7 V    the top: sample registers, AXI slave and     no
                      register file, sequencer, clamps, readout,
                      ping-pong SRAMs, BIST and TAP
VDD_BA       0.7 V    the four partitions                          by the
                                                                   board
                                                                   regulator
VSS          0 V      both
============ ======== ============================================ ===========

The macro has no power switch and needs no level shifter. Every partition
output passes an AND2 clamp on VDD_AON, so the chip needs no isolation of its
own. The UPF describes the two domains and marks the RTL clamps as the
isolation strategy.

The 32 bumps sit on a 50 um grid in eight columns at x = 8.38 + 50k um
(k = 0 to 7) and four rows at y = 160.002 um (the spine's centre line),
110.002, 60.002 and 10.002 um. A site is VDD where column plus row index is even and VSS
otherwise, which gives 4 VDD_AON bumps in the spine row, 12 VDD_BA bumps
(3 over each partition) and 16 VSS bumps. Pads are not drawn, because M9
shapes are limited to 2 um width. Each rail is fed only at the M9 strap
points under its own 16 um bump footprints, which is how the IR figures were
computed, so the package must place the bumps at exactly the centres of the
bump map.

Static IR drop is budgeted at 3% of 0.7 V at 1.25 times the peak load, which
is 2.4% at the peak load. It is shared as 0.3% inside a partition (from its
M6 pins to its cells) and 2.1% at the top (from the bumps to the partition
pins and to the top's cells). The top's figures are taken at the peak load:
its sign-off reads power over the peak window of the top testbench's
workload run, with four channels at the full rate, one-sample bins and the
readout streaming, and each partition at the 35.48 mW of its own run. The
figures below come from release 1.4 (run record Release 1.4), whose top
draws 165.6 mW there.

========== ========== ========== ======================================
level      net        budget     static drop at the peak load
========== ========== ========== ======================================
bpa_top    VDD_AON    2.1%       1.94% (13.6 mV, west ping-pong SRAM)
bpa_top    VSS        2.1%       1.64% (11.5 mV, east ping-pong SRAM)
bpa_top    VDD_BA     2.1%       1.42% (9.9 mV)
bpa_part   VDD, VSS   0.3%       0.234% (worst of the two)
========== ========== ========== ======================================

Sequencing and clamps
---------------------

The board regulator switches VDD_BA under a four-phase handshake with the
macro's sequencer, which runs on clk_core. The host drives it through
PWR_CTRL and reads it in PWR_STATUS.

==== ============================================ ==============================================
step event                                        macro
==== ============================================ ==============================================
1    the host writes PWR_CTRL[0] in OFF, with     raises ``pwr_ba_req`` (UP_WAIT)
     ``pwr_ba_good`` low
2    the regulator brings VDD_BA up and raises    clocks the partitions in reset for 16 cycles,
     ``pwr_ba_good``                              opens the clamps and enters ON three cycles
                                                  later, with the power-up-done interrupt
3    the host writes PWR_CTRL[1] in ON            DRAIN waits for a partition access, a command
                                                  pulse, a readout frame (closed with status 1)
                                                  and BIST, then DOWN_WAIT closes the clamps,
                                                  resets and gates the partitions and drops
                                                  ``pwr_ba_req``
4    the regulator removes VDD_BA and drops       enters OFF, with the power-down-done interrupt
     ``pwr_ba_good``
==== ============================================ ==============================================

Each wait for ``pwr_ba_good`` times out after ``PWR_TIMEOUT * 16`` clk_core
cycles (932 us with the reset value). A timeout in UP_WAIT drops
``pwr_ba_req`` and goes to DOWN_WAIT, and one in DOWN_WAIT keeps the clamps
closed. Both set the timeout flag and the interrupt.

``pwr_ba_good`` is asynchronous. It must be high only while VDD_BA is within
its operating range, and it must fall before VDD_BA leaves that range,
because the clamps close on its falling edge, which sets the clamp-enable
flops asynchronously. A fall of ``pwr_ba_good`` in ON or DRAIN is a loss of
the rail. The clamps close at once, the sequencer resets and gates the
partitions, drops ``pwr_ba_req``, ends a readout frame with status 2 and sets
the loss flag and interrupt. VDD_BA returns only through a new power-up
request, which is accepted once ``pwr_ba_good`` has been seen low.

Every partition output bit (151 per partition, 604 in all) passes an AND2
clamp on VDD_AON at the partition's pin, which holds it at 0 while the
partition's clamp-enable flop is set. ``make final-checks`` found all 604 in
release 1.1's final netlist, as in release 1.0's and T8's. In test mode the clamps pass, so the partitions' scan
outputs reach ``scan_out``.

Resets and modes
----------------

============== =========== =================== ====================================
reset          domain      minimum length      what it does alone
============== =========== =================== ====================================
``rst_core_n`` clk_core    16 clk_core cycles  The sequencer returns to OFF with
                                               ``pwr_ba_req`` low, and every run
                                               ends.
``rst_cfg_n``  clk_cfg     8 clk_cfg cycles    The AXI slave and the registers
                                               return to their reset values, and
                                               runs go on.
``trst_n``     tck         2 tck cycles        The TAP returns to
                                               Test-Logic-Reset, and BIST goes on.
============== =========== =================== ====================================

All three resets are asynchronous and active low. ``rst_cfg_n`` and
``trst_n`` act at once and are released synchronously inside. ``rst_core_n``
is taken through a two-flop synchronizer in both directions; the clk_core
edges at which it begins and ends are given in the specification, "Clocks
and resets". The registers they clear are mostly synchronous-reset flops, so the clocks must run during a reset. The macro has no power-on
reset, so each reset must be applied once after power-up. After
``rst_core_n`` alone the host powers VDD_BA up again through PWR_CTRL once
``pwr_ba_good`` has fallen.

================= ============== ============ ========= =========================
mode              ``test_mode``  ``scan_en``  VDD_BA    SDC mode
================= ============== ============ ========= =========================
functional        0              0            on        func
VDD_BA off        0              0            off       baoff
scan shift        1              1            on        shift
================= ============== ============ ========= =========================

``test_mode`` is static. In test mode every register runs on ``tck``,
``pwr_ba_req`` is held at 1 and the clamps pass. Enter test mode only with
VDD_BA on, and leave it only under ``rst_core_n``.

Test
----

The TAP follows the IEEE 1149.1 state machine on ``tck`` with a 4-bit
instruction register and is reset by ``trst_n``. The macro has no pads and so
no boundary-scan register. EXTEST and SAMPLE/PRELOAD belong to the chip's own
boundary scan, and their opcodes select BYPASS here like every unused opcode.
``tdo`` changes on the falling edge of ``tck`` and is driven low outside
Shift-IR and Shift-DR.

============ ======== ==========================================================
instruction  opcode   data register
============ ======== ==========================================================
IDCODE       0001     32 bits, 0x1B9A0001
MBIST_CTRL   1000     1 bit, captures 0. Update-DR with 1 starts a BIST run
MBIST_STATUS 1001     24 bits, BIST_STATUS bits [23:0]
BYPASS       1111     1 bit
============ ======== ==========================================================

Scan has ten chains, stitched by location, and chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Each level splits its flops by x into a
west and an east half, one chain each. The partitions' chains leave them
through their clamps. The ASAP7 scan flop has only a QN output, so every
stage inverts and a chain of odd length inverts its data. Flops with an
asynchronous set or reset have no scan twin and stay out of the chains, and
so do the TAP's flops, which leaves 116 flops of the top and none of the
partition outside. Since release 1.1 the top's two chains end on named
registers in every build: chain 8 on ``u_regfile.cfg_coef[300]`` and chain
9 on ``u_regfile.cfg_coef[301]``, two filter coefficient bits that are
static while the channels run (flow/top/chain_ends.txt). The lengths below were counted with the chain tracer of
``make sim-scan`` on release 1.1's final netlists (release 1.0 and T8 had
the same).

===================== ============================ ========== ===============
chain                 flops of                     length     polarity
===================== ============================ ========== ===============
2n, for n = 0 to 3    west half of ``u_partn``     1,128      non-inverting
2n + 1                east half of ``u_partn``     1,128      non-inverting
8                     west half of the top         1,741      inverting
9                     east half of the top         1,740      non-inverting
===================== ============================ ========== ===============

Shift needs ``test_mode`` and ``scan_en`` at 1, VDD_BA on with
``pwr_ba_good`` high, the resets released and ``tms`` held high, so the TAP
stays in Test-Logic-Reset. ``tck`` runs at up to 50 MHz. ``clk_core`` and
``clk_cfg`` may keep running, because the test clock muxes keep them out.
``make sim-scan`` shifts 0101 and 0011 through every chain, and it passed
in release 1.1's run.

Memory BIST runs March C- on all 18 SRAMs at once on clk_core, so clk_core
must run and ``rst_core_n`` be released also for a start over the TAP. A
start comes from BIST_CTRL over AXI or from MBIST_CTRL over the TAP. It is
refused while a channel is not IDLE or is locked, while the readout or stream
is busy and while BIST runs. A run takes 2,572 clk_core cycles. BIST_STATUS
and MBIST_STATUS give a sticky fail flag for each SRAM, the partitions'
untested flag, done and busy. The partitions are tested only when VDD_BA is
ON at the start. BIST destroys the masks and sums, so the masks must be
written again before the next run.

Not signed off
--------------

Release 1.4's top (run record Release 1.4) is SIGNOFF OPEN on the two rows
below alone, with 9,412 M4.W.3 markers and 996 wells, and every other
check passes. The rest of this section is release 1.1's and holds for
release 1.4 with those figures.

Release 1.1 (``make release`` at 57be181 from a clean clone in another
folder, run record Release 1.1; its files are byte for byte those of the
release run at f78080d). The partition is signed off: SIGNOFF PASS,
and ``signoff run --release`` on its files passes too. The top's run gives
SIGNOFF OPEN: every check passes but drc and lvs, whose rows stay open
where the sign-off counts the partitions' insides wrongly. Those two stand
in signoff/pending with reasons that begin with 'tool:', each with an own
check standing in. A release run takes nothing as open, so ``signoff run
--release`` fails on them. Release 1.0's top also failed crossings, on an
entry for the scan chains' ends that took any start point; since release
1.1 the chains end on two named registers, and the entry names exactly
those.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - item
     - state
     - reason
   * - top DRC, rule M4.W.3
     - 9,412 markers in release 1.1's run, counted wrongly by the sign-off
     - Every marker lies on a supply pin of an SRAM inside a partition. The
       partition's GDS holds the SRAMs as empty cells, so the M4 of the via
       arrays on their pins stands alone in the top's GDS. ``make
       nested-drc`` places every marker and fails on any that is not on
       such a pin.
   * - top LVS, wells
     - 996 n-wells with no tap, counted wrongly by the sign-off
     - The top's run counts each partition's n-wells as reaching no tap,
       although the partition's own run finds every one tied. ``make wells``
       checks the top's GDS with taps at any depth and finds all 1,335 tied.
   * - four-state reset simulation
     - run on the RTL only
     - The power-off simulation runs on the final netlists from a random
       start, because two synthesized cones never leave an unknown start,
       and the memory BIST simulation runs on them too. A reset from an
       unknown start is simulated on the RTL only.
   * - scan capture
     - neither timed nor simulated
     - No SDC mode holds ``test_mode`` at 1 with ``scan_en`` at 0, and the
       scan simulation only shifts.
   * - hand-off views of the top
     - not checked
     - The top's abstract, Liberty and SDC views are written from its final
       files, and the top's sign-off run does not read them.
