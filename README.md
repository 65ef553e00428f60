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

The picture is the whole block after detailed routing and its ECO (run T6,
second ECO round):
the spine
with the top's logic and the two ping-pong SRAMs along the north edge, and
the four partitions below it, drawn as their abstracts, with the three
routing channels between them and the south pins' M7 wires crossing them.
The top after its clock tree is in runs/images/bpa_top_cts.png, and the
partition's own placement in runs/images/bpa_part_place.png.

The project needs the machine's `signoff` command, which judges every level
and which the project does not ship. Only its SIGNOFF PASS counts as signed
off.

**The design is not signed off.** The channel partition is: its full
sign-off run on the routed layout of run C gives SIGNOFF PASS (29 checks
pass, again at 1dc0128), and a rebuild of the partition from a clean clone
with `make part-gds part-views` gave the same final netlist and DEF. The top
was carried from its floorplan again (run T6) and through an ECO on its
routed database (`make top-eco`: tie cells split, drivers sized for slew at
SS, hold repaired in func and, at the input ports, in shift, a second M8
strap of each rail and M7 feed straps into the partitions, the ping-pong
SRAMs' outer halos cleared of supply straps, the router's last violations
routed again) to GDS and a full sign-off run: SIGNOFF OPEN, with slack and ir
passing and routing, drc, lvs and electrical open, each on the pending list
(two of them 'tool:' items, below). The route has 35 violations left, all at
the ping-pong SRAMs' edges and two south pins (83 after the first ECO
round), and slew misses the limit on the three loads of one net. Every open
item is listed in signoff/pending with its figure. The own flat timing is not
met either: one hold path misses by 0.1 ps at FF, and 101 input pins inside
the partitions are over the slew limit behind the top's wires, which neither
level's sign-off run checks (runs/top-backend.rst, Second ECO round on T6).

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
- drc, rule M4.W.3: 9,668 markers in T6 after its second ECO round (9,412 after the first), every one on a supply pin of an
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
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (last run with the partition's simulation checks of 1dc0128) | partition sign-off on run C, f294472; last run at 1dc0128 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, slack and ir among them; routing (35), drc, lvs and electrical (3 pins) open, all listed in signoff/pending | top sign-off with --record on T6 after its second ECO round, flow at a020cbf |
| partition setup at SS, 0.63 V, 100 C | 888.9 ps, 27 ps uncertainty, 5% OCV | +7.9 ps slack, routed and extracted | run C, f294472 |
| partition hold at FF | 8 ps uncertainty, 5% OCV | +9.0 ps slack | run C, f294472 |
| partition clock slew at TT | 60 ps | 18.8 ps | run C, f294472 |
| partition cells | 25,000 planned, 50,000 at most | 25,375 at synthesis, 26,917 routed | run C, f294472 |
| partition utilization | 53% | 53.1% placed, 55.6% routed | P4, 6caf660; C, f294472 |
| SLVT share | 28% at most | 18.9% of the routed partition (5,083 of 26,917 cells, counted from its netlist) | run C, f294472 |
| partition IR drop | 0.3% | 0.234% | run C, f294472 |
| partition DRC, LVS, routing | clean | clean | run C, f294472 |
| top cells | 14,000 planned, 28,000 at most | 19,023 at synthesis, 22,271 routed, 22,559 after the ECO | T6, second ECO round, flow at a020cbf |
| top setup at SS | 888.9 ps | +4.6 ps in the sign-off run (+2.8 ps before the ECO) | T6, second ECO round, flow at a020cbf |
| top hold | 8 ps uncertainty | +4.0 ps FF func and baoff, +3.6 ps FF shift, +5.7 ps SS shift (before the ECO -5.7 ps FF func, -31.7 ps FF shift) | T6, second ECO round, flow at a020cbf |
| top routing | no overflow, no DRC | 97 overflows at global route; 60 violations after the route's fifteen passes, 35 after the ECO's six (open; 83 in the first ECO round) | T6, second ECO round, flow at a020cbf |
| top slew | 0.32 ns | 3 pins over at SS, worst 0.378 ns (open; 29 pins and 0.389 ns after the first ECO round) | sign-off run on T6, second ECO round, flow at a020cbf |
| SLVT share, whole chip | 28% at most | 16.5% of 130,227 cells (top 5.4%, partition 18.9%), `make final-checks` | T6, second ECO round, flow at a020cbf, and run C, f294472 |
| clamps | every partition output through a VDD_AON clamp | 604 of 604, `make final-checks` | T6, second ECO round, flow at a020cbf |
| scan shift, ten chains | 0101 and 0011 through every chain | pass, chains of 1,128 (x8), 1,741 and 1,740, `make sim-scan` | T6, second ECO round, flow at a020cbf, with run C, f294472 |
| flat timing | met in every mode and corner | not met: setup +4.6 ps SS; hold -0.1 ps at FF in func and shift (one path, partition output to its clamp's capture flop); 101 pins inside the partitions over the slew limit at SS, worst 0.628 ns, `make flat-timing` | T6, second ECO round, flow at a020cbf, with run C, f294472 |
| top IR drop | 2.1% | VDD_AON 1.71%, VSS 1.62%, VDD_BA 1.44% at 160.6 mW (before the ECO's straps 2.23%, 2.60%, 2.58%) | sign-off run on T6, second ECO round, flow at a020cbf |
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
| `make sim-reset4`, `make sim-poweroff` | the four-state reset and power-off simulations |
| `make part-place`, `make top-place` | each level through placement |
| `make part-gds`, `make part-views` | the partition to GDS and its timing views for the top |
| `make top-cts`, `make top-global-route` | the top's clock tree and global route |
| `make top-ir` | the floorplan IR estimate from the bump map |
| `make top-route`, `make top-eco`, `make top-final`, `make top-gds`, `make top-timing` | the top's detailed route, its ECO on the routed database (tie cells, slew sizing, hold in func and shift, the ECO's power straps and the SRAMs' halos, the router's last violations; the final stage reads it, or the route with `TOP_ECO=0`), fill and final files, GDS, and its slack per mode and corner |
| `make top-final-image` | the layout picture above, from the final DEF |
| `make final-checks`, `make flat-timing`, `make sim-scan`, `make wells` | own checks on the final files: SLVT share and clamps, flat timing and slew of the top with the partitions' netlists, scan shift through all ten chains, n-well taps at any depth of the top's GDS |
| `make nested-drc` | after the top's sign-off run: where its M4.W.3 markers lie |
| `make final-checks-selftest`, `make sim-scan-selftest`, `make nested-drc-selftest`, `make wells-selftest` | each own check on a bad input, where it must fail |
| `make signoff` | every level to GDS and the full sign-off run at each |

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
