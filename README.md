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

![Top after detailed routing](runs/images/bpa_top_route.png)

The picture is the whole block after detailed routing (run T7, before its
ECO): the spine with the top's logic and the two ping-pong SRAMs along the
north edge, and the four partitions below it, drawn as their abstracts, with
the three routing channels between them and the south pins' M7 wires
crossing them. The top after its clock tree is in runs/images/bpa_top_cts.png,
and the partition's own placement in runs/images/bpa_part_place.png.

The project needs the machine's `signoff` command, which judges every level
and which the project does not ship. Only its SIGNOFF PASS counts as signed
off.

**The design is not signed off, and release 1.0 has not been made.** The
last runs (run record "Closure: partition runs D to D3, top T7") took each
open class of T6 to its cause:

- The channel partition now buffers every input at its pin and carries the
  boundary slew budget of 200 ps into its views (specification, Partition
  boundary). Its run D3 (flow at 6311906) gives SIGNOFF FAIL with one check
  open: slew on 49 SE pins of one net of its scan-enable tree, 0.377 ns at SS
  against 0.32. Every other check passes, among them setup +9.2 ps at SS,
  hold +9.5 ps at FF and IR 0.243%. Run C, signed off before these changes,
  is no longer the partition in the top.
- The top was built again from its floorplan (T7, flow at 6183497) with its
  whole power grid drawn before placement and the ping-pong SRAMs' area
  designed there. Global route had no overflow (97 in T6), and detailed
  route ended its twelfth pass with no violation in 45 minutes (T6: 60 after
  fifteen passes in 2.5 hours). Its ECO, which repairs the hold that the
  extracted wires miss, has not finished: its first attempt stopped on a pin
  without an access point, and its second was stopped by memory while other
  runs shared the machine.
- The top's sign-off on T7's route without the ECO (SIGNOFF FAIL) passes
  routing, lvs shorts and electrical, which were open on T6. It fails slack
  (hold at FF -14.7 ps, the ECO's work), ir (VDD_AON 2.47% against 2.1%, at
  the west SRAM, a cost of the new SRAM area), crossings (one chain end that
  its configuration did not name, mended since) and levels (the partition's
  FAIL). Its drc has no route marker, only the 'tool:' rule below.

Every open item stands in signoff/pending with its figure.

The RTL is frozen at commit 4ec3c88: later RTL changes need a reason from a
report, a review finding or a failing test. One has come since: 1dc0128 makes
the partition's simulation checks wait until reset_n has acted, because the
top's gate-level runs from a random start stopped on one of them at the first
edge. The checks stand outside synthesis, and both levels' synthesized
netlists are unchanged apart from source-line attributes.

Two items of the top's sign-off count the partitions' insides wrongly, and
stand open in signoff/pending with reasons that begin with 'tool:'; an own
check stands in for each (both were tried again with signoff 1.6d, with the
same result):
- drc, rule M4.W.3: 9,412 markers on T7's route (9,668 in T6 after its second ECO round), every one on a supply pin of an
  SRAM inside a partition. The partition's GDS holds those SRAMs as empty
  cells (the kit ships no layout for them), so the M4 of the M4-M5 via arrays
  on their 0.096 um pins stands alone in the top's GDS. The sign-off takes
  the SRAMs placed at the level that it checks as black boxes from their LEF
  pins (its own note), and reports no such marker on the top's ping-pong
  SRAMs, nor any M4.W.3 marker in the partition's own run. `make nested-drc`
  places every M4.W.3 marker of the top's run and fails on any that is not
  on such a pin.
- lvs, wells: the top's run counts each partition's n-wells as reaching no
  tap (992 in T5 and T6, 248 of the 270 in each partition), although the
  partition's own run finds them all tied. `make wells` checks the top's GDS
  with taps at any depth.

## Targets and results

Figures come from the run named beside them, at the commit given. Runs are
described in runs/.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, electrical fails (slew on 49 SE pins of one scan-enable net, worst 0.377 ns at SS, 0.412 ns at FF) | partition sign-off with --record on run D3, flow at 6311906 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on T7's route without its ECO, 21 checks pass: no route violation, short or slew miss (routing, lvs and electrical fail only on T6's stale pending rows, since removed); slack (hold), ir (VDD_AON), crossings and levels (the partition's FAIL) fail; drc open on the 'tool:' row M4.W.3 alone (9,412 markers) | top sign-off with --record on T7's route, flow at 6183497 |
| partition setup at SS, 0.63 V, 100 C | 888.9 ps, 27 ps uncertainty, 5% OCV | +9.2 ps slack, routed and extracted | run D3, 6311906 |
| partition hold at FF | 8 ps uncertainty, 5% OCV | +9.5 ps slack | run D3, 6311906 |
| partition input slew | 200 ps at every input pin (boundary budget), 320 ps inside | budget in the views; 49 pins inside over 320 ps (open) | run D3, 6311906 |
| partition cells | 25,000 planned, 50,000 at most | 25,375 at synthesis, 26,945 routed | run D3, 6311906 |
| partition utilization | 53% | 53.1% placed, 55.2% routed | P4, 6caf660; D3, 6311906 |
| SLVT share | 28% at most | 19.0% of the routed partition (5,122 of 26,945 cells, counted from its netlist) | run D3, 6311906 |
| partition IR drop | 0.3% | 0.243% | run D3, 6311906 |
| partition DRC, LVS, routing | clean | clean | run D3, 6311906 |
| top cells | 14,000 planned, 28,000 at most | 19,017 at synthesis, 22,644 routed (before the ECO) | T7, 6183497 |
| top setup at SS | 888.9 ps | +10.9 ps on the route's parasitics, +9.2 ps in flat timing | T7 route, flow 6183497 |
| top hold | 8 ps uncertainty | -14.7 ps FF func and baoff (149 endpoints), -3.1 ps TT, shift ports to -28.7 ps; the ECO that repairs them has not finished (open) | T7 route, flow 6183497 |
| top routing | no overflow, no DRC | 0 overflows at global route, 0 violations after the route's twelfth pass | T7, 6183497 |
| top slew | 0.32 ns | no pin over | sign-off run on T7's route, 6183497 |
| SLVT share, whole chip | 28% at most | 16.6% of 130,424 cells (top 5.35%, partition 19.0%), `make final-checks` | T7 route (flow 6183497) and run D3 (6311906) |
| clamps | every partition output through a VDD_AON clamp | 604 of 604, `make final-checks` | T7 route, flow 6183497 |
| scan shift, ten chains | 0101 and 0011 through every chain | pass, chains of 1,128 (x8), 1,741 and 1,740, `make sim-scan` | T7 route (flow 6183497) with run D3 (6311906) |
| power-off on the netlists | no unknown at an always-on flop or output while VDD_BA is off, frame equal to the model after power-up | pass: 3,597 always-on flop bits, a loss during a readout, 2,829 cycles, `make sim-poweroff-netlist` | T7 route (flow 6183497) with run D3 (6311906) |
| memory BIST on the netlists | every SRAM tested and passing with VDD_BA on | pass: 18 of 18 over AXI and over the TAP, and with VDD_BA off the 16 partition SRAMs untested and the pair passing, `make sim-mbist` | T7 route (flow 6183497) with run D3 (6311906) |
| flat timing | met in every mode and corner | not met: setup +9.2 ps SS; hold -14.7 ps FF func and baoff, -28.7 ps FF shift (the unfinished ECO's work); 196 pins over the slew limit, all the D3 scan-enable net in the four partitions; no pin over at the partitions' inputs (101 in T6), `make flat-timing` | T7 route (flow 6183497) with run D3 (6311906) |
| top IR drop | 2.1% | VDD_AON 2.47% (open), VSS 1.60%, VDD_BA 1.41% at 160.7 mW | sign-off run on T7's route, 6183497 |
| sample throughput | 2.0 cycles per sample at most | 2.0 | partition bench, workload run, 19eb479 |
| readout throughput | 1.02 cycles per bin at most | 0.8147 | top bench, workload run, 19eb479 |
| bench coverage | 90% lines and branches | partition 100% and 100%, top 99.5% and 99.3% | CI, 8595cf4 |
| mutants | 26 of 30, 14 of 20 in control | partition 26 and 19, top 28 and 19 | CI, 8595cf4 and part_mut2 run |

## Using it

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command, required), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with its
standard library.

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
| `make top-route`, `make top-eco`, `make top-final`, `make top-gds`, `make top-timing` | the top's detailed route, its ECO on the routed database (shift-mode hold at the input ports, hold in func, slew sizing, the router's last violations; run again on a pin without an access point; the final stage reads it, or the route with `TOP_ECO=0`), fill and final files, GDS, and its slack per mode and corner |
| `make top-final-image` | the layout picture above, from the final DEF |
| `make final-checks`, `make flat-timing`, `make sim-scan`, `make wells` | own checks on the final files: SLVT share and clamps, flat timing and slew of the top with the partitions' netlists, scan shift through all ten chains, n-well taps at any depth of the top's GDS |
| `make nested-drc` | after the top's sign-off run: where its M4.W.3 markers lie |
| `make final-checks-selftest`, `make sim-scan-selftest`, `make nested-drc-selftest`, `make wells-selftest`, `make sim-mbist-selftest`, `make sim-poweroff-selftest`, `make handoff-selftest` | each own check on a bad input, where it must fail |
| `make signoff` | every level to GDS, the full sign-off run at each and the own checks and netlist simulations (not yet run from a clean clone) |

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
