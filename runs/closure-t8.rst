Closure: partition run E, top T8
=================================

Partition run D3 failed its sign-off on one class (slew on 49 SE pins of a
scan-enable net), and the top's T7 left hold at FF (the ECO's work, which did
not finish) and the drop on VDD_AON at the west ping-pong SRAM (run record
Closure: partition runs D to D3, top T7). This record takes those classes to
their causes. Both levels were built again from synthesis with an empty
build folder: partition run E with the flow at a6b46c8, the top's T8 with
its flow at 194b64e and run D3's views up to its route, run E's views from
its ECO on. No stage of either level was reused from an earlier run.

Partition: fanout limit
-----------------------

D3's slew misses were all on ``net36``: ``wire36``, a BUFx24 that repair had
put on the scan-enable tree, drove 57 loads (SE pins, another BUFx16f and a
BUFx24) over about 20 x 30 um, and its own input came from ``wire3890``
with 37 loads and 202 ps of slew. Electrical repair had only the slew and
load limits to work with, and it met them on the estimate by a chain of
strong drivers on long nets, which the router lengthened past 0.32 ns.

Run E gives the electrical repair a fanout limit of 20 at
placement and at global route (``max_fanout`` in the platform script). The
placement stage found 416 nets over it and inserted 758 buffers; global
route's repair found 17 and inserted 29. Both ECO sessions found no pin over
300 ps at either corner, so no driver was swapped for slew.

=================================== =========== ===========
figure                              run D3      run E
=================================== =========== ===========
cells, final                        26,945      27,824
cell area (um2)                     3,423.6     3,519.6
SLVT share                          19.0%       18.8%
setup at SS, sign-off (ps)          +9.2        +9.8
hold at FF, sign-off (ps)           +9.5        +8.7
pins over 0.32 ns                   49 (SS)     none
power (mW)                          35.35       35.48
sign-off verdict                    FAIL        PASS
=================================== =========== ===========

Three nets still have more than 20 loads after run E's global route
(``place1195`` with 63, ``place1579`` with 38, ``place1501`` with 24, the
flow's report ``global_route_electrical.rpt``), whose slew read 142 to 205
ps there. Which repair step merged their loads again after the fanout
repair was not traced; none of them is over the slew limit after routing.

Run E took 62 minutes from synthesis to its views at 4 threads, with the top
beside it. Its sign-off with ``--record`` took 16 minutes at -j 4 and gave
SIGNOFF PASS, 28 checks, once the pending row of D3's electrical class was
removed (the first run failed electrical only on that stale row).
``signoff run --release`` on the same files: see Release candidate below.

Top: the clock tree against its estimate
----------------------------------------

On T7's route hold missed at FF on 149 clk_core to clk_cfg paths (worst
``u_pb_master.pb_addr[0]`` to ``u_axi.aw_held`` SI, -14.7 ps) that had +14.6
ps on the global route's estimate, and the shift mode's input ports by up to
28.7 ps. The same path at FF, on T7's global route database with its
estimate and on its route with the extracted SPEF:

=============================================== ======== =========
point on ``pb_addr[0]`` to ``aw_held`` SI (ps)  estimate extracted
=============================================== ======== =========
launch clock at the flop (clk_core)             261.3    237.9
data arrival                                    355.3    330.2
capture clock at the flop (clk_cfg)             325.3    329.8
slack                                           +14.6    -14.7
=============================================== ======== =========

Loading one corner or both in the session made no difference (+14.6 ps
either way). The registers' mean arrivals of each clock, from the flow's
own report, on T7's global route and on its route:

========= ====== ========== ==========
clock     corner estimate   extracted
========= ====== ========== ==========
clk_core  slow   496.0      446.3
clk_core  fast   280.4      255.5
clk_cfg   slow   505.4      509.3
clk_cfg   fast   293.3      295.5
tck       slow   668.4      611.9
tck       fast   406.1      368.3
========= ====== ========== ==========

clk_core's tree came 50 ps earlier at SS after routing, and clk_cfg's 4 ps
later, so a tree balance made on the estimate was 28 ps off at FF on the
paths between them. The nets of the trees' upper levels had the tree
builder's double-spaced rule (``CTS_NDR_0`` to ``CTS_NDR_3``), and their
extracted wire capacitance was 28 to 46% under the estimate, which knows no
spacing rule; the leaf nets without the rule agreed within 13%:

================================ ======== ========= =========
net (T7)                         rule     estimate  extracted
                                          (fF)      (fF)
================================ ======== ========= =========
``core_clk`` (clock mux)         NDR_0    9.2       6.6
``clknet_0_core_clk_regs``       NDR_1    16.5      11.5
``clknet_1_0_1_core_clk_regs``   NDR_1    15.0      8.1
``clknet_0_cfg_clk``             NDR_3    12.6      9.8
``clknet_4_2__leaf_core_clk...`` none     19.1      20.0
``clknet_3_3_0_cfg_clk``         none     19.3      21.8
================================ ======== ========= =========

T8 builds its trees with the default rule (``-apply_ndr none``). The gap
narrowed and did not close. On T8 (first global route against the route's
extraction) clk_core's mean came 23 ps earlier at SS and 11 ps at FF, and
clk_cfg's 13 ps and 9 ps later:

========= ====== ========== ==========
clock     corner estimate   extracted
========= ====== ========== ==========
clk_core  slow   537.2      513.9
clk_core  fast   300.0      288.6
clk_cfg   slow   540.4      553.5
clk_cfg   fast   320.2      329.6
tck       slow   643.7      625.3
tck       fast   383.6      371.9
========= ====== ========== ==========

T8's worst hold path after routing, ``u_readout.u_db.product_low_4[11]`` to
``u_regfile.cfg_coef[78]`` SI, had +11.9 ps on its global route's estimate
and -28.3 ps extracted. Of the 40 ps, the launch clock is 13 ps earlier,
the data path 14 ps faster (the two repeaters ``wire8392`` and ``wire8391``
of a long scan-chain wire, and the wire into the SI pin, 11.6 against 5.4
ps) and the capture clock 13 ps later (``clk_cfg``'s port net, 25.4 against
29.3 ps, and two of its tree's levels). The estimate is thus off in both
directions on wires of both kinds, and the hold repair before the route,
with 10 ps of margin on all paths, does not cover it on the clk_core to
clk_cfg paths. Not done in this session, and the next change: a hold margin
of about 40 ps on those paths alone (an inter-clock hold uncertainty in the
flow's sessions, not in the sign-off's SDC), and the shift mode's port
target raised by as much, judged by the ECO's size.

Top: drop at the west ping-pong SRAM
------------------------------------

T7's sign-off read 17.3 mV (2.47%) on VDD_AON at the west SRAM's centre
(166.31, 160.13 um) and 9.9 mV at the east one's. The even M6 pairs over
each SRAM ended 0.3 um past its outermost M5 straps, which over the west
SRAM is 161.94 um, 0.7 um short of the VDD_AON M7 strap at 160.73 um. Each
piece there met one VDD_AON M7 strap (at 170.73 um), 4.4 um from the
centre; over the east SRAM every piece met every M7 strap, one of them 1 um
from the centre. T8's pieces also reach the outermost M7 straps over each
SRAM (``clear_sram_area``), so the west pieces run from 160.43 um. The
floorplan IR run (``flow/top/ir.tcl``, estimated loads: 2.5 mW an SRAM) on
T7's floorplan read 8.79 mV at the west SRAM before and 6.76 mV after, and
4.55 mV at the east SRAM in both.

Top: global route
-----------------

T8's first global route (28 minutes with its shift-mode session) read setup
-58.9 ps at SS (TNS -1,339 ps), hold +10.0 ps at FF, no overflow. Its setup
repair had reached +0.7 ps; the hold repair's 322 buffers and their
incremental route then left ``place3528``, a BUFx12f that the placement
stage had put between the two ping-pong SRAMs 36 um from its driver, with a
route on M2 and M3 round the east SRAM's top, and its OA211x2 load took 91
ps. The stage now ends with one more setup repair after the hold buffers'
incremental route. Run again from the tree's database:

==================================== ========== ==========
figure                               T7         T8
==================================== ========== ==========
overflow                             0          0
setup at SS (ps)                     +5.2       -4.1
hold at FF (ps)                      +8.0       +10.0
hold buffers at global route         105        322
shift-mode port buffers              66         95
cells                                22,644     23,023
==================================== ========== ==========

The -4.1 ps is on ``res_tready`` into ``u_stream.frames_sent[7]``, through an
OR3 chain that the flow's repairs, run without Vt swaps, do not close; the
ECO now swaps the cells of paths under 5 ps at SS to SLVT.

Top: detailed route
-------------------

T8's detailed route ended its twelfth pass with no violation in 34 minutes
at 8 threads (T7: 45 minutes). The passes read 7,842, 2,001, 1,497, 147,
47, 26, 25, 25, 2, 2, 2 and 0.

Top: ECO
--------

On T8's route with its extracted parasitics the ECO read hold -28.3 ps at FF
and setup +1.3 ps at SS, and the shift mode's worst input port -41.3 ps.
It swapped 15 cells to SLVT (setup then +7.2 ps), and with the shift-mode
port buffers and hold buffers added 560 cells and edited 999 nets; with the
nets of the 5,498 cells beside the new ones, 6,499 nets lost their wires.
That is the size of T7's ECO again, for the cause above.

The first round's route ended its eighth pass with no violation (passes
9,939, 1,303, 792, 146, 18, 25, 25, 0); the round took 32 minutes with its
extraction and shift-mode session (11.2 GB).

Sign-off after the first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bpa_top.toml --record`` on the final files of the
first round with run E's partition (45 minutes at -j 5, beside the own
checks) gave SIGNOFF FAIL, 23 checks passing:

================================ ======================== ========================
check                            T7 route, no ECO         T8, first ECO round
================================ ======================== ========================
routing, lvs shorts              clean                    clean
electrical                       pass                     3 partition input pins
                                                          over the 0.2 ns budget
                                                          (u_part3/pb_wdata[29]
                                                          0.2066 ns at SS)
slack                            hold -14.7 ps FF func    setup +6.4 ps SS; hold
                                                          -0.28 ps FF shift at one
                                                          port (axi_araddr[15])
ir, VDD_AON / VSS / VDD_BA       2.47 / 1.60 / 1.41%      1.83 / 1.60 / 1.42%
crossings                        1 unlisted chain end     chain ends on cfg_coef
                                                          again, which the entry
                                                          no longer named
levels                           the partition's FAIL     pass
drc, M4.W.3 ('tool:')            9,412                    9,668
lvs wells ('tool:')              992                      996
power (mW)                       160.7                    161.3
================================ ======================== ========================

ir failed and crossings stood open only on their pending rows, which no
longer had anything under them; the rows are removed. The crossing entry for
the chain ends now names the regfile's registers by a pattern
(``u_regfile.cfg_*``), since the top's chains are stitched by location and
their last flops follow the placement; ``signoff run --only crossings`` with
it passes (14 of 15 items, the fifteenth the stale pending row). The drop
on VDD_AON at the west SRAM fell from 17.3 to 12.8 mV.

The three slow partition inputs came from the round's own reroute: its
slew check read standard cells' pins only. It now also holds the
partitions' input pins to 185 ps, 15 ps under the budget, and the stage
runs a second round on the first round's database for what the first
round's reroute leaves (``ECO_ROUND``, eco2.odb).

Second ECO round
~~~~~~~~~~~~~~~~

On the first round's final database with its own extraction the second
round read hold +2.9 ps at FF and setup +6.4 ps at SS. It buffered 33 input
ports for shift-mode hold (5 ps target), sized 7 drivers for slew (no pin
left over either target), swapped 49 cells to SLVT for setup (+7.0 ps) and
added hold buffers: 60 new cells and 106 edited nets, 1,173 nets routed
again with the cells beside the new ones. Its first attempt stopped on
DRT-1231 (``g_channel[2].u_sample.smp_i[8]`` SE, a net it had not edited).
The second and third attempts did not take that pin's net in, because the
round's name variable was overwritten by a loop over net names in the
script; after the fix the round ran once more by hand, with the pin from
the first attempt.

The second round's route ended its seventh pass with no violation (passes
4,380, 529, 342, 30, 2, 2, 0) in 17 minutes (11.3 GB). The final stage then
read setup +2.6 ps at SS and hold +2.8 ps at FF on its own extraction.

The first round ran with ``flow/top/eco.tcl`` and ``flow/top/upsize.tcl`` as
they stood at 194b64e, before the rounds and the partition-pin slew check
were added; the second round ran with them at 86b5b79. A build of this
commit from an empty folder runs the first round with the partition-pin
check too, so its first round can differ from T8's.

Sign-off after the second round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bpa_top.toml --record`` on the final files of the
second round with run E's partition (46 minutes at -j 5, beside the release run) gave
SIGNOFF OPEN, 27 checks passing, open only on the two 'tool:' rows:

================================ ==================================
check                            T8, second ECO round
================================ ==================================
electrical                       pass (no pin over 0.32 ns, none at
                                 a partition input over 0.2 ns)
slack, setup SS / TT / FF (ps)   +2.7 / +147.1 / +224.9
slack, hold SS / TT / FF (ps)    +21.0 / +13.0 / +5.2 (func); shift
                                 +6.2 / +9.4 / +2.5
ir, VDD_AON / VSS / VDD_BA       1.83 / 1.60 / 1.42%
crossings                        pass
levels                           pass
routing, lvs shorts, grid        pass
drc, M4.W.3 ('tool:')            9,668 markers, open
lvs wells ('tool:')              996, open
power (mW)                       161.3
================================ ==================================

Flat timing (``make flat-timing``, 13 minutes) on the same files:

====== ====== ============ ============ =========
mode   corner setup (ps)   hold (ps)    slew over
====== ====== ============ ============ =========
func   SS     +2.7         +21.0        0
func   FF     +212.4       +5.2         0
baoff  SS     +2.7         +21.0        0
baoff  FF     +212.4       +5.2         0
shift  SS     +643.0       +6.2         0
shift  FF     +748.3       +2.5         0
====== ====== ============ ============ =========

Own checks on the same files, all passing: ``make final-checks`` (SLVT 5.39%
at the top, 18.81% in the partition, 16.46% of 134,929 cells over the chip;
604 clamps), ``make wells`` (1,335 n-wells tied), ``make sim-scan`` (ten
chains of 1,128 x 8, 1,741 and 1,740 flops, 23 minutes), ``make sim-mbist``
(18 of 18 over AXI and over the TAP, 16 untested and 2 passing with VDD_BA
off, 6 minutes), ``make sim-poweroff-netlist`` (2,829 cycles, 5 minutes) and
``make handoff`` (every view, UPF check passing, 4.5 minutes, after ``make
top-bumps`` wrote the bump map that the top's stages to GDS do not).
``make nested-drc`` places all 9,668 M4.W.3 markers on the supply pins of
the four SRAMs in each partition, none elsewhere.

Run times
---------

========================================== =============================
stage                                      time
========================================== =============================
partition run E, synthesis to views        62 min at 4 threads
partition sign-off, --record               16 min at -j 4
partition sign-off, --release              16 min at -j 4
top synthesis to tree                      16 min
top global route, first (with shift hold)  28 min
top global route, second                   15 min
top detailed route                         34 min at 8 threads
top ECO round 1                            32 min at 8 threads
top ECO round 2 (the run that routed)      17 min at 8 threads
top final and GDS                          3 min
top sign-off, --record                     46 min at -j 5
top sign-off, --release                    75 min at -j 3
flat timing                                13 min
========================================== =============================

Release candidate
-----------------

No release run from a clean clone was made. Both levels' results above were
built by ``make`` stage by stage in the working checkout, from an emptied
build folder, with the stages and hand-run steps that this record names.
``signoff run --release`` on them: the partition passes (29 checks); the
top gives SIGNOFF FAIL, 28 checks passing (the record check among them), with
drc and lvs failing on the two 'tool:' rows, which a release run does not
take as open (75 minutes at -j 3, beside the --record run).

Open
----

* The estimate before the route misses the routed clock trees and long
  wires by 20 to 40 ps of hold at FF on the clk_core to clk_cfg paths, so
  the ECO's first round edits about 1,000 nets and routes 6,500 again, and a
  second round is needed for what that reroute leaves. Next: an
  inter-clock hold margin on those paths in the flow's sessions and a
  larger shift-mode port target, judged by the first round's size.
* The two 'tool:' rows of the top's sign-off (drc M4.W.3, lvs wells), with
  their own checks standing in.
* Release 1.0: the release run from a clean clone.
