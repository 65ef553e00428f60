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

![Top, release 1.4](runs/images/bpa_top_route.png)

The picture is the whole block from release 1.4's run (`make
top-final-image` on its final DEF): the spine with the top's logic and the
two ping-pong SRAMs along the north edge, and the four partitions below it,
drawn as their abstracts, with the three routing channels between them and
the south pins' M7 wires crossing them. The top after its clock tree is in
runs/images/bpa_top_cts.png (T8), and the partition's own placement in
runs/images/bpa_part_place.png.

The project needs the machine's `signoff` command, which judges every level
and which the project does not ship. Only its SIGNOFF PASS counts as signed
off.

## Release 1.4

**Release 1.4 is the block's hand-off.** It is not signed off (below). It
mends design review row REL-6: `rst_core_n` is asserted as well as released
through its two-flop synchronizer on clk_core, so `core_rst_n` is a clk_core
register, the register file and the clk_core logic see the reset at the
same clk_core edge, and no clk_cfg register takes a signal that
`rst_core_n` changes asynchronously. The clk_core logic takes the reset at
the third rising clk_core edge after the pin falls and leaves it at the
third after it rises (specification, Clocks and resets). The top is laid
out anew; the partition's RTL is unchanged and its files are release 1.1's
byte for byte.

Its run of record is `make release` at a9cbeea in one clean clone,
/var/cache/bongo-bpa/r15, with an empty build folder (run record "Release
1.4"). It ran every stage of both levels, both sign-offs with `--record`
and `--release`, the own checks, netlist simulations, hand-off views and
self-tests, and ended with exit status 2 only because `--release` takes
nothing as open and so fails the top on the two 'tool:' rows. The
partition's two sign-offs, which ran in it before the locked limits were
beside the clone, were repeated with them on the same files (run record,
Sign-off).

- **The top is SIGNOFF OPEN, not signed off:** 27 checks pass and only drc
  and lvs are open, on the two 'tool:' rows below, as in releases 1.0 to
  1.3.
- **The partition is signed off:** SIGNOFF PASS with `--record` (28
  checks) and `--release` (29).
- **Timing:** setup +12.3 ps at SS in func and baoff, hold +4.1 ps at FF in
  func and baoff and +2.7 ps at FF in shift; flat timing met (setup +9.7 ps
  inside `u_part3`, hold +2.7 ps).
- **IR drop at the peak load, each rail within its 2.1% share:** VDD_AON
  1.94% (13.6 mV, at the west ping-pong SRAM), VSS 1.64%, VDD_BA 1.42%, at
  165.6 mW over the peak window. The grid is unchanged.
- **The mend on the netlist:** `make final-checks` follows each reset pin
  through the registers it clears asynchronously to every clocked endpoint:
  `rst_core_n` now reaches only the synchronizer's first flop (on release
  1.3's layout it reached 42 clk_cfg endpoints in the register file, and
  the check fails there). The path from `core_rst_n` into the register file
  is timed: setup +230.2 ps at SS, hold +72.4 ps at FF (run record Release 1.4).
- **The reset cases pass** on the RTL (0 forbidden outcomes in 39, 78 and
  39 placements of the reset), and still fail on release 1.2's RTL (`make
  bench-top-1.2` in CI: reset_power_up 3 of 39, reset_status_read 15 of
  78, reset_coef_read 3 of 39, an idle channel's STATUS changed after 44 of
  96 accesses).
- All own checks and netlist simulations pass on the run's files, `make
  handoff` built every view from them, and the eight self-tests pass (run
  record, Own checks).

Functional ECO 1's scripts and patches (eco/) stay in the tree outside the
build and CI. They run at commit c4fbe47, where `make release-1.2-base` and
`make release-1.2-eco` build release 1.2 (run record "Release 1.2").

## Earlier releases

- **Release 1.3** (run record "Release 1.3"): functional ECO 1 and three
  mends of release 1.2's RTL (rows REL-1 to REL-3), laid out anew; `make
  release` at 03aaedb in a clean clone, then a skew stage at 4a667c3 run on
  a copy of its build. Top SIGNOFF OPEN on the two 'tool:' rows alone after
  that stage; setup +11.5 ps at SS, hold +3.0 ps at FF (+2.5 ps at SS in
  shift). Its register file took the asynchronously asserted clk_core reset
  into clk_cfg flops, which release 1.4 mends.
- **Release 1.2** (run record "Release 1.2"): functional ECO 1 on release
  1.1's routed top, made with eco/ in one clean clone, `make
  release-1.2-base` at 0067196 and `make release-1.2-eco` at 1b05419. Top
  SIGNOFF OPEN on the two 'tool:' rows alone; setup +11.5 ps at SS, hold
  +4.5 ps at FF (+3.5 ps in shift); 206 cells added, 79 removed, 456 nets
  routed again. Its three RTL defects are release 1.3's mends.
- **Release 1.1** (`make release` at 57be181, run record "Release 1.1"):
  partition SIGNOFF PASS, top SIGNOFF OPEN on the same two rows; setup
  +13.5 ps, hold +4.1 ps. Two clean clones and two release runs gave
  byte-identical files at both levels. Its top ECO rounds routed 1,732 nets
  again, over the project's aim of 1,000 (`eco_size` in signoff/pending).
- **Release 1.0** (`make release` at 6ab88a4, run record "Release 1.0"):
  the first hand-off, whose top also failed the crossing entry of its
  chains' ends, replaced in release 1.1 by named chain ends.

The RTL was frozen at commit 4ec3c88, and later RTL changes need a reason
from a report, a review finding or a failing test. Four have come since:
1dc0128 (the partition's simulation checks wait until reset_n has acted,
outside synthesis), functional ECO 1 (folded into the RTL in 9e7c8a2),
release 1.3's mends (9e7c8a2 and 1620d62) and release 1.4's (c299ff0).

Two items of the top's sign-off count the partitions' insides wrongly, and
stand open in signoff/pending with reasons that begin with 'tool:'; an own
check stands in for each. Both were tried again in release 1.4's run with
signoff 1.6d, with the same result:
- drc, rule M4.W.3: 9,412 markers in release 1.4's run (as in releases
  1.1 and 1.2; 8,575 in release 1.3), every one on a supply pin of an
  SRAM inside a partition. The partition's GDS holds those SRAMs as empty cells (the kit ships no
  layout for them), so the M4 of the M4-M5 via arrays on their 0.096 um
  pins stands alone in the top's GDS. The sign-off takes the SRAMs placed at
  the level that it checks as black boxes from their LEF pins (its own
  note), and reports no such marker on the top's ping-pong SRAMs, nor any
  M4.W.3 marker in the partition's own run. `make nested-drc` places every
  M4.W.3 marker of the top's run and fails on any that is not on such a
  pin; it passes on release 1.4's run.
- lvs, wells: the top's run counts each partition's n-wells as reaching no
  tap (996 in every release, about 248 of the 270 in each partition),
  although the partition's own run finds them all tied. `make wells` checks
  the top's GDS with taps at any depth and finds all 1,335 tied.

## Targets and results

Figures come from release 1.4's run of record ("1.4": `make release` at
a9cbeea in the clone /var/cache/bongo-bpa/r15, run record "Release 1.4")
unless another run is named. Its partition files are byte for byte those
of release 1.1's run at 57be181. Runs are described in runs/.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 27 checks pass; only drc (M4.W.3, 9,412 markers) and lvs (wells, 996) open, on the two 'tool:' rows; `--release` fails those two | 1.4, a9cbeea |
| top port skew at SS | 44.4 ps (5% of the period) | passes: clk_core 40.0 ps (`u_stream.queue[121]`); the earliest sample register 30.1 ps ahead of the mean, so the skew stage changed nothing | 1.4 |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; `--release` also PASS, 29 checks | 1.4 |
| partition setup at SS, 0.63 V, 100 C | 888.9 ps, 27 ps uncertainty, 5% OCV | +9.8 ps slack, routed and extracted | 1.4 |
| partition hold at FF | 8 ps uncertainty, 5% OCV | +8.7 ps slack | 1.4 |
| partition input slew | 200 ps at every input pin (boundary budget), 320 ps inside | budget in the views; no pin inside over 320 ps (worst 0.261 ns at SS) | run E, a6b46c8 (the same partition) |
| partition cells | 25,000 planned, 50,000 at most | 25,375 at synthesis, 27,824 routed | 1.4 |
| partition utilization | 53% | 53.1% placed (P4), 56.4% routed | P4, 6caf660; 1.4 |
| partition IR drop | 0.3% | 0.234% (VDD), 0.228% (VSS) | 1.4 |
| partition DRC, LVS, routing | clean | clean | 1.4 |
| top cells | 14,000 planned, 28,000 at most | 19,282 at synthesis, 25,101 routed | 1.4 |
| top setup at SS | 888.9 ps | +12.3 ps (func and baoff; TT +144.6, FF +210.8); shift +639.9 | 1.4 |
| top hold | 8 ps uncertainty | +4.1 ps FF func and baoff, +12.0 TT, +22.6 SS; shift +2.7 FF, +12.0 TT, +13.6 SS | 1.4 |
| top routing | no overflow, no DRC | 0 overflows at global route; 0 violations after the route and after each ECO round's route | 1.4 |
| top slew | 0.32 ns, and 0.2 ns at the partitions' inputs; 60 ps at registers' clock pins (TT) | no pin over (worst against its limit `place4326/A`, 0.317 ns of 0.32 at SS; worst clock pin 48.1 ps) | 1.4 |
| top IR drop at the peak load | 2.1% a rail (the top's share) | VDD_AON 1.94% (13.6 mV), VSS 1.64%, VDD_BA 1.42%, at 165.6 mW over the peak window | 1.4 |
| SLVT share | 28% at most | top 7.68%, partition 18.81%, chip 16.77% of 136,397 cells, `make final-checks` | 1.4 |
| clamps | every partition output through a VDD_AON clamp | 604 of 604, `make final-checks` | 1.4 |
| reset domains | no register of another clock changed asynchronously by a reset (project's check, REL-6) | pass: `rst_core_n` reaches only its synchronizer's first flop; `rst_cfg_n` 833 clk_cfg endpoints; `trst_n` 82 tck endpoints and one synchronizer first stage, `make final-checks` | 1.4 |
| scan shift, ten chains | 0101 and 0011 through every chain | pass, chains of 1,128 (x8), 1,741 and 1,740; chains 8 and 9 end on `u_regfile.cfg_coef[300]` and `[301]`, `make sim-scan` | 1.4 |
| power-off on the netlists | no unknown at an always-on flop or output while VDD_BA is off, frame equal to the model after power-up | pass, `make sim-poweroff-netlist` | 1.4 |
| memory BIST on the netlists | every SRAM tested and passing with VDD_BA on | pass: 18 of 18 over AXI and over the TAP, `make sim-mbist` | 1.4 |
| flat timing | met in every mode and corner | met: setup +9.7 ps SS (inside `u_part3`; the top's own paths +12.3 ps); hold +4.1 ps FF, +2.7 in shift at FF; no pin over the slew limit, `make flat-timing` | 1.4 |
| sample throughput | 2.0 cycles per sample at most | 2.0 | 1.4, partition bench |
| readout throughput | 1.02 cycles per bin at most | 1.0020 (trailer spacing of back-to-back full frames) | 1.4, top bench, workload run |
| bench coverage | 90% lines and branches | partition 100% and 100%, top 99.88% and 99.89% | 1.4 |
| mutants | 26 of 30, 14 of 20 in control | partition 26 and 19, top 29 and 19 | 1.4 |
| ECO size | under 1,000 nets routed again, no round 2 without a router violation (project's aims) | round 1 routed 2,194 nets again; round 2 ran for shift-mode hold at 3 ports and one slew buffer | 1.4 |

## Using it

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command, required), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with its
standard library and GNU patch. Functional ECO 1's take-over plan (eco/, at
c4fbe47) also needs z3 (the Debian package z3).

| command | what it does |
| --- | --- |
| `make ci` | the test command: everything CI runs (lock, model, benches with coverage and mutants, the top bench on older RTL and on a one-line fault, own simulations, the partition through global placement, early constraint checks of both levels) |
| `make bench-part`, `make bench-top` | the testbenches on the RTL through `signoff` |
| `make bench-top-1.2` | the top bench on release 1.2's RTL (rtl/ with tests/release_1.4/rtl.patch and tests/release_1.3/rtl.patch taken out), where exactly the runs resets and config must fail, on the reset and idle-clock cases (in CI, with its self-test) |
| `make bench-top-faults` | the top bench on rtl/ with tests/faults/mbist_untested_start.patch (the start condition of BIST's untested flag inverted), where the bist run alone must fail, at its check of BIST_STATUS after a power cycle (in CI, with its self-test) |
| `make sim-reset4`, `make sim-poweroff` | the four-state reset and power-off simulations on the RTL |
| `make sim-poweroff-netlist`, `make sim-mbist` | the power-off simulation and memory BIST (March C- over all 18 SRAMs, VDD_BA on and off) on the final netlists |
| `make handoff HANDOFF_RUN=...` | the hand-off views of both levels into build/handoff/, with the UPF checked against the final netlist (integration notes, Views) |
| `make part-place`, `make top-place` | each level through placement |
| `make part-gds`, `make part-views` | the partition to GDS and its timing views for the top |
| `make top-cts`, `make top-global-route` | the top's clock tree and global route |
| `make top-ir` | the floorplan IR estimate from the bump map |
| `make top-route`, `make top-eco`, `make top-final`, `make top-gds`, `make top-timing` | the top's detailed route, its ECO on the routed database in two rounds (shift-mode hold at the input ports, clock-pin slew, setup by SLVT twins, hold in func, slew sizing with the partitions' input pins, and a buffer for a net's far loads where sizing can't reach them, the router's last violations; round 1 to 5 ps, round 2 to 2 ps and only where something is left; pins without an access point after legalization have their nets routed again, and a round runs again on one that only the router finds; then the skew stage, which puts the sample registers' tree buffers behind their gate on RVT until they meet the port-skew target; the final stage reads it, or the route with `TOP_ECO=0`), fill and final files, GDS, and its slack per mode and corner |
| `make top-final-image` | the layout picture above, from the final DEF |
| `make final-checks`, `make flat-timing`, `make sim-scan`, `make wells` | own checks on the final files: SLVT share, clamps and reset domains (no reset changes a register of another clock asynchronously), flat timing and slew of the top with the partitions' netlists, scan shift through all ten chains, n-well taps at any depth of the top's GDS |
| `make nested-drc` | after the top's sign-off run: where its M4.W.3 markers lie |
| `make chain-entry` | the sign-off's crossing entry for `scan_out` names exactly the top's chain ends of flow/top/chain_ends.txt (in CI) |
| `make final-checks-selftest`, `make sim-scan-selftest`, `make nested-drc-selftest`, `make wells-selftest`, `make sim-mbist-selftest`, `make sim-poweroff-selftest`, `make handoff-selftest`, `make chain-entry-selftest` | each own check on a bad input, where it must fail |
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
| tests/release_1.3/, tests/release_1.4/ | each release's RTL mends as a patch against the release before, for `make bench-top-1.2` |
| tests/faults/ | a one-line RTL fault as a patch, for `make bench-top-faults` |
| eco/ | functional ECO 1's patches and stages, outside the build and CI since release 1.3; they run at commit c4fbe47 |
| sim/ | SRAM and cell models for simulation, own four-state and power-off simulations |
| constraints/ | SDC of both levels, modes selected by `SIGNOFF_MODE` |
| flow/ | synthesis settings and the OpenROAD stages of both levels |
| scripts/ | floorplan checks and the CI steps |
| upf/ | power intent |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, physical design, integration notes, design review |
| runs/ | run table, run records and pictures |
