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

The picture is the whole block after detailed routing (run T5): the spine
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
pass), and a rebuild of the partition from a clean clone with `make part-gds
part-views` gave the same final netlist and DEF. The top has been carried to
a detailed route, GDS and a full sign-off run (T5), but its route still has
2,394 violations, scan paths miss hold after routing and some of its clock
nets are only partly routed. Every open item is listed in signoff/pending.
The RTL is frozen at commit 4ec3c88: later RTL changes need a reason from a
report, a review finding or a failing test.

## Targets and results

Figures come from the run named beside them, at the commit given. Runs are
described in runs/.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (again this session, 12.6 minutes) | partition sign-off on run C, f294472 and c3f9534 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass, 10 open (listed in signoff/pending), and record failed only on its own pending row, removed since | top sign-off with --record on T5, c3cd562 |
| partition setup at SS, 0.63 V, 100 C | 888.9 ps, 27 ps uncertainty, 5% OCV | +7.9 ps slack, routed and extracted | run C, f294472 |
| partition hold at FF | 8 ps uncertainty, 5% OCV | +9.0 ps slack | run C, f294472 |
| partition clock slew at TT | 60 ps | 18.8 ps | run C, f294472 |
| partition cells | 25,000 planned, 50,000 at most | 25,375 at synthesis, 26,917 routed | run C, f294472 |
| partition utilization | 53% | 53.1% placed, 55.6% routed | P4, 6caf660; C, f294472 |
| SLVT share | 28% at most | 18.9% of the routed partition (5,083 of 26,917 cells, counted from its netlist) | run C, f294472 |
| partition IR drop | 0.3% | 0.234% | run C, f294472 |
| partition DRC, LVS, routing | clean | clean | run C, f294472 |
| top cells | 14,000 planned, 28,000 at most | 19,023 at synthesis, 22,685 routed | T5, c3cd562 |
| top setup at SS | 888.9 ps | +7.8 ps in the sign-off run (the top's own timing on the partition views reads -5.4 ps) | T5, c3cd562 |
| top hold at FF | 8 ps uncertainty | -45.1 ps func, -20.9 ps shift, on scan paths, -46.7 ps at TT (open) | T5, c3cd562 |
| top routing | no overflow, no DRC | 79 overflows at global route, 2,394 violations after five detailed-route passes (open) | T5, c3cd562 |
| SLVT share, whole chip | 28% at most | 16.5% of 130,353 cells (top 5.3%, partition 18.9%), `make final-checks` | T5, c3cd562, and run C, f294472 |
| clamps | every partition output through a VDD_AON clamp | 604 of 604, `make final-checks` | T5, c3cd562 |
| scan shift, ten chains | 0101 and 0011 through every chain | pass, chains of 1,128 (x8), 1,741 and 1,740, `make sim-scan` | T5, c3cd562, with run C, f294472 |
| flat timing | met in every mode and corner | setup +6.8 ps SS, hold -9.6 ps FF func and -18.4 ps shift (open), `make flat-timing` | T5, c3cd562, with run C, f294472 |
| top IR drop | 2.1% | 1.46% worst, floorplan estimate with estimated loads | floorplan IR run, T2, e511448 |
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
| `make top-route`, `make top-final`, `make top-gds`, `make top-timing` | the top's detailed route, fill and final files, GDS, and its slack per mode and corner |
| `make final-checks`, `make flat-timing`, `make sim-scan` | own checks on the final files: SLVT share and clamps, flat timing of the top with the partitions' netlists, scan shift through all ten chains |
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
