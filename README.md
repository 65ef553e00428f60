# Bongo-BPA burst analyzer

Bongo-BPA is the gated-power burst analyzer of a cellular signal analyzer ASIC,
built in ASAP7 for 1.125 GHz. Four identical channel partitions (`bpa_part`,
placed as `u_part0` to `u_part3`) each filter one receive channel with an
11-tap root-raised-cosine filter, detect its power, wait for a trigger and
integrate each burst into up to 1,024 bins, which are checked against an
on-off mask and summed over up to 256 bursts. They sit on the switched rail
VDD_BA. The top (`bpa_top`, on VDD_AON) holds the AXI4-Lite registers, the
power sequencer and clamps, the readout that turns sums into dB, the
ping-pong buffer behind a 64-bit AXI4-Stream port, memory BIST and a TAP.

![Top after functional ECO 1](runs/images/eco1_route.png)

The picture is the whole block from release 1.2's run (functional ECO 1 on
release 1.1's routed top, commit 1b05419): the spine with the top's logic
and the two ping-pong SRAMs along the north edge, and the four partitions
below it, drawn as their abstracts, with the three routing channels between
them and the south pins' M7 wires crossing them. The ECO's 206 new cells lie
in the spine and are not told apart at this scale; release 1.1's own
picture is runs/images/bpa_top_route.png. The top after its clock tree is in
runs/images/bpa_top_cts.png (T8), and the partition's own placement in
runs/images/bpa_part_place.png.

The project needs the machine's `signoff` command, which judges every level
and which the project does not ship. Only its SIGNOFF PASS counts as signed
off.

## Release 1.2: functional ECO 1

**Release 1.2 is the block's hand-off.** It is release 1.1 with functional
ECO 1 (document "Functional ECO 1: fix plan", reviewed in the design
review's rows ECO-R1 to ECO-R11 and ECO-T1), made as an ECO on release
1.1's routed top. Five outcomes of the top change: a TAP BIST start is
dropped while an AXI command or a mask or sum access waits, the cycle after
a BIST start refuses arms and bus accesses, a sum read taken in the cycle
its channel's readout starts is refused with SLVERR, a frame that sees a
loss of VDD_BA before its trailer ends with status 2, and no frame starts
into a half in the cycle after the frame there closed. The specification and
the interface document state each new outcome with its revision; the
integration notes say what changed for the chip.

Its run of record is one clean clone in a folder other than the working
checkout, with an empty build folder and no step by hand, made as two make
targets because it did not fit one session (run record "Release 1.2"):
`make release-1.2-base` at 0067196 rebuilt release 1.1 and `make
release-1.2-eco` at 1b05419 applied and signed off the ECO.

- **Release 1.1 rebuilds byte for byte:** all fourteen checksums of the
  first target equal release 1.1's, and its partition is SIGNOFF PASS with
  `--record` (28 checks) and `--release` (29). The ECO changes no
  partition.
- **The top is SIGNOFF OPEN, not signed off:** 28 checks pass with
  `--record`, frozen, equiv, rtl, gatesim and levels among them, and only
  drc and lvs are open, on the two 'tool:' rows below.
  `--release` gives SIGNOFF FAIL with 29 checks passing and only drc and
  lvs failing, since a release run takes nothing as open.
- **The ECO's aims are met:** 206 cells added, 79 removed, none resized or
  moved (285 changed, aim under 400), 456 nets routed again (aim under
  1,500); setup +11.5 ps at SS and hold +4.5 ps at FF in func and baoff,
  +3.5 ps in shift (aims +5 and +3 ps); IR 1.83 / 1.60 / 1.42%, SLVT 5.07%
  of the top, clamps, scan, MBIST and power-off as before.
- **Each finding's test** (eco/tb.patch, run `+test=races`) fails on the
  frozen RTL (`make eco-bench-frozen`) and passes on the patch (sign-off
  bench, 17 of 17 runs).
- All own checks and netlist simulations pass on the ECO's files (flat
  timing met: setup +9.7 ps inside `u_part3`, hold +3.5 ps), `make
  eco-handoff` built every view from them, and all nine self-tests pass
  inside the run (run record, sections Own checks and Misses).

The frozen RTL, bench, model and flow are unchanged: `make` still builds
release 1.1. eco/ holds the RTL and bench patches and the ECO's stages;
signoff/bpa_top_eco1.toml is the ECO's sign-off configuration, with the
top's locked limits and a [frozen] table against release 1.1's final top.
The trial runs that led to the ECO's scripts are in run record "Functional
ECO 1".

## Release 1.1

Release 1.1 was the hand-off before release 1.2, whose start it is.
**Release 1.1 is the run of `make release` at commit 57be181**, in a clean
clone in a folder other than the working checkout, with an empty build
folder and no step by hand (run record "Release 1.1", 3 h 47 min). It built
both levels from synthesis to GDS, ran the sign-off command at each level
with `--record` and then with `--release`, the own checks and netlist
simulations, the hand-off views and every own check's self-test.

- **The channel partition is signed off:** SIGNOFF PASS with `--record` (28
  checks) and with `--release` (29 checks). Its files are byte for byte
  those of run E and release 1.0 (GDS dates set to zero).
- **The top is SIGNOFF OPEN:** 27 checks pass, and only drc and lvs are
  open, on the two 'tool:' rows below. `--release` gives SIGNOFF FAIL
  with 28 checks passing and only drc and lvs failing, since a release run
  takes nothing as open.
- **Setup +13.5 ps at SS and hold +4.1 ps at FF** in every mode (func,
  baoff and shift), against +0.5 ps and +4.2 ps in release 1.0. Flat timing
  of the top with the partitions' netlists is met in every mode and corner
  (setup +9.7 ps at SS, inside `u_part3`, whose own run reads +9.8 ps; hold
  +4.1 ps at FF), with no pin over the slew limit.
- All own checks and netlist simulations pass, and `make handoff` built
  every view. **All eight self-tests pass inside the run**, each failing
  its bad input. An earlier release run at f78080d built the same files
  byte for byte, but its `sim-poweroff-selftest` was killed at 47 GB (its
  defect script looped on a buffer behind the clamp); commit db05b87 mended
  the script, and the run at 57be181 is the one of record.
- **Builds repeat.** Two clean clones in two folders at 2ea499b gave
  byte-identical synthesized netlists, placed DEFs, final netlists and
  DEFs, GDS and partition views at both levels. The release runs at
  f78080d and 57be181, in two other folders, gave each other's fourteen
  checksums at both levels, and a second build of the top at f78080d in
  another folder gave byte-identical top files: synthesized netlist, placed
  DEF, final netlist, final DEF and GDS (run record, Second release run
  and Release run).
- **Not reached:** ECO round 1 routed 1,732 nets again (aim: under 1,000;
  release 1.0: 4,992), and round 2 still ran, for 13 input ports under
  2 ps of shift-mode hold, one hold endpoint and one pin over the slew
  step's target, not for a router violation (run record, Open items;
  signoff/pending lists it as a row of the project's own, `eco_size`).

Release 1.0 (`make release` at 6ab88a4, run record "Release 1.0") was the
block's first hand-off: its partition signed off with the same files, and
its top failed only on the crossing entry of its chains' ends, which
release 1.1 replaces by named chain ends, with drc and lvs open on the same
'tool:' rows.

The RTL is frozen at commit 4ec3c88: later RTL changes need a reason from a
report, a review finding or a failing test. One has come since: 1dc0128 makes
the partition's simulation checks wait until reset_n has acted, because the
top's gate-level runs from a random start stopped on one of them at the first
edge. The checks stand outside synthesis, and both levels' synthesized
netlists are unchanged apart from source-line attributes.

Two items of the top's sign-off count the partitions' insides wrongly, and
stand open in signoff/pending with reasons that begin with 'tool:'; an own
check stands in for each. Both were tried again in release 1.1's run with
signoff 1.6d, with the same result:
- drc, rule M4.W.3: 9,412 markers in release 1.1's run (9,668 in release
  1.0's and on T8), every one
  on a supply pin of an SRAM inside a partition. The partition's GDS holds
  those SRAMs as empty cells (the kit ships no layout for them), so the M4
  of the M4-M5 via arrays on their 0.096 um pins stands alone in the top's
  GDS. The sign-off takes the SRAMs placed at the level that it checks as
  black boxes from their LEF pins (its own note), and reports no such marker
  on the top's ping-pong SRAMs, nor any M4.W.3 marker in the partition's own
  run. `make nested-drc` places every M4.W.3 marker of the top's run and
  fails on any that is not on such a pin; it passes on release 1.1's run.
- lvs, wells: the top's run counts each partition's n-wells as reaching no
  tap (996 in release 1.1's and 1.0's runs and on T8, about 248 of the 270 in each
  partition), although the partition's own run finds them all tied.
  `make wells` checks the top's GDS with taps at any depth and finds all
  1,335 tied.

## Targets and results

Figures come from the run named beside them, at the commit given. "1.2"
is release 1.2's run (run record "Release 1.2": the clean clone's two
targets, the ECO's at 1b05419), which changes only the top; its rows come
first. "Release" is release 1.1's run of `make release` at 57be181 (run
record "Release 1.1"), whose files are byte for byte those of the release
run at f78080d and of release 1.2's first target. Runs are described in
runs/.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| top sign-off, release 1.2 | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks pass (frozen, equiv, rtl, gatesim and levels among them); only drc (M4.W.3, 9,412 markers) and lvs (wells, 996) are open, on the two 'tool:' rows; `--release` SIGNOFF FAIL, 29 checks pass, only drc and lvs fail | 1.2, 1b05419 |
| top setup at SS, release 1.2 | 888.9 ps; ECO aim +5 ps | +11.5 ps func and baoff (TT +155.2, FF +227.9), shift +640.7; flat timing +9.7 ps inside `u_part3` | 1.2, 1b05419 |
| top hold, release 1.2 | 8 ps uncertainty; ECO aim +3 ps | +4.5 ps FF func and baoff, +3.5 ps FF shift; flat timing +4.5 and +3.5 ps | 1.2, 1b05419 |
| ECO size, release 1.2 | under 400 cells changed, under 1,500 nets routed again (project's aims) | 206 added, 79 removed, 0 resized or moved; 456 nets routed again | 1.2, 1b05419 |
| top IR, cells, power, release 1.2 | 2.1% | 1.83 / 1.60 / 1.42% (VDD_AON, VSS, VDD_BA); 24,875 cells, 3,249.6 um2; 161.3 mW | 1.2, 1b05419 |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; `--release` also PASS, 29 checks | release, 57be181 |
| top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks pass; only drc (M4.W.3, 9,412 markers) and lvs (wells, 996) are open, on the two 'tool:' rows; `--release` SIGNOFF FAIL, 28 checks pass, only drc and lvs fail | release, 57be181 |
| partition setup at SS, 0.63 V, 100 C | 888.9 ps, 27 ps uncertainty, 5% OCV | +9.8 ps slack, routed and extracted | release, 57be181 (as run E) |
| partition hold at FF | 8 ps uncertainty, 5% OCV | +8.7 ps slack | release, 57be181 |
| partition input slew | 200 ps at every input pin (boundary budget), 320 ps inside | budget in the views; no pin inside over 320 ps (worst 0.261 ns at SS) | run E, a6b46c8 (the release's partition is the same) |
| partition cells | 25,000 planned, 50,000 at most | 25,375 at synthesis, 27,824 routed | release, 57be181 |
| partition utilization | 53% | 53.1% placed (P4), 56.4% routed | P4, 6caf660; release, 57be181 |
| SLVT share | 28% at most | 18.81% of the routed partition (5,235 of 27,824 cells) | release, 57be181, `make final-checks` |
| partition IR drop | 0.3% | 0.234% (VDD), 0.228% (VSS) | run E, a6b46c8 (release: 0.234%) |
| partition DRC, LVS, routing | clean | clean | release, 57be181 |
| top cells | 14,000 planned, 28,000 at most | 19,017 at synthesis, 24,748 routed | release, 57be181 |
| top setup at SS | 888.9 ps | +13.5 ps (func and baoff; TT +158.7, FF +228.2); flat timing +9.7 ps, inside `u_part3` | release, 57be181 |
| top hold | 8 ps uncertainty | +4.1 ps FF func and baoff, +16.1 ps TT, +30.0 ps SS; shift +4.1 ps FF, +16.1 TT, +17.6 SS; flat timing +4.1 ps at FF in every mode | release, 57be181 |
| top routing | no overflow, no DRC | 0 overflows at global route; 0 violations after the route's last pass and after each ECO round's route | release, 57be181 |
| top slew | 0.32 ns, and 0.2 ns at the partitions' inputs; 60 ps at registers' clock pins (TT) | no pin over (sign-off's electrical and clocks pass; worst against its limit `u_part2/pb_wdata[23]`, 0.179 ns of 0.2 at SS; worst clock pin 46.4 ps) | release, 57be181 |
| SLVT share, whole chip | 28% at most | 16.31% of 136,044 cells (top 5.02%, partition 18.81%), `make final-checks` | release, 57be181 |
| clamps | every partition output through a VDD_AON clamp | 604 of 604, `make final-checks` | release, 57be181 |
| scan shift, ten chains | 0101 and 0011 through every chain | pass, chains of 1,128 (x8), 1,741 and 1,740; chains 8 and 9 end on `u_regfile.cfg_coef[300]` and `[301]`, `make sim-scan` | release, 57be181 |
| power-off on the netlists | no unknown at an always-on flop or output while VDD_BA is off, frame equal to the model after power-up | pass: a loss during a readout, 2,829 cycles, `make sim-poweroff-netlist` | release, 57be181 |
| memory BIST on the netlists | every SRAM tested and passing with VDD_BA on | pass: 18 of 18 over AXI and over the TAP, and with VDD_BA off the 16 partition SRAMs untested and the pair passing, `make sim-mbist` | release, 57be181 |
| flat timing | met in every mode and corner | met: setup +9.7 ps SS (inside `u_part3`; the top's own paths +13.5 ps); hold +4.1 ps FF in every mode; no pin over the slew limit, `make flat-timing` | release, 57be181 |
| top IR drop | 2.1% | VDD_AON 1.83% (12.8 mV), VSS 1.60%, VDD_BA 1.42% at 161.3 mW | release, 57be181 |
| sample throughput | 2.0 cycles per sample at most | 2.0 | partition bench, workload run, 19eb479 |
| readout throughput | 1.02 cycles per bin at most | 0.8147 | top bench, workload run, 19eb479 |
| bench coverage | 90% lines and branches | partition 100% and 100%, top 99.5% and 99.3% | CI, 8595cf4 |
| mutants | 26 of 30, 14 of 20 in control | partition 26 and 19, top 28 and 19 | CI, 8595cf4 and part_mut2 run |

## Using it

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command, required), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with its
standard library, GNU patch, and z3 for the ECO's take-over plan (the
Debian package z3).

| command | what it does |
| --- | --- |
| `make ci` | the test command: everything CI runs (lock, model, benches with coverage and mutants, own simulations, the partition through global placement, early constraint checks of both levels) |
| `make bench-part`, `make bench-top` | the testbenches on the RTL through `signoff` |
| `make sim-reset4`, `make sim-poweroff` | the four-state reset and power-off simulations on the RTL |
| `make sim-poweroff-netlist`, `make sim-mbist` | the power-off simulation and memory BIST (March C- over all 18 SRAMs, VDD_BA on and off) on the final netlists |
| `make handoff HANDOFF_RUN=...` | the hand-off views of both levels into build/handoff/, with the UPF checked against the final netlist (integration notes, Views) |
| `make part-place`, `make top-place` | each level through placement |
| `make part-gds`, `make part-views` | the partition to GDS and its timing views for the top |
| `make top-cts`, `make top-global-route` | the top's clock tree and global route |
| `make top-ir` | the floorplan IR estimate from the bump map |
| `make top-route`, `make top-eco`, `make top-final`, `make top-gds`, `make top-timing` | the top's detailed route, its ECO on the routed database in two rounds (shift-mode hold at the input ports, clock-pin slew, setup by SLVT twins, hold in func, slew sizing with the partitions' input pins, and a buffer for a net's far loads where sizing can't reach them, the router's last violations; round 1 to 5 ps, round 2 to 2 ps and only where something is left; pins without an access point after legalization have their nets routed again, and a round runs again on one that only the router finds; the final stage reads round 2, or the route with `TOP_ECO=0`), fill and final files, GDS, and its slack per mode and corner |
| `make top-final-image` | the layout picture above, from the final DEF |
| `make final-checks`, `make flat-timing`, `make sim-scan`, `make wells` | own checks on the final files: SLVT share and clamps, flat timing and slew of the top with the partitions' netlists, scan shift through all ten chains, n-well taps at any depth of the top's GDS |
| `make nested-drc` | after the top's sign-off run: where its M4.W.3 markers lie |
| `make chain-entry` | the sign-off's crossing entry for `scan_out` names exactly the top's chain ends of flow/top/chain_ends.txt (in CI) |
| `make final-checks-selftest`, `make sim-scan-selftest`, `make nested-drc-selftest`, `make wells-selftest`, `make sim-mbist-selftest`, `make sim-poweroff-selftest`, `make handoff-selftest`, `make chain-entry-selftest` | each own check on a bad input, where it must fail |
| `make eco-src`, `make eco-bench-frozen` | the ECO's patched copy of the RTL, bench and model in build/eco1/src; the ECO's bench on the frozen RTL, where each case of `+test=races` must fail |
| `make eco-synth`, `make eco-plan`, `make eco-take-over`, `make eco-gds` | the ECO: synthesis of the patched RTL, the take-over plan, the edit on release 1.1's final top (new cells placed with every other cell locked, two repairs of the new cones alone, on placement and on global-route parasitics, and an incremental route, retried on a pin that the router finds without an access point), and final files and GDS (`ECO_REPAIR=1` adds a repair round of the top's closure ECO, not used in release 1.2) |
| `make eco-signoff`, `make eco-release`, `make eco-checks`, `make eco-handoff`, `make eco-selftests`, `make eco-checksums`, `make eco-image` | on the ECO's files: the sign-off of signoff/bpa_top_eco1.toml with `--record` and with `--release`, the own checks and netlist simulations, the hand-off views, every self-test, the checksums and the layout picture |
| `make release-1.2-base`, `make release-1.2-eco`, `make release-1.2` | release 1.2 in one clone: release 1.1 rebuilt with its checksums, then the ECO to its files, sign-off and checks |
| `make checksums` | SHA-256 of both levels' synthesized netlists, placed and final DEFs, final netlists and GDS, and of the partition's views, into build/checksums.txt |
| `make signoff` | every level to GDS, the checksums, the sign-off command at each with its figures recorded, the own checks and netlist simulations, the hand-off views, and every self-test |
| `make release` | `make signoff`, with `signoff run --release` at each level after its first run |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog: common wrappers and package, partition, top |
| model/ | bit-exact reference model and the generators of test vectors |
| tb/ | the partition and top testbenches |
| tests/cases/ | vectors written by the generators in model/ and sim/ |
| sim/ | SRAM and cell models for simulation, own four-state and power-off simulations |
| constraints/ | SDC of both levels, modes selected by `SIGNOFF_MODE` |
| flow/ | synthesis settings and the OpenROAD stages of both levels |
| scripts/ | floorplan checks and the CI steps |
| upf/ | power intent |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, physical design, integration notes, design review |
| runs/ | run table, run records and pictures |
