Top back end: scan, routing and the ping-pong SRAM pins
=======================================================

T4 took the top from synthesis again with three changes from the RTL and
the flow, and T5 repeated it from the floorplan with one more.

* The stream's queue now computes each entry's next value with and without
  a pop, and ``res_tready`` only selects between the two at the end. In T3
  the pop went through the queue's index decode first.
* ``scan_out[7:0]`` take the partitions' clamped chain ends in the RTL, and
  the top's own flops are swapped to scan flops after the floorplan and
  stitched by location after global placement into two chains on
  ``scan_in``/``scan_out[9:8]``. The flow reads the top's SDC in a mode of
  its own, with ``test_mode`` held and ``scan_en`` free, so that the chain
  paths get hold repair.
* South pins keep clear of the M7 straps over the first 20 um, where the
  partitions' straps begin, and M7 has no global-route adjustment.

=========================================== ============ ============
figure                                      T4           T5
=========================================== ============ ============
cells at synthesis                          19,023       19,023
scan flops, chains                          3,481: 1,741 and 1,740
setup at placement, ideal clocks            +32.3 ps     -29.5 ps
overflow at placement                       133 (0 [1])  0
hold buffers at the tree                    1,851        -
setup at SS after the tree                  +13.4 ps     +7.4 ps
hold at FF after the tree                   +11.0 ps     +13.2 ps
overflow at global route                    225 / 74 [2] 79
setup at SS after global route              -1.6 ps      +2.9 ps
hold at FF after global route               +1.7 ps      +10.1 ps
cells after global route                    22,831       22,685
=========================================== ============ ============

[1] In a trial global route on the same placement without the M7 adjustment.
[2] Before and after tck's pin net lost the tree's double-spaced rule.

Over the partitions the global router sees only two or three M7 tracks in
each routing cell, and M7 is the only vertical layer there. With the 10%
adjustment some columns had none left, and the south pins' wires turned off
along the die edge into the channels. At the global route of T4 most of the
overflow was tck itself. Its pin is on the south edge, and with the tree's
double-spaced rule its wire did not fit over u_part3. It now takes the
default rule.

The clamp check (Own checks on the final netlists and the top database) found 134 hold buffers between
partition outputs and their clamps in T3, and 40 in T4's tree. Such a buffer
sits on VDD_AON with a floating input while VDD_BA is off. The nets from the
partition pins to the clamps are now kept from every repair, and T4's tree
was rebuilt without them (none left).

Detailed routing of T4 stopped in its first pass with DRT-0255 at six pins
of the east ping-pong SRAM. Its origin was on the site grid, so its pins
stood a quarter M3 pitch off where the west SRAM's pins stand. A trial with
the east SRAM 82 nm further east passed the SRAM's routing boxes with no
such error. The floorplan now puts the east SRAM on the west one's phase of
the M3 and M5 tracks. T5's placement differs from T4's because of that move,
and its worst path at placement (-29.5 ps, the divider's remainder) was
repaired at the tree.

T5 was routed in five passes of the detailed router. A first full run of
T5 stalled at about 2,400 violations (2,920, 2,460, 2,394 and 2,338 after
the third to sixth passes) and was stopped, and the route stage now ends
after the passes below.

=================== ======== ======== ======== ======== ======== ========
pass                0        1        2        3        4        5
=================== ======== ======== ======== ======== ======== ========
violations          15,225   5,630    4,730    2,920    2,460    2,394
=================== ======== ======== ======== ======== ======== ========

The 2,394 violations left are end-of-line keep-outs (801), shorts (745) and
metal spacing (464), mostly on M4, M2 and M3. 1,460 of them lie in one
spot of about 8 x 8 um just east of the east ping-pong SRAM and its halo
(x = 214 to 222 um, y = 140 to 148 um), between the SRAM's foot and the
partitions' top edge, and most of the rest along the foot of both SRAMs. The
cells there are packed at the spine's 75% utilization next to the SRAM's
halo, and the horizontal wires that pass under the SRAMs through the 2 um
gap above the partitions meet them there. The route is therefore not clean,
and the fix is for the next run: less density beside the SRAMs' feet and no
M2 to M4 traffic in that gap.

Timing of the routed T5 on its extracted parasitics, one corner a session
(``make top-timing``):

====== ====== ============ =========== ============ ============
mode   corner setup WNS    setup TNS   hold WNS     hold TNS
====== ====== ============ =========== ============ ============
func   slow   -5.4 ps      -5.6 ps     -42.4 ps     -421.6 ps
func   fast   +217.4 ps    0           -45.1 ps     -2,574.1 ps
baoff  slow   -5.4 ps      -5.6 ps     -42.4 ps     -421.6 ps
baoff  fast   +217.4 ps    0           -45.1 ps     -2,574.1 ps
shift  slow   +654.2 ps    0           -10.5 ps     -152.0 ps
shift  fast   +755.0 ps    0           -20.9 ps     -492.4 ps
====== ====== ============ =========== ============ ============

The hold misses are scan paths. In the functional modes the timer still
checks the scan flops' SI pins, and the worst run from the sample registers
on the gated sample clock to the register file's flops on clk_cfg, which
after routing arrive about 65 ps apart at FF. They were met at global route
(+10.1 ps at FF) and need an ECO of hold buffers on the routed database,
which T5 has not had. In shift mode the same chains miss by up to 20.9 ps.
The own timing reports leave out the registers behind the top's clock
gates in shift mode, where test_mode holds the gates' SE high and OpenSTA
then passes no rising edge. The sign-off command times them.

Own checks on T5's final files
------------------------------

``make sim-scan`` shifted 0101 and 0011 (256 bits each) through all ten
chains of T5's final netlist with the partition netlist of run C in Icarus:
every chain passes both patterns, chains 0 to 7 with 1,128 flops each, chain
8 with 1,741 (inverting) and chain 9 with 1,740, and ``pwr_ba_req`` stays high
in all 2,253 shift cycles. 116 flops of the top are in no chain: those with an
asynchronous reset and the TAP's one other flop. ``make final-checks`` passes
(Own checks on the final netlists and the top database).

``make flat-timing`` read T5's netlist and SPEF with four copies of the
partition's netlist and SPEF of run C, one OpenSTA session a mode and corner
(76 to 89 s each):

====== ====== ========== ========== ========== ========== ===========
mode   corner setup WNS  setup TNS  hold WNS   hold TNS   hold fails
====== ====== ========== ========== ========== ========== ===========
func   slow   +6.8 ps    0          +4.1 ps    0          0
func   fast   +214.0 ps  0          -9.6 ps    -262.3 ps  131
baoff  slow   +6.8 ps    0          +4.1 ps    0          0
baoff  fast   +214.0 ps  0          -9.6 ps    -190.4 ps  82
shift  slow   +654.2 ps  0          -9.0 ps    -105.1 ps  32
shift  fast   +755.0 ps  0          -18.4 ps   -498.9 ps  110
====== ====== ========== ========== ========== ========== ===========

Inside the partitions the flat figures equal the partition's own sign-off
(setup +7.9 ps at SS, hold +31.8 ps at SS and +9.0 ps at FF). At the top the
flat setup at SS is +6.8 ps where the top's own timing on the partition's
views reads -5.4 ps, and the flat hold at FF is -9.6 ps where its own reads
-45.1 ps. The two read the same SPEF but differ on the sample registers'
partly routed clock trees, whose nets the sign-off's extraction also found
incomplete, so neither figure is final for those paths.

Sign-off run on T5
------------------

``signoff run signoff/bpa_top.toml`` on T5's final files (27 checks, 25
minutes at -j 6, the DRC alone 1,503 s) ended in SIGNOFF FAIL. Lock, size,
design, bench, coverage, mutants, sdc, exceptions and goals passed. Equiv,
rtl, structure, crossings, placement, macros, grid, corners and levels
failed only because signoff/pending still listed them from T2, so their
items all passed. Constrained failed on the wire from ``scan_in`` to the
partitions' chains, which had a false path and no bound. The SDC now bounds
it by one clk_core period, and a run of constrained, sdc and exceptions
alone passed (26 of 26). The rest is open and listed with its figures:
routing, drc, lvs, parasitics, power, ir, slack, clocks, electrical, gatesim
and record. The sign-off's own figures: setup +7.8 ps at SS, hold -46.7 ps
(TT), 25,213 timed endpoints, cell area 3,077.3 um2, wire length 266,740 um.

A second full run with ``--record`` (build/signoff/bpa_top_record, 24
minutes at -j 8) on the same files and the mended pending list passed 19
checks, left the ten above open, and failed only ``record``, whose pending
row it had just made stale (removed since). Its figures are in
runs/signoff.csv. Its setup slack there, -7.98 ns, is not the layout's: the
first bound on the ``scan_in`` wire (one clk_core period) was measured from
the port's tester delay of 8 ns. The bound now adds that delay, and the
slack of the run before (+7.8 ps at SS) stands for the layout.
A run of constrained, sdc, exceptions and slack alone with the mended bound
(build/signoff/top_slack) passed the first three and gave setup +7.8 ps at
SS, with slack open on the hold misses only.

T6: SRAM pins, spread strips, test_mode and tie nets
----------------------------------------------------

T6 took the top from the floorplan again, on the same synthesized netlist
(the RTL change of this round, below, leaves both levels' netlists as they
were), with these changes from reading T5's violations, layout and reports:

* The west ping-pong SRAM's pin column lay under a VSS strap of M5 with a
  VDD_AON strap beside it, and 374 of T5's last violations sat on that column.
  Each SRAM's pin column now keeps 1.2 um from the M5 straps, and the SRAMs'
  origin y is a whole number of M4 pitches, so that each M4 pin's centre lies
  on a track (12 nm off in T5). Pin columns at x = 174.670 and 193.366 um,
  origin y = 138.960 um.
* The cells of the partition strips were spread at a third full instead of
  standing at their pins' x (Physical design, "Spine and channels"). In T5 the cells
  of the pins under the east SRAM all stood at the strip's west end, over 100%
  dense, where 1,460 of the 2,394 violations were. The densest 4 x 4 um bin
  of the spine after placement went from 105% (T5, routed) to 69% (T6,
  placed).
* Electrical repair runs with test_mode free. Under the flow's case
  analysis repair_design left the nets behind test_mode alone, and T5 had up
  to 0.59 ns of slew at the clock gates' SE pins at global route (0.62 ns in
  the sign-off). A trial repair of T5's database with test_mode free buffered
  all of them. Global-route repair keeps 15% slew and 10% load margin.
* The sign-off's bound on the ``scan_in`` wires in the functional modes now
  counts from tck's mean arrival (Physical design, "Top constraints").
* The detailed router runs fifteen passes (five in T5).

====================================== ============
figure                                 T6
====================================== ============
setup at placement, ideal clocks       +19.1 ps
hold at placement                      +5.4 ps
overflow at placement                  0
setup at SS after the tree             -54.4 ps [1]
hold at FF after the tree              +12.1 ps
cells after the tree                   22,210
overflow at global route               97
setup at SS after global route         -3.5 ps [2]
hold at FF after global route          +10.2 ps
cells after global route               22,271
====================================== ============

[1] The ``scan_in`` bound without tck's arrival, changed after this stage.
    A rebuild from the committed files places and builds the tree with the
    changed bound, so it can differ from T6 in detail (not rerun).
[2] ``res_tready`` into the stream, the path that T3 to T5 also ended on.

The global-route overflow (M2 32, M4 52, M6 13) lies over the two SRAMs and
at their feet (x = 150 to 210 um, y = 130 to 170 um), where M6 is the only
horizontal layer across 42 of the spine's 46.8 um.

=================== ====== ===== ===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
pass                0      1     2     3    4    5    6    7    8    9    10   11   12   13   14
=================== ====== ===== ===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
violations          10,218 2,165 1,752 257  182  170  139  136  127  127  125  107  107  107  107
=================== ====== ===== ===== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

The passes took about 13 minutes each at first, under 3 minutes from the
fourth, and over 10 minutes again from the tenth, when most of the work ran
on one thread. After the fifth pass the violations were M6 over the SRAMs'
outer edges (x = 207 to 210 um and 157.8 um) and a few at the south pins,
mostly shorts and spacing between signal wires on M6 and against the cut M6
straps' ends.

The last pass left 60 violations: 54 on M6 at the east SRAM's east edge
(x = 205 to 215 um, y = 140 to 150 um) and 6 at south pins beside the
channels, all but two of them shorts and spacing between signal wires.

ECO on the routed T6
--------------------

``make top-eco`` runs three OpenROAD sessions on T6's routed database:
extraction (flow/top/eco_extract.tcl), the shift mode's hold slack at each
input port (flow/top/eco_shift.tcl), and the ECO itself (flow/top/eco.tcl).
The ECO session:

* splits each tie cell into one beside each of its pins. T6 had one TIEHI on
  the 118 unused set and reset inputs, and 74 of the 74 slew misses at its
  global route (0.52 ns against 0.32) were on that net. repair_design leaves
  constant nets alone;
* puts a chain of BUFx2 (LVT) cells after the input buffer of each input
  port whose shift-mode hold slack is under 8 ps, one cell for each 12 ps
  missing. The flow's own mode times only the functional clocks, where the
  AXI ports pass: in shift the tester's inputs count from tck's mean
  arrival, and the clk_cfg registers get tck about 75 ps after that mean at
  FF. The shift session leaves test_mode and scan_en free, because with
  test_mode held at 1 OpenSTA passes no edge through the clock gates and
  the sample registers would go untimed there (the sign-off times them). On
  T6 it timed 216 ports, worst -29.7 ps (axi_bready), and 83 ports got 130
  cells;
* repairs hold at the fast corner on the extracted parasitics, with 5 ps of
  margin and setup guarded (-6.0 ps before, as the flow reads it; 41
  endpoints, 40 buffers);
* puts each new cell that the repairs left off the rows (over a partition) on
  the nearest row (140 cells), and legalizes the new cells with every old one
  locked and two sites of padding on the new cells' masters;
* adds the power straps of the ECO stage (Top power grid and bumps in the
  physical design notes): 34 M8 straps with 3,667 vias, and one M7 feed
  strap in each partition (VSS in u_part0 and u_part2, VDD_BA in u_part1 and
  u_part3, 0.01 to 0.60 um from the middle, each with 20 vias to the
  partition's pins and 26 or 27 to M8). Two signal nets had M7 on a feed
  strap's place (axi_wdata[24], scan_in[7]);
* takes the wires off the nets that the edits changed, off the signal nets
  of the router's last violations and of the feed straps' places, and off
  every net of a cell within 0.5 um of a new cell (2,438 such cells), and
  routes them again in one incremental global route and six detailed-route
  passes. In all 288 cells were added and 2,725 nets lost their wires.

Attempts. The first took the wires off only the edited nets and those of the
route's violations (116 nets) and stopped in its second pass on a pin with
no access point (``g_channel[0].u_clamps.data_q[103]`` SI, beside a new hold
buffer; DRT-1231). The cells beside new ones were added for that. The second
(179 cells more, 1,646 nets rerouted) stopped in its third pass on the same
pin, after passes of 5,165 and 732 violations. The third, with the padding,
passed its first pass (5,648) and was stopped in its second for time. The
fourth, the first with the shift-mode buffers and the straps, ran ten
passes at 8 threads: 7,634, 961, 688, 118 and 94 violations after the first
five (33 minutes), then 83 after the sixth, which took 42 minutes on one
thread at the east ping-pong SRAM's pins. It was stopped as the seventh began, and
the ECO now ends after six passes. The fifth attempt is the ECO in T6's final
files: its six passes ended with 7,634, 961, 688, 118, 94 and 83 violations,
and the stage took 91 minutes at 8 threads (extraction 31 s, the shift
session 56 s, the ECO session 89 minutes, its last pass 42 of them).

Clock tree names
----------------

The sign-off of T5 and the first one of T6 found 30 to 32 nets of the sample
registers' clock trees without parasitics, and their power run stopped on a
net of those trees. The tree builder names its buffers and nets after the
gated clock's escaped hierarchical name (``g_channel\[0\].u_sample.clk``).
The final stage of T5 took only the backslashes out of the buffers' names,
which left a dot that the SPEF reader takes as hierarchy. The final stage now
turns brackets, dots and backslashes in every clock-tree name into
underscores (63 names in T6). On the same routed T6 a run of parasitics,
clocks, power, crossings, slack, electrical and ir (build/signoff/top_quick)
then passed parasitics (3 of 3), power and clocks (27 of 27, port skew of
clk_core within 44.4 ps, 74.7 ps before), and its hold misses from the sample
registers into the register file were gone: without parasitics on their
trees the sample registers had been timed 75 ps early. The flow's own final
timing at FF went from -33.3 ps (1,438 ps in all) to -5.8 ps (42.9 ps).

Own checks on T6's first final files (before its ECO)
-----------------------------------------------------

``make final-checks`` passes (SLVT: top 5.42%, chip 16.58%; clamps 17 of 17).
``make sim-scan`` on T6's first final netlist (before the clock-tree names
were made plain, otherwise the same) with run C's partition shifts 0101 and
0011 through all ten chains (1,128 x 8, 1,741 inverting, 1,740), and
``pwr_ba_req`` stays high in all 2,253 shift cycles.
``make wells`` finds all 1,335 n-wells of T6's GDS tied. ``make flat-timing``
on T6's final files with the partitions of run C (run on the final files
from before and after the names were made plain, with the same figures):

====== ====== ========== ========== ========== ===========
mode   corner setup WNS  hold WNS   hold TNS   hold fails
====== ====== ========== ========== ========== ===========
func   slow   +2.8 ps    -1.0 ps    -1.0 ps    1
func   fast   +203.6 ps  -5.7 ps    -24.8 ps   10
baoff  slow   +2.8 ps    -1.0 ps    -1.0 ps    1
baoff  fast   +203.6 ps  -5.7 ps    -24.8 ps   10
shift  slow   +624.5 ps  -19.7 ps   -120.4 ps  23
shift  fast   +728.5 ps  -31.7 ps   -723.7 ps  64
====== ====== ========== ========== ========== ===========

Every flat hold miss is at the top, none inside a partition. The misses in
func are input ports into the AXI registers and the sample registers, and in
shift input ports timed against tck.

Sign-off run on T6 before its ECO
---------------------------------

``signoff run signoff/bpa_top.toml --record`` on T6's final files (flow and
configuration at 2b22909, with the pending list committed after it; 25
minutes at -j 8, build/signoff/bpa_top_full) ended in SIGNOFF OPEN: 23 checks
passed, among them gatesim (16 of 16), parasitics, power, clocks, crossings,
constrained, mutants and bench, and routing, drc, lvs, slack, electrical and
ir are open, each on the pending list:

* routing: the route's 60 violations (39 shorts).
* drc: 9,412 M4.W.3 markers, all on the supply pins of the partitions'
  SRAMs (``make nested-drc``, a 'tool:' row), and 2 M5.S.2 and 2 M6.S.2
  markers at the east SRAM's east edge. The deck ran on 141 of the die's 703
  windows.
* lvs: 15 shorts from the route, and the 992 partition n-wells of the
  'tool:' row (``make wells`` finds all 1,335 tied).
* slack: setup +2.8 ps at SS; hold -5.7 ps at FF in func and baoff (10
  endpoints, input ports into the AXI registers) and -31.7 ps at FF in shift
  (64 endpoints, input ports against tck).
* electrical: the tie net, 0.66 ns of slew at SS (115 pins over).
* ir: VDD_AON 2.23%, VSS 2.60% and VDD_BA 2.58% against 2.1%, at 160.6 mW.

Its figures are in runs/signoff.csv: 25,233 timed endpoints, cell area
3,043.4 um2, wire length 282,574 um, die 67,259 um2, core 67,240 um2.

Final files and sign-off of T6 with its ECO
-------------------------------------------

The final stage now reads the ECO's database (``TOP_ECO=1``, the default):
22,558 cells, 3,060.9 um2 of cells, 63 clock-tree names made plain; the
flow's own final timing reads +5.5 ps setup at SS and +0.3 ps hold at FF
(both corners in one session). Final and GDS took 2 minutes.

``signoff run signoff/bpa_top.toml --record`` on these files
(flow at ba922b5, build/signoff/bpa_top_full, 19 minutes at -j 12) ended in
SIGNOFF OPEN: 25 checks passed, routing, drc, lvs and electrical open. A first run
with the pending list of T6 ended in SIGNOFF FAIL, only because the rows for
slack and ir no longer had anything under them; the rows were taken out and
the run repeated. Figures of the run:

* slack passes in every mode and corner: setup +5.5 ps at SS (func, baoff),
  hold +2.5 ps at FF in func and baoff, +3.0 ps at FF, +8.4 ps at TT and
  +6.6 ps at SS in shift.
* ir passes: VDD_AON 1.70%, VSS 1.56%, VDD_BA 1.41% against 2.1%, at
  160.6 mW (11.9 mV worst, on VDD_AON).
* electrical is open on slew: 29 pins at SS (worst 0.389 ns at place3964/Y
  against 0.32), 2 at TT and 1 at FF (the input buffer of axi_awaddr[8],
  0.343 ns at TT). The 29 are the buffers of the spine's long nets to all
  four partitions (pb_addr and the like, 84 fF each) and a few gates on
  them. The same pins missed in the run on T6 before the ECO
  (build/signoff/top_quick), where the tie net's 118 pins hid them in the
  count; the tie net itself is gone.
* routing is open: 85 entries in the sign-off's list (the router's 83): 68
  at the east ping-pong SRAM's east edge (x 200 to 215 um, y 138 to 160 um,
  mostly M6 shorts at its pins), 5 at the west SRAM's pins, 10 at south-edge
  pins and 2 elsewhere. Six of the south-edge ones are at the pins of
  axi_wdata[24] and scan_in[7], which the M7 feed straps in u_part1 and
  u_part3 cover: the feed places were chosen clear of other straps but not
  of the south pins, whose wires had to be routed again beside them.
* drc is open: the 9,412 M4.W.3 markers of the 'tool:' row
  (``make nested-drc`` places all 9,412 on the nested SRAMs' supply pins),
  and 17 markers of M5.S.2, M6.S.1, M6.S.2 and V5.S.1-2-3 at the east SRAM's
  east edge, from the route's violations. The deck ran on 141 of the die's
  703 windows.
* lvs is open: 23 shorts from the route's violations (one joins VDD_BA,
  axi_wdata[24] and scan_in[7] at the feed straps), and the 992 partition
  n-wells of the 'tool:' row.

Both 'tool:' items were also run alone with signoff 1.6d on T6 before the
ECO (build/signoff/top_tools, drc and lvs only): the same 9,412 M4.W.3
markers and the same 992 n-wells.

Own checks on the same files: ``make final-checks`` passes (SLVT: top 5.36%,
1,208 of 22,558 cells; chip 16.54% of 130,226; clamps 17 of 17).
``make flat-timing`` with the partitions of run C meets every mode and
corner, all hold misses of T6 gone:

====== ====== ========== ========== ===========
mode   corner setup WNS  hold WNS   hold fails
====== ====== ========== ========== ===========
func   slow   +5.5 ps    +15.5 ps   0
func   fast   +204.0 ps  +0.8 ps    0
baoff  slow   +5.5 ps    +15.5 ps   0
baoff  fast   +204.0 ps  +2.5 ps    0
shift  slow   +620.8 ps  +6.6 ps    0
shift  fast   +727.0 ps  +0.8 ps    0
====== ====== ========== ========== ===========

Inside the partitions the flat figures match the partition's own sign-off
(setup +7.8 ps flat against +7.9 ps at SS, hold +9.0 ps at FF).
``make sim-scan`` shifts 0101 and 0011 (256 bits each) through all ten
chains of the final netlist with run C's partition in Icarus: every chain
passes both patterns (1,128 x 8, 1,741 inverting, 1,740), and ``pwr_ba_req``
stays high in all 2,253 shift cycles. ``make wells`` finds all 1,335 n-wells
of the GDS tied to a tap.

Second ECO round on T6: slew, feed places and the SRAMs' halos
--------------------------------------------------------------

The first ECO left three groups of misses in its sign-off (above): 68 of its
83 route violations on the east ping-pong SRAM's east edge, six at two south
pins under the feed straps, and slew at SS on 29 pins plus the input buffer
of ``axi_awaddr[8]``. The ECO stage was changed for each and run again from
T6's route (the route and everything before it are unchanged):

* **Feed places keep clear of the south pins' columns** (``feed.tcl``). In the
  first ECO the feed straps in u_part1 (centre 136.896 um) and u_part3
  (324.608 um) lay over the M7 pins of ``axi_wdata[24]`` (136.768 to 136.800
  um) and ``scan_in[7]`` (324.416 to 324.448 um). Each south pin's column now
  counts as an M7 shape over the partition's whole height. The straps moved
  to 137.408 um in u_part1 (1.112 um from its middle), 228.992 um in u_part2
  (1.480 um; a pin column stood on its old place too) and 325.056 um in
  u_part3 (0.408 um); u_part0's stays at 42.112 um. No signal net had M7 on
  the new places.
* **Slew at SS** (``upsize.tcl``). The flow's own check on the first ECO's
  final files reads the same 29 pins as the sign-off (0.389 ns at
  place3964/Y). The ECO now reads each pin's slew at the slow corner on the
  route's extracted parasitics, with test_mode free, and gives the driver of
  every standard cell's pin over 290 ps the next larger cell of its function
  and threshold voltage, in up to four rounds. On T6 that sized 49 cells
  (68, 10, 5 and 3 pins over in the rounds; mostly BUFx2 and BUFx3 to the
  next size, INVx4 to INVx6) and put one BUFx4f after
  ``u_regfile.core_bin[1]``, a scan flop whose larger sizes the flow does not
  use. ``axi_awaddr[8]`` is different: the global route had taken its pin's
  net along the die edge's free strip into the channel between u_part0 and
  u_part1 and up 138.8 um of M3, where its neighbours went up their own M7
  columns. Its net now gets guides up its pin's M7 column after the global
  route (``guide_port_column``).
* **The ping-pong SRAMs' outer halos** (``grid.tcl``). Over the SRAMs M6 is
  the only horizontal layer, and T6's M6 there was nearly full: counted from
  the first ECO's final DEF, 531 signal wires crossed x = 209.5 um over the
  SRAM's 42 um (up to 47 in one 3 um band of 47 tracks). The first ECO's
  violations lay at the east SRAM's east edge (x = 207 to 210.4 um) at the
  heights of the M6 strap pairs that are cut over the SRAM (146.17 to 146.84
  and 156.97 to 157.64 um) and beside the full pair at its foot: the cut
  pairs ended exactly at the SRAM's edge, so a wire on a track freed by the
  cut had to leave M6 before the strap's end, over the SRAM where M4 is
  obstructed, and reach M4 just past the edge, beside an M5 strap pair of
  the spine's pitch that ran the SRAM's whole height 0.75 um from the edge.

Two trials, each a full ECO from T6's route at 8 threads:

====================================== ============================= ==================================
pass                                   halo M5 straps out (trial)    halo M5 straps out, cut M6 ends
                                                                     shortened by the 2 um halo (kept)
====================================== ============================= ==================================
nets rerouted                          4,516 (1,650 at the halos)    4,516 (1,650 at the halos)
violations after passes 0 to 5         9,331, 1,195, 825, 215,       9,175, 1,116, 756, 134,
                                       113, 99                       37, 35
east SRAM, east edge                   66                            14
west SRAM, west edge                   15                            0
west SRAM, pin edge (x = 174.67 um)    13                            17
south pins                             5                             4
ECO session                            47 min                        56 min
====================================== ============================= ==================================

Taking out the M5 straps alone changed nothing at the east edge (66). With
the cut M6 ends moved 2 um out, past the halo, the wires drop from M6 across
the halo and the two outer edges fell to 14. The 14 left at the east edge lie
just above the two full M6 pairs (y = 141.1 to 144.2 um and 152.5 um). The
17 at the west SRAM's pin edge sit on the same two cut pairs' other ends,
which still end at x = 174.67 um. A third trial also shortened the cut
pairs' ends at both SRAMs' pin edges (24 M6 ends, the cut pairs between the
SRAMs then spanning 176.67 to 191.366 um) and routed the nets of all four
halos again (2,593 nets at the halos, 5,411 in all). Its passes ended with
9,197, 1,060, 685, 120 and 46 violations: none at the pin edges, but 38 at
the east SRAM's east edge, so more than the kept ECO after the same five
passes (37). Its sixth pass ran on one thread past 5 minutes and it was
stopped; its grid change is not kept. The 4 at the
south pins are ``axi_wvalid`` at u_part1's east edge and ``axi_rdata[26]``
at u_part3's west edge, shorted with VSS at y = 0.72 um.

In the first trial the flow's own slew check on the extracted database (not
the sign-off) found the input of ``axi_awaddr[8]`` fixed and three pins of
one rerouted net over the limit: net3737 (place3737, a BUFx2, five loads,
at the east SRAM's edge) at 378.1, 359.5 and 326.1 ps, where it had met the
limit before the ECO's route. The kept ECO routes that net the same way.

A second ECO stage that sizes on the first ECO's own extracted wires was
tried on the kept ECO's database (its script is not kept): it sized
place3737 to BUFx4 in two rounds and took 26 nets off their wires, but its
detailed route in a session of its own reported 321 and then 159 violations
in its first two passes (of the 159, 113 in the spine away from the SRAMs,
109 of them M1 and M2 spacing; the twenty of those read were at clock-tree
cells and their rails) and ran 35 minutes on one thread in its third pass
without a result. It was stopped, and the final files are the kept ECO's.

Final files of the kept ECO (``make build/bpa_top/final.gds``): 22,559
cells, 3,062.0 um2 of cells; the flow's own final timing reads +4.5 ps setup
at SS and +2.9 ps hold at FF.

``signoff run signoff/bpa_top.toml --record`` on these files (flow at
a020cbf, build/signoff/bpa_top_full, 35 minutes at -j 8
beside other runs) ended in SIGNOFF OPEN: 25 checks passed, and routing,
drc, lvs and electrical are open. Against the first ECO:

====================== ============================== ==============================
sign-off figure        first ECO                      second round
====================== ============================== ==============================
routing                85 entries                     35 entries (the router's 35)
drc, besides M4.W.3    17 markers                     13 (4 M6.AUX.3, 8 M6.S.1,
                                                      1 V5.S.1-2-3)
drc M4.W.3 ('tool:')   9,412                          9,668, all on nested SRAM pins
lvs shorts             23                             9
electrical             29 pins at SS, 2 at TT, 1 FF   3 pins at SS, none at TT, FF
setup at SS            +5.5 ps                        +4.6 ps
hold at FF             +2.5 ps func, +3.0 ps shift    +4.0 ps func, +3.6 ps shift
drop VDD_AON, VSS,     1.70%, 1.56%, 1.41%            1.71%, 1.62%, 1.44%
VDD_BA (2.1%)
cell area              3,060.9 um2                    3,062.0 um2
====================== ============================== ==============================

The three slew misses are the pins of net3737 that the ECO's route lengthened
(0.378 ns at place3733/A). The drop on VSS rose by 0.06 points with the
u_part2 feed strap 1.48 um from its middle, and stays under the limit. The
worst VSS drop is at u_part2's middle (11.3 mV).

Own checks on the same files: ``make final-checks`` passes (SLVT: top
5.35%, 1,208 of 22,559 cells; chip 16.54% of 130,227; clamps 17 of 17),
``make sim-scan`` passes (ten chains, 0101 and 0011, 2,253 shift cycles,
``pwr_ba_req`` high throughout), ``make wells`` finds all 1,335 n-wells tied
and ``make nested-drc`` places all 9,668 M4.W.3 markers on the nested SRAMs'
supply pins. ``make flat-timing`` (partitions of run C), which now also
reads every pin's slew against the libraries' limit:

====== ====== ========== ========== =========== =========== ========== ==========
mode   corner setup WNS  hold WNS   hold fails  slew over   in parts   worst slew
====== ====== ========== ========== =========== =========== ========== ==========
func   slow   +4.6 ps    +14.2 ps   0           104         101        628.4 ps
func   fast   +208.2 ps  -0.1 ps    1           41          41         570.0 ps
baoff  slow   +4.6 ps    +14.2 ps   0           104         101        628.4 ps
baoff  fast   +208.2 ps  +4.0 ps    0           41          41         570.0 ps
shift  slow   +621.1 ps  +5.7 ps    0           104         101        628.4 ps
shift  fast   +727.3 ps  -0.1 ps    1           41          41         570.0 ps
====== ====== ========== ========== =========== =========== ========== ==========

Flat timing is not met: one hold path misses by 0.1 ps at FF in func and
shift, from ``u_part1/u_bus.pb_rdata[10]`` through its clamp into
``g_channel[1].u_clamps.data_q[12]`` (the sign-off's top-level run, with the
partition's view, reads +4.0 ps for the top). It was +0.8 ps after the first
ECO. The slew column is new. Inside the partitions 101 pins are over 0.32 ns
at SS, worst 0.628 ns at ``u_part3/hold3776/A``: the partitions' input hold
buffers, behind the top's long nets to the partitions' pins. Neither level's
run sees them: the partition's Liberty view puts no limit on its pins, and
the partition's own run drives its inputs from a BUFx4 with no wire. On the
first ECO's final files the same count was 194 pins (165 inside the
partitions, worst 0.567 ns at ``u_part3/hold2786/A``; one session, func at
SS). A limit on the view's input pins, or a top repair that counts the wire
inside the partition, is needed; neither is done.
