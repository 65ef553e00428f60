Release 1.0
===========

The release run of Bongo-BPA: ``make release`` at commit 6ab88a4, in a clean
clone of main with an empty build folder, on this machine (15 cores, 47 GB),
started at 10:36 and ended at 14:17, 3 hours 41 minutes later. ``make release`` is ``make signoff``
with ``RELEASE=1``: both levels from synthesis to GDS with the top's two ECO
rounds, the sign-off command at each level with its figures recorded
(``--record``), the own checks and simulations on RTL and on the final
netlists, the hand-off views, and then ``signoff run --release`` on the same
files at each level. The partition's two sign-off runs went beside the top's
stages, and the top's first sign-off beside the own checks. No stage was
reused from an earlier run, and no step of it was run by hand. Beside it, in
the same clone, ``make top-final-image`` drew the layout picture from the
final DEF once the top's GDS was written, and ``make sim-mbist-selftest
sim-poweroff-selftest`` ran after the hand-off views; neither writes a file
that the run reads. The hand-off manifest therefore names the tree as dirty
in two files: runs/signoff.csv, which ``--record`` writes, and the picture. The
figures below are from this run unless another is named.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run --record``
     - ``signoff run --release``
   * - bpa_part
     - **SIGNOFF PASS**, 28 checks (14 min at -j 4)
     - **SIGNOFF PASS**, 29 checks (15 min at -j 4)
   * - bpa_top
     - **SIGNOFF FAIL**: 26 checks pass; crossings fails; drc and lvs open
       on their 'tool:' rows (34 min at -j 6)
     - **SIGNOFF FAIL**: 27 checks pass; crossings, drc and lvs fail
       (33 min at -j 6)

The partition is signed off. The top is not: its crossings miss is in the
sign-off configuration's entry for the chains' ends (Top sign-off below),
and its drc and lvs rows are the two 'tool:' items, which an own check
stands in for each.

Run times
---------

Wall-clock times from the stages' log files; the partition at 4 threads,
the top's detailed routes at 8 and its other stages at 4.

============================================ =============
stage                                        time
============================================ =============
partition, synthesis to placement            8 min
partition, clock tree                        2 min
partition, global route                      9 min
partition, detailed route                    34 min
partition, ECO, final files, GDS             3 min
partition, three timing views                1.5 min
**partition, synthesis to views**            **57 min**
partition sign-off, ``--record`` (-j 4)      14 min
partition sign-off, ``--release`` (-j 4)     15 min
top, synthesis to pins                       3 min
top, placement                               4 min
top, clock tree                              9 min
top, global route with its shift session     10 min
top, detailed route (12 passes)              23.5 min
top, ECO round 1 (8 passes)                  23 min
top, ECO round 2 (7 passes)                  19 min
top, final files and GDS                     2 min
**top, synthesis to GDS**                    **93.5 min**
top sign-off, ``--record`` (-j 6)            34 min
own checks beside it (four at a time)        18 min
``make nested-drc``                          under 1 min
``make handoff``                             4 min
top sign-off, ``--release`` (-j 6)           33 min
**make release, in all**                     **3 h 41 min**
============================================ =============

Partition
---------

The partition is run E again: its final netlist and its four views are
byte for byte those of run E (flow at a6b46c8), and its figures are the
same. Setup +9.8 ps at SS, hold +8.7 ps at FF, 27,824 cells, 3,519.6 um2 of
cells, 35.48 mW, IR drop 0.234%, no DRC marker and no router violation.
The only change to its flow since run E moves the ECO's shared swap script
to flow/common, which edits one ``source`` line.

Top
---

The top's stages up to the route are those of T8 with run E's views (T8
was routed with run D3's). The flow's changes since T8 are in the ECO: the
partition-pin slew check in round 1 (5a14609), and the clock-pin slew step
described below (6ab88a4).

================================= ================ =================
figure                            T8               release
================================= ================ =================
global route overflow             0                0
setup at SS, global route (ps)    -4.1             +5.8
hold at FF, global route (ps)     +10.0            +10.0
detailed route passes             12               12
round 1: before, hold / setup     -28.3 / +1.3     -10.3 / -8.1
round 1: cells added              560              387
round 1: nets edited / rerouted   999 / 6,499      679 / 4,992
round 2: before, hold / setup     (not logged)     +3.6 / +5.8
round 2: cells added              60               51
round 2: nets edited / rerouted   106 / 1,173      100 / 1,043
cells, final                      23,633           23,386
setup at SS, sign-off (ps)        +2.7             +0.5
hold at FF, sign-off, func (ps)   +5.2             +4.2
hold at FF, sign-off, shift (ps)  +2.5             +5.2
================================= ================ =================

Round 1 added 192 buffers on 101 input ports for shift-mode hold (the
worst port, ``axi_arvalid``, at -16.1 ps on the route's parasitics), 194
hold buffers on 175 endpoints in func, swapped 29 cells to SLVT for setup
(-8.1 to +21.9 ps at SS) and sized one driver for slew. Round 2 added 41
port buffers and 9 hold buffers. Its route passes read 4,445, 513, 284, 40,
2, 2 and 0; round 1's 9,755, 1,040, 619, 71, 7, 6, 6 and 0; the route's
9,559, 1,883, 1,489, 118, 18, 9, 9, 2, 2, 2, 2 and 0.

The ECO stays at two rounds and about 5,000 nets routed again, for the
cause that run record Closure: partition run E, top T8 traced (the
estimate before the route misses the routed trees and long wires at FF).
Its first round is now mostly shift-mode port buffers. The next change named
there, a hold margin on the clk_core to clk_cfg paths and a larger
shift-port target in the flow's sessions, was not made.

Clock-pin slew
~~~~~~~~~~~~~~

A first build of the release flow, at ab3ff8d in a clone of its own with
run E's partition files copied in, failed the top's sign-off on two
classes, both new:

- clocks: six registers of one clk_cfg leaf (``clknet_leaf_21_cfg_clk``, a
  BUFx8 with 11 registers over 78 um of one row) at up to 118.8 ps of slew
  at TT, against 60 ps. The tree stage estimates leaf nets at M5's
  resistance, and the router takes a leaf's last wires lower. Every other
  register pin was under 58 ps at TT.
- crossings: the top's chain 8 ended on ``u_regfile.core_bin[5]`` (clk_core),
  which the crossing entry of the chain ends did not name; it named
  ``u_regfile.cfg_*``, the ends of T6 to T8.

The ECO now gives the far groups of such a leaf copies of its driver
(``flow/top/clock_slew.tcl``, physical design notes, ECO), and the crossing
entry names every register-file flop. The first form of the step, with
``insert_buffer``, stopped on the buffer's name, which the command numbers.
On that build's route the step put 2 and 4 registers on two copies, and
sign-off's clocks, crossings, slack and electrical (``--only``) then passed,
with hold at FF +0.65 ps in func and +0.55 ps in shift. The copies' wires
lengthened the parent net, which the round's own timing did not see: its
second round read hold -39.9 ps at FF on that branch's registers and added
170 cells for it.

The release's own build placed differently from that build (the two
synthesized netlists differ in their source-path attributes only), and no
register pin there was over the step's target, so the step added nothing.

Two release attempts stopped early and are not counted: at b043891 the
partition's sign-off refused ``--release`` with ``--record`` in one run,
which led to the two runs a level; at 231d85a the run was stopped in its
partition stages once the step's first form was seen to fail on that first
build.

Top sign-off
------------

The run with ``--record`` (-j 6, 34 minutes, beside the own checks) gave
SIGNOFF FAIL: 26 checks pass, crossings fails, drc and lvs are open on their
'tool:' rows.

- crossings: ``u_axi.state[3]`` to ``scan_out[8]``, in func and baoff, with
  no entry. It is chain 8's last flop. The entry of the chains' ends named
  ``u_part*.scan_out``, ``u_regfile.*`` and ``u_seq.clamp_en``, since the
  ends of T6 to T8 and of the first build above were register-file flops;
  the stitch follows the placement, and this placement put the end in
  ``u_axi``. Commit c7292aa makes the entry's start points ``*``, with the
  ports ``scan_out`` as its end: those ports carry only the chains' ends and
  the clamps' enables, and are read only in shift mode. On the release's
  own files, ``signoff run --only crossings`` with that entry passes, 14 of
  14 items.
- drc M4.W.3: 9,668 markers, as on T8; ``make nested-drc`` puts every one
  on a nested SRAM's pin (pass).
- lvs wells: 996 n-wells without a tap, as on T8; ``make wells`` finds all
  1,335 tied (pass).

Slack from the sign-off (ps; setup / hold), TNS 0 everywhere:

============ ================ ================ ================
mode         SS               TT               FF
============ ================ ================ ================
func, baoff  +0.5 / +18.9     +140.1 / +17.3   +213.3 / +4.2
shift        +625.2 / +5.9    +695.5 / +9.1    +729.9 / +5.2
============ ================ ================ ================

Setup at SS has 2.2 ps less margin than on T8 (+2.7 ps). IR drop: VDD_AON
1.83% (12.8 mV), VSS 1.60%, VDD_BA 1.42%, at 161.3 mW, as on T8. The worst
register clock pin is at 47.3 ps of slew at TT. 23,386 cells, 3,136.5 um2,
286,404 um of wire, no router violation.

The run with ``--release`` (-j 6, after the hand-off views, 33 minutes)
gave SIGNOFF FAIL: 27 checks pass, and crossings, drc and lvs fail, the
last two because a release run takes nothing as open. Its crossings miss is
the same start point.

With the mended entry, ``signoff run --release`` on the same files, from a
clone at c7292aa whose build folder is the release's, with the release's
record copied into its runs/signoff.csv, gave SIGNOFF FAIL with 28 checks
passing and only drc and lvs failing, the two 'tool:' rows (38 minutes at
-j 6, beside the release's own run). That run is not a
release run: its configuration is later than the release commit.

Own checks and simulations
--------------------------

Run by ``make signoff`` on the final files, four at a time beside the
top's sign-off:

=============================== ========= ===========================================
check                           time      result
=============================== ========= ===========================================
``make final-checks``           under 1   pass: SLVT 18.81% (partition), 5.31% (top),
                                min       16.47% of 134,682 cells (chip); 604 of 604
                                          partition outputs through VDD_AON clamps
``make flat-timing``            11 min    met: setup +0.5 ps SS, hold +4.2 ps FF in
                                          func and baoff, +5.9 SS and +5.2 FF in
                                          shift, TNS 0, no pin over the slew limit
``make sim-scan``               18 min    pass: ten chains (1,128 x 8, 1,741, 1,740),
                                          0101 and 0011, 2,253 shift cycles
``make sim-mbist``              8 min     pass: 18 of 18 over AXI (101 s) and the
                                          TAP (104 s); with VDD_BA off 16 untested,
                                          the ping-pong pair passing (29 s)
``make sim-poweroff-netlist``   4 min     pass: 2,829 cycles
``make wells``                  under 1   pass: 1,335 n-wells, all tied
                                min
``make nested-drc``             under 1   pass: every M4.W.3 marker on a nested
                                min       SRAM pin
``make sim-reset4``, RTL        under 1   pass (together 2,868 cycles, core 318,
                                min       cfg 319, tap 361)
``make sim-poweroff``, RTL      under 1   pass (12,611 cycles)
                                min
=============================== ========= ===========================================

The selftests, which show each own check failing on its bad input, are not
part of the release run. Each was seen failing on its bad input when it was
written, on the files of T3 to T6 (commits a0459f7, ac24d5f, 768d383, ca8a92e and
dbadbf4, and run record Own checks); the memory BIST and power-off ones
were run again on the release's files (Open items).

Hand-off views
--------------

``make handoff HANDOFF_RUN=6ab88a4`` built every view into build/handoff/
in 4 minutes (its steps' times add up to 10.7 minutes at two sessions at
once), and its UPF check passed. The manifest lists 70 lines: for bpa_top and
bpa_part the GDS, abstract LEF, netlists with and without supplies, SPEF,
Liberty at slow, typical and fast, and the SDC of each mode at slow and
fast; the UPF; the bump map; the pin order; and each file's run, commit and
checksum. The views are not committed.

Open items
----------

- **Top crossings** (release run): ``u_axi.state[3]`` to ``scan_out[8]``,
  a chain end outside the entry's start points. Mended in c7292aa; see Top
  sign-off for the run of the release's files with it.
- **drc, rule M4.W.3** ('tool:' row): 9,668 markers, all on nested SRAM
  pins (``make nested-drc``).
- **lvs, wells** ('tool:' row): 996 n-wells counted untied inside the
  partitions; ``make wells`` finds all 1,335 tied.
- **Setup at SS +0.5 ps**: met, with 2.2 ps less margin than T8. The
  ECO's setup swaps stop at paths under 5 ps on the route's parasitics, and
  round 2 read +5.8 ps there.
- **The ECO's size**: round 1 routed 4,992 nets again, against the aim of
  a few; the cause and the change to try are in run record Closure:
  partition run E, top T8.
- **A build depends on its folder**: the release's top and the first
  build's, from netlists that differ only in their source-path attributes,
  placed differently. A rebuild at another path is therefore another
  layout, with its own chain ends and clock leaves.
- **The clock-slew step's cost was not seen in the release**: on the first
  build its copies' wires, which the round's own timing does not see, cost
  170 cells in round 2.
- **RTL findings** (RTL frozen), unchanged: arming right after a TAP BIST
  start, a sum read in the cycle a readout starts, TAP BIST during a mask or
  sum access, the status of a power loss right after a frame's last bin.
- **Selftests** of the own checks were not run again in the release run.
  ``make sim-mbist-selftest`` and ``make sim-poweroff-selftest`` were run on
  the release's files beside it, and both pass: a stuck-at bit planted in
  ``u_part2``'s sum bank 1 (bit 37 of word 90) made BIST_STATUS name that
  SRAM alone, and the netlist copy with one clamp bypassed failed the
  power-off run on ``g_channel[1].u_clamps.data_q[0]``. The other
  selftests (final-checks, sim-scan, nested-drc, wells, handoff) were not
  run on the release's files.
