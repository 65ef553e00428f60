Release 1.2
===========

Release 1.2 is functional ECO 1 (document "Functional ECO 1: fix plan",
run record "Functional ECO 1") applied to release 1.1's routed top and
signed off. Its run of record is one clean clone of the repository in
/var/cache/bongo-bpa/r12, a folder other than the working checkout, with an
empty build folder and no step by hand. The run did not fit one working
session, so it was made as the two make targets of eco/eco.mk in that one
clone:

1. ``make release-1.2-base`` at commit 0067196, 28 December, 22:08 to 00:17
   (129 min): release 1.1's databases rebuilt as ``make release`` builds
   them, the partition signed off with ``--record`` and ``--release``, and
   the checksums of both levels written (build/checksums.txt).
2. ``git pull`` of the same clone to commit 1b05419, then ``make
   release-1.2-eco``, 29 December from 04:48 (section Times). The commits
   between the two change only eco/ (the second plan's RTL patch among
   them), signoff/bpa_top_eco1.toml, signoff/pending, scripts/checks.mk
   (the chain-entry self-test reads the configuration that it is given),
   the fix plan and the design review; ``make -n
   release-1.2-base`` after the pull had nothing to rebuild but the
   sign-off runs and the checksums, which are always run.

Commits after 1b05419 change records, the README, the integration and
physical design notes, and eco/eco.mk (the ``eco-image`` target, and
``eco-checks`` running nested-drc after the file checks without repeating
them); the run's steps are the same but for ``eco-nested-drc``, which no longer
repeats the file checks.

Release 1.1's files, rebuilt
----------------------------

The first target's checksums equal release 1.1's (run record Release 1.1,
clean clone at 57be181) in all fifteen lines, compared with ``diff`` on
the two files::

    dd1e07f2...  build/bpa_part/synth.v
    66f02297...  build/checksums/bpa_part_place.def
    90e49793...  build/bpa_part/final.v
    f7774cf6...  build/bpa_part/final.def
    04503251...  build/bpa_part/final.gds
    8123a487...  build/bpa_top/synth.v
    7a41ccde...  build/checksums/bpa_top_place.def
    4a194290...  build/bpa_top/final.v
    84acd13f...  build/bpa_top/final.def
    cb06a65f...  build/bpa_top/final.gds
    cfc8b0a0...  build/bpa_part/views/bpa_part.lef
    72631712...  build/bpa_part/views/bpa_part_slow.lib
    51e3eace...  build/bpa_part/views/bpa_part_fast.lib
    2556f3a9...  build/bpa_part/views/bpa_part_typical.lib

(the fifteenth line is the file's own header). The partition's sign-off in
that target::

    SIGNOFF PASS bpa_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO changes no partition, so ``signoff/bpa_part_eco1.toml`` is not
written and the partition keeps this sign-off.

The ECO's files
---------------

``make eco-checksums`` (build/eco1/checksums.txt)::

    b90c618b49899b4367177b5ae6483887547187893d7de06d70be3cd1fc05addf  build/eco1/top/synth.v
    50c0f85dfe2948a03cd96bf70c19a21dde048e301a86ee7ef8ff3a9971ce8631  build/eco1/top/plan.tcl
    cb3ef5ddda107fb55d8c801c25641fb2247cb62023d5401d856a95434e30bc85  build/eco1/top/final.v
    dcae8d32c8d063205220162223d8076b1fcb9c0e800f39c38983d13110e84b8e  build/eco1/top/final.def
    58e602d3f18afae0889f311e5e795658b334be93fbe28353d04c51df7f4b61ef  build/eco1/top/final.gds

The working checkout's last trial (run record Functional ECO 1, Second
plan, run 5, whose second take-over attempt was started by hand) gave the
same five checksums.

The take-over's lines in this run are those of that trial: 134 planned
cells and 25 endpoints, 79 dead gates removed, 65 reused nets buffered for
their new loads (every register output with a new load, and combinational
nets with four or more), setup -1.0 ps on placement parasitics after
placement and +4.0 ps after the first repair, +17.9 ps on global-route
parasitics before the second repair and +37.2 ps after it, 349 nets routed
again by the take-over's own count. The first attempt stopped in the route's
fourth iteration with DRT-1231 on ``u_command.irq_event[2]/D``; the second,
with that pin's net routed again too, ended with no violation
(build/eco1/top/reports/take_over_attempts.txt).

The findings' tests
-------------------

Each finding has a case of the ECO's bench run ``+test=races`` (eco/tb.patch).
``make eco-bench-frozen`` runs the bench on the frozen RTL; the patched run
is the bench check of the ECO's sign-off below. Lines of this run:

================= ============================================ ==============================================
case              frozen RTL (``eco-bench-frozen``)            patched RTL (sign-off, bench 17 of 17)
================= ============================================ ==============================================
tap_bist_access   FAIL: 26 of 58 offsets forbidden             PASS: per access kind 8 refused, 12 starts
                                                               dropped, 9 answered first, none wrong
arm_after_tap     FAIL: 1 of 8 offsets forbidden               PASS: 4 armed with the start dropped, 4
                                                               refused with BIST done
loss_last_bin     FAIL: 8 of 43 offsets forbidden              PASS: no status 0 with bins cut; status 2 up
                                                               to offset 56, status 0 from 57
half_reuse        FAIL: 11 of 17 offsets forbidden             PASS: 17 exact
sum_read_start    FAIL: the partition's assertion that no bus  PASS: 7 refused, 6 OKAY with the stored sum
                  read meets a readout read
                  (bpa_part_store.sv:174)
================= ============================================ ==============================================

In the frozen run the other sixteen runs pass and only run ``test=races``
fails, which ``make eco-bench-frozen`` requires.

Sign-off
--------

``make eco-signoff`` (``signoff run signoff/bpa_top_eco1.toml --record``,
build/signoff/bpa_top_eco1_full)::

    PASS  lock, size, structure, design, placement, frozen, crossings, grid,
          parasitics, electrical, slack, corners, routing, bench, macros,
          coverage, equiv, power, clocks, exceptions, constrained, sdc, ir,
          gatesim, rtl, mutants, levels, goals
    OPEN  lvs          6 of 7 items passed
            fail wells: 996 n-wells reach no tap (fill every row) [open: tool: ...]
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 9412 of 'M4 vertical width may not be an even
                 integer multiple of its minimum width' [open: tool: ...]
    SIGNOFF OPEN bpa_top_eco1 (not signed off): 28 passed; open: drc, lvs; not applicable: antenna, rebuilt, faults, record

``make eco-release`` (``--release``, build/signoff/bpa_top_eco1_release)::

    FAIL  lvs          6 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 9412 of 'M4 vertical width may not be an even
                 integer multiple of its minimum width' ...
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL bpa_top_eco1 (not signed off): 29 passed; failed: drc, lvs; not applicable: antenna, rebuilt, faults

Every other check passes in the ``--release`` run too, and its record check
finds the run's figures within 2% of those that the ``--record`` run wrote
to runs/signoff.csv. A release run takes nothing as open, so it fails on
the two 'tool:' rows alone, as release 1.1's did.

The frozen check compares the final layout with release 1.1's final top
(``build/bpa_top/final.odb``, rebuilt by the first target): ports, pins,
outline, placement and the M8 and M9 layers show no change but the 79
removed gates that its except list names (written by
eco/frozen_except.py from the take-over's report). Its figures: 206 cells
added, 79 removed, none resized, none moved, 456 nets routed again. The
goals of the configuration all pass: cells changed 285 (aim under 400),
nets routed again 456 (aim under 1,500), setup +11.5 ps at SS in func and
baoff and +640.7 ps in shift (aim +5 ps), hold +4.5 ps at FF in func and
baoff and +3.5 ps in shift (aim +3 ps).

The two 'tool:' rows are carried as rows of ``bpa_top_eco1`` with this
run's figures, which are release 1.1's: 9,412 M4.W.3 markers and 996
wells. Their stand-ins pass on the ECO's files: ``make eco-nested-drc``
("M4.W.3: 9412 markers on supply pins of the 4 SRAMs in each of 4
partitions, 0 elsewhere") and ``make wells`` on the ECO's GDS (1,335 n-wells, none
without a tap).

Before and after
----------------

Release 1.1 (run record Release 1.1, 57be181) against this run; sign-off
figures, setup / hold in ps, TNS 0 everywhere:

====================================== ================== ==================
figure                                 release 1.1        release 1.2
====================================== ================== ==================
top verdict, ``--record``              OPEN (27 pass;     OPEN (28 pass;
                                       drc, lvs)          drc, lvs)
func and baoff, SS                     +13.5 / +30.0      +11.5 / +29.9
func and baoff, TT                     +158.7 / +16.1     +155.2 / +15.6
func and baoff, FF                     +228.2 / +4.1      +227.9 / +4.5
shift, SS                              +641.6 / +17.6     +640.7 / +18.4
shift, TT                              +710.6 / +16.1     +709.9 / +15.6
shift, FF                              +745.7 / +4.1      +745.1 / +3.5
flat timing, setup SS / hold FF        +9.7 / +4.1        +9.7 / +3.5
IR drop VDD_AON / VSS / VDD_BA (%)     1.83 / 1.60 /      1.83 / 1.60 /
                                       1.42               1.42
power at TT, func (mW)                 161.3              161.3
worst register clock pin slew (ps)     46.4               46.4
cells, synthesized / routed            19,017 / 24,748    19,082 / 24,875
cell area (um2)                        3,236.8            3,249.6
wire (um)                              289,500            292,658
SLVT share, top / chip (%)             5.02 / 16.31       5.07 / 16.30
====================================== ================== ==================

The verdict counts 28 checks against 27 because the ECO's configuration has
a [frozen] table. The synthesized cell count is the patched RTL's own
synthesis (``build/eco1/top/synth.v``), which the take-over reads but
does not place; the routed count is the final database's. The worst setup
path at SS is release 1.1's (``res_tready`` into ``u_stream.res_tdata``,
+11.5 ps here); the clk_cfg paths from ``u_command.lock[2]``, whose
register takes new loads behind a buffer, are no longer the worst. The flat
figure's worst setup lies inside ``u_part3``, as in release 1.1.

Own checks, netlist simulations, hand-off and self-tests
--------------------------------------------------------

``make eco-checks-files`` on the ECO's final files, each in
build/eco1/checks:

- ``final-checks``: SLVT 5.07% of the top's 24,875 cells, 16.30% of the
  chip's 136,171, the partition's 18.81%; every partition's clamps on
  VDD_AON and in the spine. Pass.
- ``flat-timing``: met in every mode and corner (setup +9.7 ps at SS inside
  ``u_part3``; the top's own endpoints +11.5 ps; hold +4.5 ps at FF in func
  and baoff, +3.5 ps in shift); no pin over the slew limit. Its column for
  the top's own per-mode timing reports reads "not run": the ECO writes no
  such reports (``make top-timing`` is release 1.1's), and the sign-off's
  slack check stands for them.
- ``sim-scan``: SCAN PASS, 10 chains, 2,253 shift cycles.
- ``sim-mbist``: 18 of 18 SRAMs tested and passing over AXI and over the
  TAP; with VDD_BA off the partitions' 16 untested and the pair passing.
- ``sim-poweroff-netlist``: POWEROFF PASS (2,829 cycles).
- ``wells``: 1,335 n-wells, every one reaching a tap.
- ``chain-entry``: the crossing entry of ``signoff/bpa_top_eco1.toml``
  names the two chain ends of flow/top/chain_ends.txt.

Then:

- ``make eco-nested-drc``: ``PASS  M4.W.3 on nested SRAM pins only``,
  9,412 markers, all on the partitions' SRAM supply pins. The target had
  ``eco-checks-files`` as an order-only prerequisite, so the run made every
  file check above a second time before it (all passed again); eco/eco.mk
  now runs the two in sequence from ``eco-checks`` instead.
- ``make eco-handoff``: every view of both levels in build/eco1/handoff/,
  the top's from the ECO's final files, with the UPF checked against the
  final netlist; its manifest names run 1b05419 with the tree dirty in one
  tracked file, runs/signoff.csv, which the ``--record`` run had just
  written.
- ``make eco-selftests``: all nine pass on bad copies of the ECO's files,
  each failing its own bad input: final-checks, sim-scan, nested-drc,
  wells, sim-mbist, sim-poweroff (an unknown seen at
  ``g_channel[1].u_clamps.data_q[0]``), handoff and chain-entry, and the
  frozen-RTL bench check on the patched RTL's run of this sign-off
  (``tap_bist_access did not fail``).

Times
-----

============================================ =========== ===================
target                                       commit      wall time
============================================ =========== ===================
``make release-1.2-base``                    0067196     129 min (22:08 to
                                                         00:17)
``make release-1.2-eco``                     1b05419     121 min (04:48 to
                                                         06:50)
============================================ =========== ===================

Inside the second target the ECO to its GDS took 32 minutes (synthesis
and plan 2 min, the take-over's two attempts 13 and 15 min, final files
and GDS 2 min), and the ``--record`` sign-off,
the file checks and the frozen-RTL bench ran side by side (``-j 3``),
followed by ``--release`` (about 30 min), nested-drc with the file checks'
repeat, the hand-off and the self-tests. ``make release-1.2-eco`` exits
with status 2, since ``eco-release`` fails on the two 'tool:' rows; every
other step's status was 0.

Misses and what was not checked
-------------------------------

- **The top is not signed off.** drc (M4.W.3, 9,412 markers) and lvs
  (wells, 996) stay open on the two 'tool:' rows of signoff/pending, each
  with its stand-in passing, and ``--release`` fails on them. They were
  tried again in this run, with release 1.1's figures.
- Hold at FF in shift mode is +3.5 ps (release 1.1: +4.1 ps), at the
  input port ``axi_awaddr[5]``, a path that the ECO does not touch. It
  meets the ECO's aim of +3 ps with 0.5 ps to spare; why it moved by 0.6 ps
  was not traced.
- ``repair_design`` stopped on a net with held old loads (RSZ-3006) in the
  second repair and left the rest of its pass undone; the electrical check
  found no pin over its limit, so nothing was lost in this run, but the
  stage would not fix a later slew miss behind such a net.
- The take-over's estimates run ahead of the route: +37.2 ps at SS on
  global-route parasitics against +11.5 ps signed off, so a later ECO
  should not take them as final.
- The first take-over attempt stops on DRT-1231 every time on the same
  pin. The retry is deterministic and costs one more attempt (15 min), but a pin-access step
  that found the pin first would save it.
- Flat timing's column for the top's own per-mode reports reads "not run"
  for the ECO, whose stage writes none; the sign-off's slack check gives
  the top's own figures.
- Not checked for the ECO: scan capture, the four-state reset on the
  netlist, and the top's hand-off views by a sign-off run, as in release
  1.1 (integration notes, Not signed off).
