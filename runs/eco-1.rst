Functional ECO 1
================

Functional ECO 1 changes five outcomes of the top that release 1.1's frozen
RTL gives (document "Functional ECO 1: fix plan") on release 1.1's routed
top, without a new implementation. This record covers the ECO's build and
its trial runs in the working checkout's build folder: the first plan's
run on 28 December with the ECO's scripts as committed in c49b14a (the run
started before their last comment edits), and the second plan's runs on 28
and 29 December (section Second plan). None of them is release 1.2's run,
which is run record "Release 1.2", from a clean clone.

The start database was release 1.1's own. Its partition and top folders
were copied from the release run's build (clean clone at 57be181), and
their files are that run's byte for byte: the top's synthesized netlist and
GDS give release 1.1's checksums (``8123a487...`` and ``cb06a65f...``). The
partition is not changed by the ECO and keeps its release 1.1 sign-off.

Plan, review and bench
----------------------

The plan's first draft had four fixes. Its reading from the specification
alone (design review, rows ECO-R1 to ECO-R11) led to two changes: the loss
status is kept in each ping-pong half and set while the half's frame is in
the readout (ECO-R2, ECO-R3, ECO-R7), and the documents now state the wider
TAP drop and each new outcome with its revision (ECO-R4, ECO-R11). The
bench written for the plan by a helper who had not written the RTL found a
fifth fault (ECO-T1): a frame could start into a half in the cycle after the
frame there closed, and overwrite it. Its fix went into the patch.

The ECO's bench adds one run, ``+test=races``, with five cases, each swept
over its race window in steps of one clk_core cycle at the top's ports.
``make eco-bench-frozen`` runs it on the frozen RTL, where every case fails
and the other eleven runs pass; on the patched RTL the whole bench passes
(17 of 17, with coverage and mutants, in CI's own step):

================= ===================== ==================================== =================================
case              sweep                 frozen RTL                           patched RTL
================= ===================== ==================================== =================================
tap_bist_access   TAP start -2 to 26    26 of 58 offsets forbidden: 22 starts 8 refused, 12 starts dropped,
                  cycles after a mask   taken while the access waited, 4     9 answered first, each for the
                  write and a read      reads with wrong data                write and the read
arm_after_tap     TAP start 2 to 9      1 of 8 forbidden: armed during BIST  4 armed with the start dropped,
                  cycles after an arm   (offset 5)                           4 refused with BIST run to done
loss_last_bin     loss 20 to 62 cycles  8 of 43 forbidden: status 0 with     no status 0 with a bin cut;
                  after the last sample bins read 0x8000 (offsets 31 to 38)  status 2 up to offset 56
half_reuse        last sample 0 to 16   11 of 17 forbidden: frames of two    17 exact
                  cycles late           channels mixed (offsets 0 to 10)
sum_read_start    res_tready -2 to 10   SLVERR to offset 3, then the         7 refused, 6 OKAY with the
                  cycles after the read partition's assertion that no bus    stored sum
                                        read meets a readout read fails
================= ===================== ==================================== =================================

The lines of the frozen run (``make eco-bench-frozen``)::

    CASE tap_bist_access FAIL: 26 of 58 offsets gave a forbidden outcome
    CASE arm_after_tap FAIL: 1 of 8 offsets gave a forbidden outcome
    CASE loss_last_bin FAIL: 8 of 43 offsets gave a forbidden outcome
    CASE half_reuse FAIL: 11 of 17 offsets gave a forbidden outcome
    %Error: bpa_part_store.sv:174: Assertion failed in bpa_top_tb.dut.u_part3.u_store

The sum read case stops the frozen run at the partition's assertion, so it
runs last. A lost mask write is not seen at the ports, since a BIST that was
taken overwrites the masks; the bench judges writes by whether the start was
taken before the answer.

Take-over
---------

``eco/cone_take_over.py`` compares the frozen and the patched synthesis,
both made with the top's frozen settings. Synthesis numbers every gate
afresh and ABC maps the whole top differently after a small change (in the
first trial's synthesis the RVT AND2 count went from 1,158 to 1,117), so
gates are matched by function, never by name.
Both netlists are simulated with the same 16,384 random words on every
register output, macro output and input port, and every endpoint whose word
is equal is proved equal with z3. The plan lines of the run::

    changed endpoints: 83 (47 found by proof alone)
    reuses refuted by proof: 123, in 5 planning rounds
    cells to add: 426 (21 inverters on reused nets)

Random words alone missed 47 of the 83 changed endpoints: the TAP-start
term, for example, differs only when a start request, every channel IDLE
and unlocked, and a waiting bus request meet. The 83 are the 19 registers of
the command and bus master decisions, the four loss-status bits of the two
halves, and the 60 that the readout's start decision loads, which the fifth
fix changes.

``eco/take_over.tcl`` then edits release 1.1's final database. Its lines::

    take_over: 426 cells added, 83 endpoints moved
    take_over: 407 dead gates removed
    take_over: 22 reused nets buffered for their new loads
    take_over: placed, setup -197.7 ps at SS on placement parasitics
    take_over: repaired, setup -9.5 ps, hold -6.6 ps on placement parasitics
    take_over: 24 repair cells, 24 moved onto rows
    take_over: 811 nets edited, 0 pins without an access point, 337 nets lose their wires

Four runs of the stage came before this one:

1. Reusing any old net of the same function (309 cells added, 233 removed)
   routed clean, but the flow's final report read setup -212.9 ps at SS: a
   new enable mux behind a reused net that lay deeper than the new
   synthesis's own (``_24328_``, the old enable mux of ``half_bursts``) added
   270 ps to a path that had 57 ps. Reuse is now limited to nets no deeper
   in gates than the new netlist's.
2. With that rule the placed database read -314 ps on placement parasitics:
   40 new loads on one reused AOI21 of the readout's start decision (250
   ps). The run was stopped before its route. Reused nets with four or more
   new loads now get a buffer for them, and a repair of the new cones alone
   follows, with every old cell and net held.
3. ``repair_design`` stopped on a net with held loads (RSZ-3006); only
   ``repair_timing`` runs now, inside a catch.
4. Eight of the repair's buffers found no free site within 2 um
   (DPL-0036); fill is now taken out within 8 um and a row for them.

The run's detailed route started from 14,495 violations and took 62 min to
reach 2, against 25 min to none for run 1 and 28 min for a first
four-fix trial with 123 new cells. The cause of the slow route was not
traced; the repair's buffers, with fill cleared 8 um around them, are the
change from run 1.

Results
-------

The final stage (``flow/top/final.tcl`` on the take-over's database, no
repair round) gave 24,813 cells and 3,244.1 um2 (release 1.1: 24,748 and
3,236.8). The sign-off ran only on the checks that judge the change, with
``--only lock,design,frozen,equiv,rtl,structure,slack,routing``
(build/signoff/bpa_top_eco1_trial). Its lines::

    PASS  equiv        6 of 6 items passed, 98 s
    PASS  rtl          6 of 6 items passed, 138 s
    FAIL  frozen       5 of 7 items passed, 94 s
            fail placement: 407 changes: _24240_ (removed), _24241_ (removed), ...
            fail listed: 1 frozen.except names that match no change: FILLER_*
    FAIL  slack        70 of 72 items passed, 148 s
            fail setup/func/SS: -0.074225 ns (at least 0), g_channel[0].u_clamps.data_q[71]$_DFF_P_/QN
                 to u_pb_master.active[0]$_SDFFE_PN0P_/D; 199 of 8380 endpoints miss, by 5.123 ns in all
    FAIL  routing      4 of 6 items passed, 296 s
            fail shorts: 2 shorts: net3590 to net4067 on M6 at 210.166 141.136 um,
                 net4405 to pb_addr[9] on M6 at 210.134 140.432 um
    SIGNOFF FAIL bpa_top_eco1 (not signed off): 5 passed; failed: frozen, routing, slack

The final netlist is proved equal to the patched RTL's synthesis and to the
patched RTL (equiv and rtl pass), so the take-over itself is right. The
frozen check finds no change to ports, pins, outline, M8 or M9, and no start
cell moved or resized; its placement item fails only on the 407 gates that
the take-over removed, which the configuration does not list yet, and fill
is not counted, so ``FILLER_*`` matches nothing.

================================ ============== =====================
figure                           release 1.1    ECO 1 (this run)
================================ ============== =====================
setup at SS, func and baoff      +13.5 ps       -74.2 ps
setup at SS, shift               +641.6 ps      +646.0 ps
hold at FF, every mode           +4.1 ps        +4.3 ps
cells added, removed, resized    -              472, 407, 0
nets routed again                -              14,897
wire                             289,500 um     294,990 um
cells, cell area                 24,748,        24,813,
                                 3,236.8 um2    3,244.1 um2
================================ ============== =====================

The setup misses are the paths that the plan's timing section named. The
worst runs from a partition's state capture flops through the readout's
start decision (release 1.1's gates, into ``eco1_fanout_17``) and the new
``claim`` term through eight new gates into the bus master's ``active``,
``state`` and ``err``; others end at the readout's enable muxes and at the
command's ``bist_include``. The clk_cfg paths from ``u_command.lock`` into
the register file's configuration registers (-54.2 ps) are old paths; the
flop now drives new loads too (clock-to-output 136.6 ps), which was not
compared with release 1.1's path.

runs/images/eco1_route.png is this run's final DEF, drawn by
flow/top/image.py as the release's picture is; the 472 new cells lie in the
spine and are not told apart at that scale.

The own checks that ran on this run's final files (build/eco1/checks) all
passed: ``final-checks`` (SLVT share at most 28% at both levels and for the
chip, every clamp in place), ``sim-mbist`` (March C- over all 18 SRAMs with
VDD_BA on, and the two ping-pong SRAMs with it off),
``sim-poweroff-netlist`` (POWEROFF PASS, 2,829 cycles), ``wells`` (1,335
n-wells, none without a tap), ``sim-scan`` (SCAN PASS, 10 chains, 2,253
shift cycles) and ``chain-entry``. Hand-off views were not built from it.

Open items of the first run
--------------------------

These were the first run's open items; the second plan and the take-over's
changes below answer each of them.

- **Setup is missed by 74.2 ps at SS** in func and baoff. The comb path
  from the readout's start decision into the bus master is the cause, and
  repair of the new cones alone (with every old cell held) cannot shorten
  the old half of it. The next change is in the plan's fix 2: hold the
  readout's start for a channel while the bus master has a sum read of
  that channel at clk_core (register outputs only), which serves the read
  with the stored value, one of the two outcomes the requirement allows,
  in place of ``claim``.
- **Two M6 shorts** are left by the route; a repair round of the top's
  closure ECO (``make build/eco1/top/repair.odb``, which reroutes the
  router's last violations) was written and started, and stopped unrun for
  lack of time.
- **The ECO's own size aims are missed**: 472 cells added and 407 removed
  (aim: under 400 changed in all), and 14,897 nets routed again (aim: under
  1,500). The 60 registers that the readout's start decision loads each
  take a copied enable mux, and the route moved far more nets than it
  edited (811).
- **frozen** needs the 407 removed gates listed under ``except``, from the
  take-over's report of the run of record.
- **Not run on the ECO's files**: drc, lvs, gatesim, power, ir and the
  rest of the sign-off, ``--release``, flat timing, nested-drc, the
  self-tests and the hand-off views. Release 1.2's run is not made.

Second plan
-----------

The second plan (commit 12deea5; the fix plan's section 2 and the fifth
fix) refuses a sum read in the bus master's first PREP cycle on
``frame_active`` and holds ``half_busy`` until ``frame_done``, so the
readout's start decision and the 60 registers that it loads keep their
logic. The bench on the patch passed 17 of 17 runs with coverage and mutants,
and the plan took 25 endpoints (``u_command`` 10, ``u_pb_master`` 9,
``half_busy`` 2, the half status 4) with 134 new cells. Five runs of the
take-over followed in the working checkout, each read before the next:

1. Scripts of 12deea5. The placed repair read +4.0 ps, but sign-off
   (--record, build/signoff/bpa_top_eco1_full at the time) read setup
   -56.5 ps at SS in func and baoff, three pins over the 320 ps slew limit
   (``eco1_25162/A1``, 0.394 ns) and 13,441 nets routed again. The frozen
   check, equiv, rtl, gatesim, bench, routing and the rest passed, apart
   from the pending rows that no longer failed. The slow path ran from
   ``u_pb_master.channel[0]`` through a new OAI21 placed 88 um from its
   only load: each new cell stood at the mean of every pin on its nets, and
   far loads of a shared input pulled it. The nets: the detailed route's
   first iteration started from 10,976 violations, and the database it
   read had no wire on any net. ``global_route -end_incremental`` after the
   router's ``pin_access`` inside the incremental window destroyed all
   25,705 nets' wires (shown on release 1.1's final database: with
   ``pin_access`` in the window no net kept its wires, without it all but
   the one destroyed did), and the route drew every net anew; 14,013 came
   out different.
2. New cells placed at the mean of their inputs' drivers and their output's
   loads, the window closed before ``pin_access``. The route started from
   1,138 violations and ended clean in 8 min, but the final report read
   -273.3 ps at SS: the incremental global route gave the same new net 205
   um of wire for 78 um of pin spread, and placement parasitics had read it
   at its Steiner length. On global-route parasitics the placed database
   read -286.6 ps, which the routed one confirmed.
3. A second repair of the new cones on global-route parasitics, in a second
   incremental window (setup -286.6 to +44.2 ps there; hold is not repaired
   on that estimate, whose clock nets read short). Its route ended clean,
   and the final report read +0.6 ps at SS on old clk_cfg paths from
   ``u_command.lock[2]`` into the register file: the register, whose D the
   plan changes, took two new loads, and the repair may touch neither it
   nor its old loads. The frozen check gave 426 nets routed again and 247
   cells changed.
4. Every register output with a new load now gives it a buffer (65 nets in
   all, against 8 with four or more new loads). The route stopped in its
   fourth iteration with DRT-1231 on ``u_command.irq_event[2]/D``, an old
   net beside new cells, as the top's closure ECO has met before.
5. The take-over now retries as the top's ECO does: the pin's net loses its
   wires in the next attempt. The second attempt (run by hand with the
   first attempt's pin file, as the make recipe's retry does) ended clean.

The fifth run's lines::

    take_over: 134 cells added, 25 endpoints moved
    take_over: 79 dead gates removed
    take_over: 65 reused nets buffered for their new loads
    take_over: placed, setup -1.0 ps at SS on placement parasitics
    take_over: repaired, setup 4.0 ps, hold -6.6 ps on placement parasitics
    take_over: globally routed, setup 17.9 ps at SS on global-route parasitics
    take_over: design repair stopped: RSZ-3006
    take_over: repaired, setup 37.2 ps, hold -34.9 ps on global-route parasitics
    take_over: 12 nets edited by the second repair, 0 lose their wires
    take_over: 1 nets of pins without an access point in an earlier attempt
    take_over: 343 nets edited, 0 pins without an access point, 141 nets lose their wires
    take_over: 25485 nets keep their wires

``repair_design`` stops on a net with held loads (RSZ-3006, here
``_00231_``) in both repairs and leaves the rest of its pass undone; no pin
was over the slew or capacitance limit after the repairs, and sign-off's
electrical check passed. Its sign-off (``make eco-signoff``, working
checkout at 1b05419, build/signoff/bpa_top_eco1_full): SIGNOFF OPEN with 28
checks passing and only drc (M4.W.3, 9,412 markers) and lvs (996 wells)
open on the two 'tool:' rows; frozen passes with 206 cells added, 79
removed, none resized or moved and 456 nets routed again; setup +11.5 ps at
SS in func and baoff, hold +4.5 ps at FF (shift +3.5 ps); equiv, rtl,
gatesim and levels pass. Release 1.2's clean run repeats this stage and is
the run of record.

