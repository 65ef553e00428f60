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

The clamp check (runs/own-checks.rst) found 134 hold buffers between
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
(runs/own-checks.rst).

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
