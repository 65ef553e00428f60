Physical design
===============

Partition floorplan
-------------------

The channel partition ``bpa_part`` is hardened once and placed four times in
one row south of the top's spine. Its outline therefore answers two needs:
its own area at 53% utilization, and the top's shape. With four partitions of
width w, three 10 um channels and a spine of 47 um, the top is a 2:1
rectangle only when the partition height is h = 2w - 32 um. Setting
w x h = A, the synthesized area over 0.53, gives

    w = (32 + sqrt(1024 + 8 A)) / 4

We size the outline once, from the first synthesis, and keep it, because the
top's floorplan is built on it. w is rounded up to a multiple of 2.16 um (40
sites and 45 M5 tracks) and h up to whole rows. The core stops one row
(0.27 um) short of the north and south edges and one site (0.054 um) short of
the east and west edges, so that the outer supply rails and their vias stay
inside the outline. If the rounded core were still more than 53% full, w would
grow by another 2.16 um.

======================================== ==============
item                                     value
======================================== ==============
standard cells at first synthesis        25,236
standard-cell area (um2)                 3,046.8
SRAM area, LEF outlines (um2)            2,896.7
A = (cells + SRAMs) / 0.53 (um2)         11,214
w from the rule (um)                     83.31
w rounded up (um)                        84.24
h = 2w - 32, rounded up to rows (um)     136.62
utilization of the placed core (P4)      53.1%
======================================== ==============

The first synthesis is the one at 11 taps, the filter length that the
specification's section RRC filter derives from the cell counts. Multipliers
are Booth-encoded (``-booth`` in synthesis), which took the slow-corner slack
of the 15-tap netlist from -144 ps to +62 ps before placement for 4% more
area.

For the top this gives a die of 4 x 84.24 + 3 x 9.936 = 366.768 um by
183.384 um (channels in the section Top floorplan), and a spine of
183.384 - 136.62 = 46.764 um, which holds the 42 um ping-pong
SRAMs.

One 2.16 um step of w changes the core area by about 6%, or 3 points of
utilization. The floorplan check therefore fails once the synthesized netlist
moves more than 3 points away from 53%, and the outline is then sized again
from the new area (``sizing_area`` in the floorplan script).

SRAMs
~~~~~

The four SRAMs stand on the south part of the partition, so that the north
band along the ports is free for the input registers and the filter. No SRAM
is rotated. All fakeram pins are on the left edge of the LEF (M4), so the
orientation decides which way they face.

=============== ================= ============== ============ ==================
SRAM            master            size (um)      orientation  place
=============== ================= ============== ============ ==================
mask            fakeram_256x128   16.72 x 84.0   MY           west core edge,
                                                              pins face east
sum bank 0      fakeram_256x64    16.72 x 42.0   R0           east core edge,
                                                              pins face west
sum bank 1      fakeram_256x64    16.72 x 42.0   R0           stacked on bank 0
                                                              with 1.08 um gap
history         fakeram7_64x28    14.63 x 6.0    R0           centred, 4.32 um
                                                              above the banks
=============== ================= ============== ============ ==================

The mask and the sum banks face each other across a 52.5 um channel, where the
integrator, the sum store and the partition bus sit between their pins. The
history SRAM is between the filter in the north band and the integrator, which
are the ring's writer and reader. Rows end 2 um short of every SRAM, so no cell
stands in front of its pins, and the macro power grid has room to land on its
M4 rails. Note that these pins need hold buffers once the clock tree is built
(about five per input), which is why the keep-out is no wider.

Taps and endcaps (``TAPCELL_ASAP7_75t_L``) are placed by ``tapcell`` at a
25 um distance, which keeps every cell within the kit's 30 um of a tap,
including the short rows beside the SRAMs.

Pins
~~~~

All 473 signal ports are on the north edge, which faces the top's spine. They
are placed on M5 by the pin placer after a first global placement, at least
two tracks apart and between the M5 power straps, so each pin lands above the
logic it serves. ``clk`` gets no special place, because the top drives it from
the spine like any other input. The supply pins are the M6 straps.

Scan
~~~~

Yosys maps every flop to ``DFFHQNx1`` to ``DFFHQNx3`` (``DFFHQx4`` has no scan
twin and is excluded). The scan stage replaces each by the ``SDFH`` flop of the
same drive and flavour and ties its SE to ``scan_en``. After global placement
the flops are split by x into two equal halves, one chain each. A chain runs
down the west half of its share and back up the east half, so both ends are at
the north edge next to ``scan_in`` and ``scan_out``. The scan flop has only QN,
so every stage of a chain inverts, and a chain of even length passes its
input unchanged. The routed netlist of run C has two chains of 1,128 flops.
Each chain runs from a top port to a top port through the partition's own
pins, so no chain crosses a clock tree of the other level and none needs a
lockup latch.

Vt mix
~~~~~~

Synthesis maps to LVT, RVT and SLVT, with LVT first, so flops, taps and buffers
are LVT. Repair after placement and after the clock tree sizes cells but does
not swap their Vt. Only the repair at global route may. The floorplan check
holds SLVT to at most 28% of the cells (taps excluded). The latest netlist has
27.0% SLVT after synthesis, 21.5% after placement, where the repair buffers are
LVT, and 19.0% in the final layout, where the hold buffers are LVT too. A
timing fix that maps more logic to SLVT must still be checked against the
limit.

Partition power grid
--------------------

The partition is on VDD_BA, and in its own layout the supply nets are VDD and
VSS. The grid is M1 and M2 rails under every row, M5 straps upright and M6
straps across, with the M6 straps as the block's supply pins. The top lands
its M7 straps on them. Over each SRAM the core's M5 straps are replaced by
wider ones of the SRAM's own grid.

===== ========== ========== ========== ======================================
layer width (um) space (um) pitch (um) use
===== ========== ========== ========== ======================================
M1    0.018                 0.54       rails, one per row edge
M2    0.018                 0.54       rails over M1
M5    0.12       0.072      3.24       core straps
M5    0.216      0.072      0.576      SRAM straps, over each SRAM only
M6    0.288      0.096      7.02       straps and supply pins
===== ========== ========== ========== ======================================

The strap pitch comes from the narrowest SRAM. Each SRAM takes its supply on
horizontal M4 rails (eight of each net on the 14.63 um history SRAM). At
least two M6 straps of each net must cross that SRAM, so their pitch is at
most 7.3 um, rounded down to whole row pairs (7.02 um). The core's M5 runs at
half that pitch.

Sign-off's IR check is fed at the M6 pins and adds each SRAM's load (4 mW for
the 256 x 128 mask SRAM and 0.8 mW for the 64 x 28 history SRAM in the
workload) at one point, the SRAM's centre, from where it spreads over all of
the SRAM's M4 rails. The SRAM grid therefore puts a
VDD strap over the centre and the VSS strap next to it, and repeats the pair
every 0.576 um. At 0.216 um the straps get full bar vias (16 cuts to each M4
rail and 32 to M6, against two to M4 for a 0.12 um strap). pdngen counts the
strap offset from its own origin, so the script logs the distance from each
SRAM's centre to the nearest strap of each net. It must stay at 0.06 um for
VDD and 0.228 um for VSS, as it is for all four SRAMs now.

The core's M5 pattern is shifted in M5 track steps (0.048 um) until a strap
pair ends just inside the row end west of every SRAM, which is where the
SRAM's clock buffer is placed. With the current floorplan the offset is 0 um
and no such row end is more than 0.29 um past a pair. The SRAM grids have no
halo, so that the core straps beside an SRAM still reach these row ends.

Both rules come from the IR check. With the core's 0.12 um straps over the
SRAMs, the nearest VDD strap was 0.52 um from the history SRAM's centre, and
the check found 6.54 mV at that SRAM. Of this, 1.96 mV was in the M4 rails,
3.24 mV in the two-cut M4 to M5 vias and 1.34 mV in the M5 to M6 via, while
the M6 strap above is itself a pin. The SRAM's clock buffer, 3.1 um of rail
beyond the last strap pair, saw 2.65 mV. The partition's share is 0.3% of the
supply (2.1 mV). With the SRAM straps, about 0.9 mV is left in the M4 to M5
vias and 0.75 mV in the M5 to M6 vias at the centre.

======================== ============== ============== ==============
grid over the SRAMs      VDD SRAM (mV)  VDD cell (mV)  VSS SRAM (mV)
======================== ============== ============== ==============
core M5 at 7.02 um       10.7           4.1
core M5 at 3.24 um       6.54           2.65           6.29
SRAM straps              1.64           1.34           1.60
======================== ============== ============== ==============

Partition constraints
---------------------

``constraints/bpa_part.sdc`` serves both sign-off modes, chosen by
``SIGNOFF_MODE``, and a third mode for the flow when that variable is not set.
Units are ps and fF.

====== ========================= ================================ =========================
mode   clock on ``clk``          case analysis                    port budgets against
====== ========================= ================================ =========================
func   clk_core, 888.9 ps        ``scan_en`` = 0                  clk_core, and clk_cfg for
                                                                  ``cfg_*`` and ``st_*``
shift  tck, 20 ns                ``scan_en`` = 1                  tck
flow   clk_core, 888.9 ps        none                             as func
====== ========================= ================================ =========================

The flow mode leaves ``scan_en`` free so that the chain paths get hold repair
along with the function. Its setup is cut there, because it changes only at
tck's period and is signed off in shift mode.

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Cell and net
delays are derated by 5% early and late. The SRAMs have only a typical view,
so their cell delays get 10%.

Port budgets
~~~~~~~~~~~~

Each side of a partition port gets 55% of the period outside the partition,
counted from the mean clock arrival at the partition's registers (the
``at_mean_arrival`` reference of the sign-off tool). The partition keeps the
other 45% for its own register and wire at the port. Minimum delays are 0, so
a port's hold is checked against the mean arrival itself.

========================================== ========= ========= =============
ports                                      clock     max (ps)  min (ps)
========================================== ========= ========= =============
``rst_n``, ``smp_*``, ``trig_*``,          clk_core  488.9     0
``ctl_*``, partition bus inputs,
``rd_en``, ``rd_addr``, BIST inputs,
``scan_en``, ``scan_in``
``pb_ack``, ``pb_err``, ``pb_rdata``,      clk_core  488.9     0
``rd_sum``, ``bist_fail``, ``scan_out``
``cfg_*``                                  clk_cfg   488.9     0
``st_*``                                   clk_cfg   488.9     0
every port in shift mode                   tck       11,000    0
========================================== ========= ========= =============

The ``cfg_*`` inputs are launched by the top's register file on clk_cfg, and
the ``st_*`` outputs are read by it, so they are timed against a virtual
clk_cfg of 1,777.8 ps that is edge-aligned with clk_core. A virtual clock
reaches no register, so once the tree is built it is given the mean insertion
delay of clk_core as its latency, and both clocks see the same edge at the
boundary. The budget is 55% of the clk_core period, because a clk_cfg edge is
captured by the next clk_core edge.

The outputs carry 4 fF, the clamp's AND2 input and about 20 um of wire in
the spine. The inputs have a boundary slew budget of 200 ps at SS
(specification, Partition boundary). The flow times every data input with
that input transition, and the sign-off modes drive the inputs with a
``BUFx4_ASAP7_75t_L``, as the sign-off's own port table does. The sign-off
asks for a driving cell on every input. The session that writes timing views
sets ``timing_view`` to 1 and leaves every driver out, because
``write_timing_model`` would add its delay to every arc, and it writes 200 ps
as each input pin's ``max_transition`` into the views, so the top's repair
holds the budget at the pins.

In run C the inputs went from the pin to loads anywhere in the partition,
many of them hold buffers, and flat timing of T6 found 101 of those loads
over the library's 320 ps slew limit at SS (worst 0.628 ns at
``u_part3/hold3776/A``). The top's repair saw only the pin's capacitance, and
the partition's own run saw a BUFx4 at the pin.

Partition clock tree and routing
--------------------------------

After placement the partition goes through five more OpenROAD stages. Each
reads the database of the stage before it and writes its own under
``build/bpa_part``, so any stage can be run again alone.

============== ================================ ===================================
stage          script                           what it does
============== ================================ ===================================
cts            ``flow/part/cts.tcl``            clock tree, port buffers, setup
                                                and hold repair, legalization
global_route   ``flow/part/global_route.tcl``   global route, repair on its
                                                parasitics, incremental route
route          ``flow/part/route.tcl``          detailed route
fill           ``flow/part/fill.tcl``           filler cells
final          ``flow/part/final.tcl``          final database, DEF, netlist,
                                                SPEF, abstract LEF
============== ================================ ===================================

The GDS is streamed from the final DEF by KLayout with the platform's layer
map (``make -f flow/part.mk part-gds``), and the timing views are written by
``flow/part/views.tcl`` (``part-views``). ``part-timing`` times the final
layout in each sign-off mode at each corner, one session apiece, as sign-off
does.

Clock tree
~~~~~~~~~~

The only clock port is ``clk``. It drives 2,256 flops and the clock pins of
the four SRAMs. The tree is built by ``clock_tree_synthesis`` with the slow
corner as the command corner, a ``BUFx12`` root and ``BUFx4``, ``BUFx8`` and
``BUFx12`` in the tree. The platform estimates clock wires at 51 ohm/um, while
the tree is routed on the upper layers, so we estimate it with M5's
resistance (``set_wire_rc -clock -layer M5``). With sink clustering the
builder made 244 clusters and a tree of 297 buffers, five deep on every path.

The builder would put the SRAMs on a macro tree of their own and clock them
well ahead of the flops. We take their clock pins off the net before the tree
is built. Afterwards each SRAM gets its own copy of the nearest leaf buffer,
driven from that leaf buffer's input net. An SRAM clock pin is 25 fF, about
fifty flop clock pins, so it is not hung on a leaf net directly. The SRAMs
then see the flops' insertion delay plus one heavier load.

The insertion delay is measured by the flow at every register clock pin. The
table gives the figures after the tree (placement estimate) and on the final
extracted layout, with the SDC's driver on ``clk``.

========================= ========== ========== ========== ========== ==========
point                     corner     min (ps)   mean (ps)  max (ps)   skew (ps)
========================= ========== ========== ========== ========== ==========
after the tree            slow       212.9      219.6      229.2      16.4
after the tree            fast       126.8      130.6      137.1      10.3
final layout              slow       192.9      199.2      208.9      16.1
final layout              fast       113.2      117.9      124.4      11.2
========================= ========== ========== ========== ========== ==========

The SRAM clock pins arrive 12 to 18 ps after the flops' mean at the slow
corner. The worst clock pin slew is 28 ps at the slow corner, against
sign-off's limit of 60 ps at the typical one.

Timing repair
~~~~~~~~~~~~~

Once the tree is built, the SDC is read again with ``clock_tree_built`` set.
The port budgets then count from the register nearest the mean clock arrival.
Note that the SDC also measures clk_core's mean insertion delay when it is
read and gives it to the virtual clk_cfg as latency. It must therefore be read
after the parasitics are estimated or read. Read before them, it gave clk_cfg
76 ps instead of about 117 ps at the fast corner.

That latency is one number, so in a session with both corners it can be
right at one corner only. We repair setup with the slow corner's latency and
hold with the fast corner's, the side that binds at each. The ``cfg_*`` hold
paths at the slow corner then see a launch about 80 ps early and get more
hold buffers than they need. They are static, so this costs area but no
power to speak of.

Hold is repaired to 15 ps at the flow's estimate. This covers the gap to
sign-off's extraction and leaves the top a few ps for its own view of the
block. Setup is repaired with a 10 ps margin. The tree stage inserted 1,854 hold
buffers and global route 94 more. Hold binds on the input ports, whose
minimum delay is 0 at the mean arrival, and on the scan paths between
neighbouring flops.

Every data input gets a ``BUFx2`` next to its pin at the tree stage (289
ports in run D), and the net from the pin to it is marked dont-touch, so that
the hold buffers that repair adds come after it and the top's wire ends on
one small input. Sign-off wants a buffer at each port, and timing repair is
told not to remove buffers. Run D's tree stage inserted 1,525 hold
buffers, against 2,154 in run C.

Cells go to SLVT only in the repair at global route, where sizing alone left
the filter's multiplier paths a few ps short. SLVT is 18.8% of the cells
in run E's final layout, well under the 28% limit.

The electrical repair at placement and at global route has a fanout limit
of 20 (``max_fanout`` in the platform script); three nets of run E still had
more loads after global route (63 at most), none of them over the slew
limit. Without the limit,
repair left long nets with one strong driver, and the router lengthened them
past the slew limit: run D3's scan-enable net ``net36``, a BUFx24 with 57
loads over about 30 x 30 um, gave 49 SE pins 0.377 ns at SS against
0.32 ns. With the limit, run E's placement stage split 416 nets with 758
buffers, and its ECO found no pin over 300 ps at either corner (run record
Closure: partition run E, top T8).

Routing
~~~~~~~

Signals and the clock are routed on M2 to M6, with a global-route capacity
adjustment of 0.25 on every layer. Global route has no overflow (19.3% of the
resources used), and detailed route ends with no violation. The rows are then
filled with plain ``FILLER`` and ``FILLERxp5`` cells in all three flavours,
because a filler must match the implant of its neighbours. Decap cells are
left out, because their M1 can come too close to the routed pin vias.

Views for the top
~~~~~~~~~~~~~~~~~

=================================== ==============================================
file                                content
=================================== ==============================================
``build/bpa_part/final.odb``        routed and filled database
``build/bpa_part/final.gds``        layout, SRAMs as empty cells
``build/bpa_part/final.v``          netlist without taps and fillers
``build/bpa_part/final.spef``       extracted parasitics
``views/bpa_part.lef``              abstract
``views/bpa_part_slow.lib``         timing model at the slow corner
``views/bpa_part_fast.lib``         timing model at the fast corner
``views/insertion_ps.txt``          clock insertion delay at both corners
=================================== ==============================================

Each Liberty view is written in a session with only its own corner loaded,
because with both loaded the fast view gets the slow clock-to-output. The
views are written in the flow's mode, so the scan arcs are in them, and
without the SDC's driving cell, which ``write_timing_model`` would add to
every arc. The clock insertion delay is measured in the same sessions, from
the ``clk`` pin to the register clock pins, so it is the delay that the views
hold.

========== ========== ========== ==========
corner     min (ps)   mean (ps)  max (ps)
========== ========== ========== ==========
slow       171.1      177.4      187.1
fast       108.1      113.3      120.3
========== ========== ========== ==========

The top delivers ``clk`` to each partition early by the mean at each corner.

Planned and synthesized size
----------------------------

The block was planned at 114,000 cells, 25,000 for each partition and 14,000
for the top. At synthesis the partition has 25,375 standard cells (run C) and
the top 19,017 (T6, with the four partitions and the two ping-pong SRAMs as
six more instances), so the whole block has 19,017 + 4 x 25,375 = 120,517,
or 6% over the plan. The partition is within 2% of its estimate, because the
filter length was chosen for it (specification, RRC filter). The top is 36%
over, and the table shows where its cells are.

The synthesized netlist (build/bpa_top/synth.v) is flat, and only about
4,200 of its cells keep hierarchical names (the flops, the clamps and the
clock gates). We counted every other cell with the unit whose flops or named
nets it drives, following its fan-out, and the few cells that drive only
ports or partition pins with the unit that drives them. Counting by fan-in
instead moves up to 500 cells between the divider, the stream and the
clamps, so a row is good to about that, while the total is exact. Area is
the cells' Liberty area.

=========================================== ====================== ======= ====== =========== ==========
unit                                        module                 cells   flops  buffers and area (um2)
                                                                                  inverters
=========================================== ====================== ======= ====== =========== ==========
register file                               bpa_regfile            5,876   889    2,043       701.3
dB conversion                               bpa_db_conv,           3,201   401    524         403.4
                                            bpa_log2_table
divider                                     bpa_divider            2,717   484    497         365.5
result stream                               bpa_stream_out         1,758   319    323         223.5
readout control and packing                 bpa_readout            1,375   300    297         181.3
clamps and capture flops                    bpa_clamp_bank,        1,225   596    24          228.0
                                            bpa_clamp
partition bus master                        bpa_pb_master          697     93     223         78.5
AXI4-Lite slave                             bpa_axi_slave          460     110    117         60.7
commands                                    bpa_command            323     76     61          43.4
TAP                                         bpa_tap                302     105    81          56.5
ping-pong buffer and its BIST collar        bpa_pingpong           297     4      55          28.6
sample registers                            bpa_sample_regs        275     134    135         45.5
power sequencer                             bpa_seq                248     42     49          31.6
memory BIST controller                      bpa_mbist              236     38     53          29.4
clock muxes and gates, reset synchronizers  bpa_clk_rst            23      6      10          4.4
test_mode inverter, tie of scan_out[9:8]    bpa_top                4       0      3           0.2
total                                                              19,017  3,597  4,495       2,481.8
=========================================== ====================== ======= ====== =========== ==========

The largest part is the readout's arithmetic. It converts one bin per cycle
to hold the readout goal of 1.02 cycles per bin, so the division and the dB
conversion are pipelined in full. The divider has 12 stages, each comparing
the partial remainder with d, 2d and 3d at once, and the dB conversion has
nine stages with the LOG table (256 entries of 25 bits) in logic and two
products. Together they hold 5,918 cells, 31% of the top.

Almost a quarter of the top's cells are buffers and inverters. The kit's DFFHQNx1
has only an inverted output, and 1,938 of the 2,286 inverters sit directly
on a flop's output. The synthesis script (ABC's speed script) also splits
nets of high fan-out into buffer trees of ten loads. The register file alone
holds 1,258 buffers, which carry its decoded address and write data, its
write enables and its synchronous reset to its 889 flops and its read
multiplexer. Those flops hold the 704 configuration bits of the four
channels, the timeout and interrupt registers, the decoded access and the
two registered words of the read multiplexer.

Every partition output bit passes a clamp and, except the scan outputs, a
capture flop, which gives 604 AND2 clamps and 596 flops. BIST and scan add
little. The BIST controller has 236 cells, and the ping-pong collar is part
of that buffer's 297. The top's two chains are stitched after global
placement by swapping DFFHQNx1 flops for SDFHx1 (3,481 of the 3,482 in the
final netlist), so scan adds no cells. The count then grows to 22,559 after
the ECO, mostly with the clock tree's and the repairs' buffers (4,530 BUFx2
against 2,164 at synthesis), and stays under the top's limit of 28,000.

Top floorplan
-------------

The top ``bpa_top`` is a 2:1 die with the four partitions in one row along
its south edge and the spine, which holds all of the top's own logic, along
the whole north edge. The floorplan script reads the partition's outline from
its abstract and derives everything else from it, so a new partition size
moves the die, the spine, the pins and the bumps together.

================================= ==================== ==========================
item                              rule                 with 84.24 x 136.62
================================= ==================== ==========================
partition ``u_part0`` to ``3``    from its abstract    84.24 x 136.62 um
channel c                         widest multiple of   9.936 um
                                  0.432 um up to 10 um
die width                         4 w + 3 c            366.768 um
die height                        width / 2            183.384 um
spine height                      die height - h       46.764 um
partition origins (x)             k (w + c)            0, 94.176, 188.352,
                                                       282.528
ping-pong SRAMs                   pin columns 20 um    pin columns at x =
                                  apart at the centre, 174.670 and 193.366,
                                  then moved clear of  y = 138.960
                                  the M5 straps
================================= ==================== ==========================

The channel is a multiple of 0.432 um, the least common multiple of the site
width (0.054 um) and the M5 track pitch (0.048 um), so every partition origin
lies on both grids and the partition's M5 pins on the top's M5 tracks. With
10 um channels the origins of ``u_part1`` and ``u_part2`` fell a third of a
track off, and the router's pin access found no access point for
``bist_addr[0]`` on either of them.

The partitions stand at y = 0, unrotated, so their ports face the spine. The
core is the whole die, but rows exist only in the spine. The first row starts
two rows (0.54 um) above the partitions so that its rail clears their edge,
and the last one ends 0.54 um below the north edge, which leaves 169 rows.

The two ping-pong SRAMs (``fakeram_256x64``, 16.72 x 42 um) sit at the centre
of the spine, below the result pins and vertically centred in its rows. The
west one is mirrored (MY) so that the pins of both face a 20 um logic channel
between them. The readout writes and the stream reads both halves, so their
address, data and hold buffers meet in that one channel, straight under the
result pins. The east SRAM's pins stand on the same phase of the M3 and M5
tracks (0.144 um) as the west one's had on the site grid. On the site grid
its pins were a quarter M3 pitch off, and detailed routing found no path into
six of them (T4).

Each SRAM's pin column then keeps 1.2 um from the spine's M5 straps (a
VDD_AON and a VSS strap every 5.4 um): from its nominal place the column
moves by whole track periods to the nearest clear place. In T5 the west
SRAM's pin column lay under a VSS strap with a VDD_AON strap beside it, and
374 of the router's last violations sat on that column, most of them
involving those straps. Both columns moved toward the channel's centre (the
channel is now 18.7 um), and each SRAM covers fewer of the partition pins
below it. The SRAMs' origin y is a whole number of M4 pitches, which puts the
centre of every M4 pin on an M4 track; in T5 the pins sat 12 nm off their
tracks. Rows are cut 2 um around each SRAM, and taps
(``TAPCELL_ASAP7_75t_R``) go at the row ends and every 25 um.

Pins
~~~~

The north edge carries the capture hub's and the result stream's pins in the
hub's order, on M5. The south edge carries AXI4-Lite at the centre, the
triggers, power handshake and resets to the west, and the TAP and scan pins
to the east, on M7, because the partitions below take M1 to M6.

============== ===== ====================================================
edge           layer west to east
============== ===== ====================================================
north          M5    ``smp0_vld`` to ``smp3_vld``; ``smp0_i[b]`` to
                     ``smp3_i[b]`` for b = 0 to 15; ``clk_core``,
                     ``res_tdata[0]`` to ``[63]``, ``res_tid``,
                     ``res_tlast``, ``res_tvalid``, ``res_tready``,
                     ``clk_cfg``; ``smp0_q[b]`` to ``smp3_q[b]``
south          M7    ``trig_ext``, ``trig_slot``, ``pwr_ba_req``,
                     ``pwr_ba_good``, ``rst_core_n``, ``rst_cfg_n``; AXI
                     in port order from ``axi_awaddr`` to ``axi_irq``;
                     ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
                     ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
============== ===== ====================================================

Both edges use one pitch, 1.664 um (26 M7 tracks), which spreads the 203
north pins over the die less 10 um at each corner. The result group is
centred on the die, and so is the AXI group. Each pin then moves to the
nearest track that is 0.25 um clear of the supply straps on its layer
within 20 um of the edge, so the centre of each group stays within a few
tracks of the die centre. The partitions' M7 straps begin about 1 um in from
the south edge, and a pin beside one had its track blocked and its wire
turned off along the edge into a channel.

A south pin's wire crosses its partition on M7 alone, because there is no
horizontal layer over the partitions below M8. Each port buffer is therefore
put in the spine row nearest its pin, straight above or below it, before
global placement, so that the crossing is one straight M7 wire. No row lies
under the ping-pong SRAMs, so the south pins step out from the centre and
skip the x range of each SRAM and its 2 um halo. Without that, a pin under
an SRAM had its buffer several microns to the side, and the router made the
jog over the partition, where every horizontal track counts as overflow.

Top scan
~~~~~~~~

The top's own flops without an asynchronous reset are swapped to ``SDFH``
flops after the floorplan, all but the TAP's, which runs the test on tck's own
tree. After global placement they are split by x into two halves, the west
one on ``scan_in[8]``/``scan_out[8]`` and the east one on ``[9]``. Each chain
runs out along the upper half of the spine and back along the lower half, in
columns 4 um wide walked down and up in turn, so both ends are at the east end
of its half. T5 has chains of 1,741 and 1,740 flops. The partitions' chains
go from ``scan_in[2n+1:2n]`` straight to partition n and from its clamps to
``scan_out[2n+1:2n]``.

Each of the top's two chains ends on a register named for it in
flow/top/chain_ends.txt: chain 8 on ``u_regfile.cfg_coef[300]`` and chain 9
on ``u_regfile.cfg_coef[301]``. The stitch takes those two flops out of the
halves and puts each last in its chain, wherever the placement has put it,
so the flop that drives each ``scan_out`` is the same in every build. Until
release 1.0 the last flop was whatever flop the walk reached last, which
moved with the placement (``cfg_coef`` in T6 and T8, ``cfg_thr_hi`` in T7,
``core_bin`` in the first build at ab3ff8d and ``u_axi.state[3]`` in release
1.0, which failed the sign-off's crossings check). The rule for the choice:
coefficient bits of the register file are written only over AXI4-Lite while
the channels are idle and are static in every mode in which ``scan_out`` is
read, and these two stood nearest the ``scan_out[9:8]`` pins (138 um) in
release 1.0's layout. The sign-off's crossing entry for ``scan_out`` names
these two registers and no pattern of the top's registers, ``make
chain-entry`` (in CI) fails when the entry names anything else, and
``sim-scan`` fails a netlist whose chains end on other registers. Both
checks' self-tests show the failure: an entry that takes any start point
into ``scan_out``, and an ends file with the two chains swapped.

The flow reads the top's SDC in its own mode, with the functional clocks,
``test_mode`` held at 0 and ``scan_en`` free, so the chain paths are timed
between the functional trees and get hold repair. In T5 the repair reported
3,237 hold buffers inserted at the tree and 142 at global route.

Spine and channels
------------------

The spine is 46.764 um by the full die width. Everything of the top that is
not a partition is placed there: the sample registers under their pins, the
result stream and ping-pong pair at the centre, and each partition's clamps,
their capture flops and its configuration registers in a strip along its
north edge. The sample buses are redistributed along the spine and never
enter the channels.

The strips are made before global placement. For each partition the script
takes the cells on nets that reach only that partition (the clamp AND cells
and the flops behind them, and the flops or inverters that drive its inputs),
leaving out the sample registers and the clock gates. They go in x order
over enough rows for the strip to be a third full, starting one row above the
port buffers, and are held there during global placement. Each cell stands
as near its pin's x as the strip allows at a third full: it takes three
times its width divided by the rows, so that a cell is pushed east past the
cells before it, and back west where the strip ends. Legalization then moves
them by a few microns at most.

Until T5 each cell took its pin's x, clipped to the strip. The strip of
``u_part2`` begins east of the east SRAM's halo, so the cells of all the
pins under that SRAM stood at that one x, over 100% dense. The router left
1,460 of its 2,394 violations in an 8 x 8 um spot there. Spread (T6), the
densest 4 x 4 um bin of the spine after placement holds 69% of cells, against
105% in T5.

========= ======= ========== ======================= ======
partition cells   area (um2) strip x (um)            rows
========= ======= ========== ======================= ======
u_part0   868     171.6      0 to 84.24              23
u_part1   867     171.4      94.18 to 155.95         31
u_part2   866     171.2      212.09 to 272.59        32
u_part3   867     171.3      282.53 to 366.77        23
========= ======= ========== ======================= ======

The strips of ``u_part1`` and ``u_part2`` stop 2 um short of the SRAMs
(run T6).

The 9.936 um channels between the partitions are for routing only. Each holds a
hard placement blockage over its full height, and the spine's M5 and M6
straps are kept out of it while the grid is drawn. The channels are at
x = 84.24 to 94.176, 178.416 to 188.352 and 272.592 to 282.528 um.

The synthesized top has 19,324 cells in about 2,510 um2 of standard cells
(partitions black boxed, SRAMs not counted), against 14,800 um2 of spine rows
outside the SRAMs, so the spine starts at about 17% utilization. The global
placement targets a density of 0.6.

Spine congestion
~~~~~~~~~~~~~~~~

The ping-pong SRAMs obstruct M1 to M4 over 42 of the spine's 46.76 um, so
across their 2 x 16.72 um only M6 runs horizontally, besides about 4.8 um of
M2 and M4 above and below them. Everything that joins the west half of the
spine to the east half crosses there. The global router gave a gcell over
an SRAM a horizontal capacity of 6 tracks against about 26 elsewhere in the
spine, and on the first placement of this outline nearly every such gcell
was 3 over. The rest of the overflow was the same traffic detouring into
the gcells over the partitions, which have no horizontal capacity at all.

Counting nets whose pins lie on both sides of the west SRAM gave about 800
at the first placement. Most came from two groups:

- The clamps and capture flops of ``u_part0`` and ``u_part1`` had been
  pulled to the centre, next to the readout and bus master that read them,
  so their inputs and the configuration registers' outputs crossed the SRAM.
- The register file read the configuration and status back through one
  multiplexer that selected the channel first (``cfg_coef[dec_chan]``,
  ``st_*[dec_chan]`` in ``bpa_regfile``), so all 255 configuration and
  status bits of every channel had to meet in one place. Wherever that
  multiplexer sat, about 510 of them crossed each SRAM.

The register file now picks the field within each channel first, so only 32
bits of each channel come together at the read multiplexer. That change
alone took the overflow at placement from 740 to 123 (last row of the table
below). The flow fixes the first group and gives the crossing more tracks:

- The partition strips above keep each partition's own logic at its pins.
- M6 keeps all of its tracks in the global router (layer adjustment 0,
  against 0.10 on the other layers), because over the SRAMs its wires only
  pass through and need no vias there.
- Every other M6 strap pair of the spine's grid is cut over each SRAM, which
  gives M6 about 6% more tracks there.
- The south pins skip the SRAMs, as described under Pins.

The global route of the placed top, in the stage that places it:

=================================== ========= ===== ===== ===== ==========
run                                 overflow  M2    M4    M6    WNS slow
=================================== ========= ===== ===== ===== ==========
old outline, stand-in views         9,819     1,119 3,882 4,813
new outline, first placement        14,059                      -4.4 ps
partition strips, M6 at 0.10        6,366     817   2,901 2,643 +11.4 ps
M2 to M7 at 0.10, M6 at 0           1,243     170   389   684   +25.3 ps
M6 straps cut, south pins off the   220       30    79    111   -33.6 ps
SRAMs
same, netlist of the later RTL      839       107   512   220   +27.1 ps
same, 9.936 um channels             740       175   235   330   +8.8 ps
register file reads the field first 123       31    0     92    +18.6 ps
=================================== ========= ===== ===== ===== ==========

The first two rows used 0.25 on M2 to M7 and had no strips. The second
row's total is summed from its congestion report, which gives no split by
layer. Setup slack is at the slow corner with ideal clocks. The rows up to
the fifth used interim partition views, abstracts and timing models written
from the partition's own databases, and the last three its released views.
The fifth to seventh rows run the same scripts on slightly different
netlists and outlines, so 220 to 840 is the spread of the placement itself.
Up to the seventh row what is left lies over the two SRAMs, where a gcell
has 9 M6 tracks against a demand of 10 to 12. With the new read multiplexer
nearly nothing is left there. The 123 overflows of the last row lie along
the south edge under the partitions, within 10 um of the die edge, on the
AXI nets (``axi_wdata``, ``axi_rdata``, ``axi_rresp``), which run along the
edge from their pins to the channels. The same netlist placed on the
partition's previous views gave 77, in the same place. The fifth placement lost setup slack on
``res_tready``, which fans out to the enables of all 64 ``res_tdata`` flops
spread under their pins. The repair after the clock tree took that back.

Those south-edge overflows came from M7. Over the partitions the global
router leaves it two or three tracks in each routing cell, and it is the only
vertical layer there, so the 10% adjustment took the last track from some
columns and the wires turned off along the edge into the channels. M7 now
has no adjustment (133 overflows at placement down to none, T4), the south
pins keep clear of the partitions' straps, and tck's pin net, which crosses
``u_part3``, takes the default rule instead of the tree's double spacing (225
overflows at global route down to 74, T4). What is left lies over the two
SRAMs on M6.

The nets from each partition output to its clamp are kept from every repair
(dont-touch). A buffer there would sit on VDD_AON with a floating input while
VDD_BA is off, and the hold repair had put 134 on them in T3.

Top power grid and bumps
------------------------

The top is on VDD_AON, the partitions are on VDD_BA, and VSS is shared. In
the spine the top has the partition's own grid (M1 and M2 rails, M5 and M6
straps). Over the whole die it adds M7, M8 and M9 straps for both rails.

===== ======= ======== ======== ======== ===============================
layer width   spacing  pitch    offset   use
===== ======= ======== ======== ======== ===============================
M1    0.018            0.54     0        rails, spine rows
M2    0.018            0.54     0        rails over M1
M5    0.12    0.072    5.4      0.3      spine straps
M6    0.288   0.096    5.4      0.513    spine straps
M7    0.544   4.456    10.0     1.0      straps, onto the partitions' M6
                                         pins and the spine's M6
M8    1.6     3.4      10.0     derived  spine edge midway between two
M9    1.6     0.9      5.0      derived  pairs centred on bump columns
===== ======= ======== ======== ======== ===============================

Offsets are to the first strap's centre, VDD first. The M9 pairs sit with
VDD at a bump column minus 1.25 um and VSS at plus 1.25 um, so every 16 um
bump footprint covers three straps of each net. The M8 offset puts the spine
edge midway between two M8 straps, 2.5 um from each. Vias between M6 and M7
use a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um,
because pdngen's default arrays break the kit's via spacing there.

pdngen draws one grid on VDD_AON and VSS, with the partitions' VDD pins
joined to VDD_AON while it runs. The script then hands every VDD_AON shape
south of the spine edge (y = h) to a new net VDD_BA. The M7 and M9 VDD straps
that cross the edge are cut there and resume at the first spine row, 0.54 um
higher, and the partitions' VDD pins move to VDD_BA. So VDD_AON lies only
over the spine, VDD_BA only over the partitions and channels, and VSS is one
continuous grid. ``check_power_grid`` finds each of the three nets in one
piece.

M8 and M9 are not signal layers, so their width costs nothing. M7 is shared
with the south pins' wires, and its straps take 11% of its tracks.

The ping-pong SRAMs' area is laid out in the same stage (``clear_sram_area``
in ``flow/top/grid.tcl``), because M6 is the only horizontal routing layer
across them (see Spine congestion) and the spine's east-west signals fill most
of it there. Two parameters set it:

============================ ======= ==============================================
parameter                    value   meaning
============================ ======= ==============================================
``sram_strap_clearance``     3.0 um  band outside each SRAM side edge with no supply
                                     strap, wider than the 2 um placement halo
``sram_strap_end_margin``    0.3 um  how far the kept M6 pairs run past the
                                     outermost M5 and M7 straps over an SRAM
============================ ======= ==============================================

The spine's M5 straps in the bands are taken out with their vias (one VSS and
one VDD_AON strap in each outer band, none in the pin-side bands). Every other
M6 pair, counted from the SRAMs' foot, is cut over both SRAMs and their bands.
The other pairs are cut over the bands and over each SRAM's side strips beyond
its outermost M5 and M7 straps, so over the west SRAM they run from 160.43 to
173.65 um and over the east one from 194.34 to 206.05 um. The SRAMs' M4 rails
keep the M5 straps over them, and each meets an M6 pair every 10.8 um, whose
pieces meet every M7 strap over the SRAM. No strap ends inside a halo, and
the wires that leave M6 at an SRAM's edge find free M6 over its outer 2.5 to
4 um and across the band.

In T7 the pieces stopped at the outermost M5 straps (161.94 um over the west
SRAM), 0.7 um short of the VDD_AON M7 strap at 160.73 um, so each piece met
only one VDD_AON M7 strap, at 170.73 um. Sign-off read 17.3 mV (2.47%) on
VDD_AON at the west SRAM against 9.9 mV at the east one, whose pieces met
every strap. The floorplan IR run (``make top-ir``, estimated loads) on T7's
floorplan read 8.79 mV at the west SRAM with the old pieces and 6.76 mV with
the new ones.

In T6 the cut pairs ended exactly at the SRAMs' edges and each outer halo had
an M5 strap pair, and most of the route's last violations lay there (Top back
end: scan, routing and the ping-pong SRAM pins). The first trial of the new
area, with only the odd pairs cut over the bands, reached global route with 53
overflows, all on M6 and M4 at the east SRAM's east side (x = 206 to 210 um),
where the strip of ``u_part2`` starts and the wires to its pins under the SRAM
leave M6. With the even pairs kept only over the SRAMs' middles, global route
had none (run record Closure: partition runs D to D3, top T7, section Top
power grid and the ping-pong SRAMs' edges).

Static drop
~~~~~~~~~~~

The stage also adds, before any cell is placed:

* a second M8 strap of each rail halfway between the pairs (0.9 um from its
  neighbours, as on M9), with copies of the M7-M8 and M8-M9 vias of the strap
  beside it. A strap that would get no via (one VSS strap on the top row,
  above the M9 straps' ends) is left out (``add_second_m8``);
* an M7 strap of a rail beside each partition middle that has none within
  1.5 um, on the free M7 place nearest to the middle, 0.3 um from other
  supply straps, with vias to the partition's pins of that rail and to the
  rail's M8 straps (``flow/top/feed.tcl``). The south pins are placed after
  the grid and keep clear of these straps like any other.

T6's sign-off read 2.23% of static drop on VDD_AON, 2.58% on VDD_BA and 2.60%
on VSS against 2.1%, at its own power (160.6 mW, partitions 35.3 mW each).
The sign-off draws each partition's whole current at the partition's middle
on each of its M6 pins, and the nearest M7 strap of a rail lay 3.6 to 4.7 um
from that middle in two partitions for each rail. Single 0.288 um M6 segments
between such a strap and a middle took up to 11 mV of the 18 mV, and outside
the pins the largest currents ran along M8 (up to 4.1 mA in one strap). With
the same straps added by an ECO on T6's route, the sign-off read 1.71% on
VDD_AON, 1.62% on VSS and 1.44% on VDD_BA. T6 drew them in its ECO stage,
which then had to reroute about 4,500 nets, and T7 draws them here.

``check_power_grid`` finds each of the three nets in one piece at the end of
the stage. The M8 straps stand 0.9 um apart over their whole length; the
deck's M8.S.8 asks 1 um there, a rule that the platform's own grids break too
(M9) and that the sign-off does not judge.

Bumps
~~~~~

``flow/top/bumps.tcl`` writes the bump map (``bumps.csv``) from the placed
grid. Sites are on a 50 um grid with the first row on the spine's centre
line. The script tries the first column's x in 10 nm steps and keeps the one
whose 16 um footprints stay inside the die and furthest from the channels
and die edges. It stops with an error when no offset keeps every footprint
off the channels. On this outline the die edges bind, so the columns come out
centred on the die, 0.38 um inside the west edge and 0.388 um inside the east
one, and at least 6.208 um from a
channel. The grid script centres the M9 pairs on the same columns, so a
change of that rule needs both scripts.

========= ====================================================================
item      value with 84.24 x 136.62 um partitions
========= ====================================================================
columns   x = 8.38 + 50k um, k = 0 to 7, two over each partition
rows      y = 160.00, 110.00, 60.00 and 10.00 um
net       VDD where column + row index is even, VSS otherwise. VDD in the
          spine row is VDD_AON, VDD below it VDD_BA.
count     4 VDD_AON, 12 VDD_BA (3 over each partition), 16 VSS
========= ====================================================================

No 16 um footprint overlaps a channel. Pads are not drawn, because M9 shapes
must stay within 2 um. Each rail is fed only at the M9 strap points under its
own bumps: the same script writes ``power_sources.toml``, a
``[power.sources]`` table for the sign-off configuration with three points
(the bump's y and 6 um either side) on each M9 strap of the bump's net under
its footprint.

Note that pdngen trims each M9 strap back to its last M8 via. An M8 pitch
above 10 um leaves the lowest bump row without a strap of its net under it,
and the bump script then stops with an error.

Top constraints
---------------

``constraints/bpa_top.sdc`` serves the three sign-off modes, chosen by
``SIGNOFF_MODE`` (func when it is not set). Units are ps and fF.

====== ==================================== ==================================
mode   clocks                               case analysis
====== ==================================== ==================================
func   clk_core 888.9 ps, clk_cfg (clk_core ``test_mode`` = 0,
       / 2 on its own port), tck 20 ns      ``scan_en`` = 0
baoff  as func                              as func, and every clamp-enable
                                            flop's output at 1
shift  tck                                  ``test_mode`` = 1, ``scan_en`` = 1
====== ==================================== ==================================

clk_cfg is a generated clock of clk_core on its own port, although clk_core
does not reach that port. An early sign-off run on the constraints accepted
it (no constrained or sdc finding on clk_cfg), so the fallback, a clock of its
own listed as related, is not used. The clamp-enable flops are found by name
(``*clamp_en*``). They have an inverted output, so the case analysis sets
QN to 0.

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Cell and net
delays are derated by 5% early and late, and the ping-pong SRAM, which has a
typical view only, by 10%. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs carry 2 fF. All port delays count from ``at_mean_arrival`` of their
clock, with minimum delays of 0.

=============================== ========== ============ ==========================
ports                           clock      max (ps)     reason
=============================== ========== ============ ==========================
``smp*``                        clk_core   355 in       specification
``res_tdata``, ``res_tvalid``,  clk_core   400 out      specification
``res_tlast``, ``res_tid``
``res_tready``                  clk_core   355 in       a hub output like the
                                                        samples
``axi_*``                       clk_cfg    960 in, out  specification
``trig_*``                      clk_core   445 in       specification
``pwr_ba_req``                  clk_core   444.5 out    the regulator is
                                                        asynchronous, so only
                                                        reach matters
``tms``, ``tdi``, ``scan_in``   tck        8,000 in     40% of tck for the chip's
                                                        TAP and scan routing
``scan_out``                    tck        8,000 out    as ``scan_in``
``tdo``                         tck        5,000 out    launched on the falling
                                                        edge, so half of half a
                                                        period
every data port in shift        tck        8,000        every register is on tck
=============================== ========== ============ ==========================

The asynchronous inputs get a bound instead of a budget:
``set_max_delay -ignore_clock_latency`` from the port and no hold check.
``pwr_ba_good`` and ``rst_core_n`` get one clk_core period, ``rst_cfg_n`` one
clk_cfg period and ``trst_n`` one tck period. The crossings between tck and
clk_core (TAP to BIST controller and back) are bounded the same way to one
clk_core period. In func and baoff, ``scan_out`` is false from the functional
clocks, because the chains carry data only in shift mode, which times those
pins. The wire from ``scan_in`` to the chains is bounded there as a crossing
from tck: 40% of tck after tck's mean arrival at its registers, from which
the port's input delay counts, plus one clk_core period, with no hold check.
T6 first had the bound without tck's arrival (681 ps at SS after its tree)
and missed it by 54 ps on wires that are met in shift mode.

The sign-off limits name budgets for the specification's ports only. The
budgets above for ``res_tready``, ``pwr_ba_req``, the TAP and scan pins, the
shift mode and the port driver and load need ``[[timing.port]]`` entries of
their own in the top's sign-off configuration, or its sdc check fails.

Partition port budgets
----------------------

Every partition port is registered at the partition's edge or comes straight
from a flop, so each top-to-partition path is one register-to-register
cycle, shared between the two levels. The first value gives 55% of the period
(488.9 ps) to the top and 45% (400 ps) to the partition. The top's share must
cover its own flop, the wire along the spine, the clamp on outputs, setup and
uncertainty. The longest wires follow from the floorplan.

=========================== ================================= ==========
ports                       far end in the top                wire (um)
=========================== ================================= ==========
``smp_*``                   sample register under the hub's   up to 370
                            pin (Q bits of channel 0 at
                            x = 358 um for ``u_part0``)
``trig_*``                  trigger register                  up to 375
``ctl_*``, ``pb_*``,        command, bus master and readout   up to 235
``rd_*``                    at the spine centre
``bist_*``                  BIST controller                   up to 375
``rd_sum``, ``pb_*`` out    clamp, then readout or bus master up to 235
                            at the centre
``st_*``, ``cfg_*``         register file (clk_cfg)           up to 375
=========================== ================================= ==========

The placed top (with stand-in partition views, see below) measures the
sample bus as the longest case. From the sample register of
``smp3_i[11]`` to the pin of ``u_part3`` the data arrives after 379 ps at the
slow corner, before timing repair: 145 ps of clock-to-output into 16 fF of
wire, and two weak stages of 91 and 136 ps. With 27 ps of uncertainty that is
406 ps of the 488.9 ps, so 55% stands with 83 ps to spare, and timing repair
after the tree will gain more. On the output side the clamp and the wire to
its capture flop took 90 ps after the partition's own pin.

Floorplan IR estimate
---------------------

The top's grid was sized from a static IR run on the floorplan database,
before placement, with the bump map and estimated peak loads
(``make top-ir``). Each net is fed only at the feed points of
``power_sources.toml``, which become the net's only pins (a square of strap
width on M9 at each point). Sheet and cut resistances are the kit's
extraction values in ohms: M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463,
M6 0.380 and M7 0.401 a square, and 17.2 (V1 to V3), 11.8 (V4, V5), 8.2 (V6,
V7) and 6.3 (V8) a cut. The kit gives M8 and M9 none, so they take M7's.

========================== ========= =====================================
load                       mW        where it is drawn
========================== ========= =====================================
each partition             20        its VDD and VSS pins (M6), VDD_BA
each ping-pong SRAM        2.5       its M4 pins, VDD_AON
top logic                  10        spread over the placed cells by area,
                                     at the floorplan the taps of the spine
========================== ========= =====================================

The partition figure is the top of its 15 to 20 mW estimate. The top's logic
figure scales the partition's logic (at most 0.41 uW a cell) to the 19,778
synthesized top cells, which gives 8.1 mW, and rounds it up for the clock tree.
In total VDD_AON carries 15 mW, VDD_BA 80 mW and VSS 95 mW, at 0.7 V.

The straps were chosen from these runs on a trial floorplan of the same
shape (86 x 140 um partitions). M8 and M9 carry no signals and stay wide,
while M7 is shared with the south pins' wires.

====================== ======== ======== ======== =========================
M7 width / pitch (um)  M8 pitch M9 pitch VDD_AON  VDD_BA / VSS (% of 0.7 V)
====================== ======== ======== ======== =========================
0.544 / 10             10       5        1.05     1.27 / 1.26
0.544 / 10             10       10       1.16     1.35 / 1.40
0.544 / 20             10       5        1.23     1.73 / 1.77
0.288 / 20             10       5        1.34     1.92 / 1.94
====================== ======== ======== ======== =========================

The drop to the partitions is set mostly by the M7 straps that feed their M6
pins, so M7 keeps 0.544 um at a 10 um pitch, the first row. An M8 pitch of
20 um failed outright, because M9 straps are trimmed to their last M8 via and
the lowest bump row then had no strap of its net.

On the current floorplan (84.24 x 136.62 um partitions, 366.768 x 183.384 um
die, every other M6 pair cut over the SRAMs) the same run gives:

======== ========== ========= ===========================================
net      drop (mV)  % of 0.7  worst load
======== ========== ========= ===========================================
VDD_AON  8.34       1.19      west ping-pong SRAM, pin at (165.01, 159.95)
VDD_BA   10.20      1.46      ``u_part3``
VSS      10.28      1.47      ``u_part2``
======== ========== ========= ===========================================

VDD_BA and VSS lose about 0.15 points against the old outline (1.31% and
1.30%), and VDD_AON's worst load moved from a spine tap (1.06%) to the west
SRAM. The run was not repeated without the M6 cut, so the share of the
smaller outline and of the cut in that change is not known.

Every rail is within the top's share of 2.1%, with about 0.6 points left for
the load estimates. These are estimates: the partition and top loads are
assumed, the SRAM loads are the requirements' figures, and the partitions
are abstracts of the placed partition, whose supply pins are its M6 straps
at 7.02 um. Sign-off's own IR check on the routed top, with the workload's power,
replaces them.

Top clock tree
--------------

Each partition's registers sit behind its own clock tree, so its ``clk`` pin
must see the edge earlier than the top's registers by the partition's
insertion delay. Only then do registers on both sides of a partition port
see the edge together, which the port budgets assume. The partition's run
gives that delay with its views (``insertion_ps.txt``, the mean arrival at
its registers): 183.8 ps at the slow corner and 118.1 ps at the fast one.

``flow/top/cts.tcl`` builds the trees in these steps:

1. The ping-pong SRAMs' clock pins and the four partition clock gates come
   off ``core_clk`` before the tree is built. Each gate is placed in the
   bottom spine row over its partition's clock pin.
2. The tree builder makes the trees of clk_core, clk_cfg and tck at the slow
   corner, with LVT buffers and the clock wires estimated on M5.
3. Each SRAM clock pin gets a copy of the nearest leaf buffer of the clk_core
   tree, and the partition gates go back on ``core_clk``, ahead of the
   register tree. ``repair_clock_nets`` buffers that root net.
4. Delay chains (``BUFx4_ASAP7_75t_L``) then balance the clocks, each one
   added a buffer at a time until its probe reads the delay wanted. The
   register tree's root (``core_clk_regs``) is delayed until the latest
   partition pin is on time, and each earlier partition pin gets a chain of
   its own. The sample registers' clock gate hangs on the root net like the
   partition gates, so it gets a chain up to the registers' mean too. Last,
   the clk_cfg tree is delayed to clk_core's mean arrival, because the two
   are timed as one clock.
5. The TAP's own tree (``tck_regs``) gets a chain ahead of its root buffer up
   to the arrival that every other register has in shift mode, where all of
   them run on tck through the test clock muxes. That arrival is clk_core's
   mean plus the lead of clk_core over tck at the mux inputs, because the SDC
   of the shift mode can't be read in the same session as the functional one.
6. Each first stage of the TAP's synchronizers gets four ``BUFx2_ASAP7_75t_R``
   on its input (see Shift-mode hold below).
7. With ``clock_tree_built`` set, the SDC is read again, so every port budget
   counts from the built tree. Setup is repaired with a 10 ps margin, hold
   at the fast corner with 15 ps, and the cells are legalized.

The trees' wires take the default routing rule (``-apply_ndr none``). The
tree builder's own rule doubles the spacing of the upper levels, and the
flow's estimates, which know no spacing rule, then read those nets' wires 30
to 45% heavier than extraction did. Measured on T7 (flow 6183497) with run
D3's views, clk_core's registers came 50 ps earlier at SS and 25 ps earlier
at FF after routing than at global route (mean 496.0 against 446.3 ps at
SS), tck's 57 ps earlier, and clk_cfg's, whose ruled nets are short, 4 ps
later. Hold had been repaired on the estimate, so T7's route missed hold by
up to 14.7 ps at FF on 149 clk_core to clk_cfg paths, and by 28.7 ps at the
shift mode's input ports, whose budgets count from clk_core's mean arrival
(run record Closure: partition run E, top T8). On T8, with the default
rule, the gap narrowed and did not close: clk_core's registers came 23 ps
earlier at SS (11 ps at FF) after routing and clk_cfg's 13 ps (9 ps) later,
and long signal wires were faster than estimated too, so the ECO still
repairs 20 to 40 ps of hold on those paths.

The measurement is our own (``reports/cts_clock_arrivals.txt``), with the
sign-off tool's arrival at each register, midway between early and late, on
placement parasitics before repair:

========= ====== ========= ======= ======= ======= ======== ===========
clock     corner registers min     mean    max     skew     worst slew
========= ====== ========= ======= ======= ======= ======== ===========
clk_core  slow   2,492     445.0   489.3   512.4   67.4     43.9
clk_core  fast   2,492     253.4   280.5   301.1   47.7
clk_cfg   slow   1,001     484.2   495.3   515.8   31.6     54.4
clk_cfg   fast   1,001     279.1   287.1   303.3   24.2
tck       slow   104       619.3   622.1   726.5   107.1    20.1
tck       fast   104       373.2   374.6   398.7   25.5
========= ====== ========= ======= ======= ======= ======== ===========

Times are in ps. The worst slew is over both corners at the register clock
pins. Sign-off's 60 ps limit is at the typical corner, which the flow does
not load. The chains that balance the partition pins:

========= ============== ===================== =======================
partition pin late by    own chain             pin late by at the end
          at first (ps)                        (slow / fast, ps)
========= ============== ===================== =======================
u_part0   86.8           3 buffers, 58.2 ps    2.5 / 9.0
u_part1   44.5           5 buffers, 109.3 ps   11.2 / 10.2
u_part2   84.8           3 buffers, 58.5 ps    0.7 / 8.3
u_part3   125.7          1 buffer, 7.4 ps      -9.4 / 6.2
========= ============== ===================== =======================

The register tree took 6 buffers (135.9 ps), the sample gate 3 (79.0 ps)
and clk_cfg 9 (215.3 ps), after which clk_cfg's registers are 5.9 ps behind
clk_core's. The TAP's tree took 17 buffers (434.5 ps), which leaves its
registers 9.5 ps behind the others' shift-mode mean at the slow corner.
After repair the stage reads +10.7 ps of setup slack at the slow corner
and +13.5 ps of hold slack at the fast one. The root net from the clock
mux to the four gates spans the die, so the partitions come out up to 81 ps
apart before their chains, and the top's registers end near 490 ps of
insertion at the slow corner.

tck's skew of 107 ps at the slow corner is the TAP's falling-edge ``tdo``
flop, whose edge passes the 17 buffers as a fall. The rising-edge registers
of the TAP lie within 3 ps of each other.

The leaves keep the tree builder's own clustering, which bounds a cluster by
its load; their sinks span up to 60 um (half perimeter) in release 1.1's
trial x0. Two bounds were tried for release 1.1 and did not bound them:
``-sink_clustering_max_diameter 30`` gave clusters of 30 sinks up to 132 um
across, and with ``-sink_clustering_size 10`` clusters of 10 up to 101 um
(run record Release 1.1, Trials). The ECO's clock-slew step (see ECO)
therefore stays for a leaf whose routed wires put a register pin over the
target; it added nothing on the trials' routes. The tree stage leaves out
``optimize_mirroring``, whose choice among flips varied between two runs
from one placement (four hold buffers in opposite orientations, nothing
else), and so does the placement stage.

The partition's placement and tree stages still run ``optimize_mirroring``.
Its choice varied there too, for one hold buffer (``hold4560``, FS against
S in two folders), and the global-route stage's legalization sets that
buffer's orientation again, so both folders' DEFs are identical from that
stage on (run record Release 1.1). We keep it because taking it out would
change the signed-off partition, which the top and its ECOs place as it
is; it goes with the partition's next implementation.

The sample registers' own gate gets its delay chain from placement
estimates, and the routed tree can leave them early against the port-skew
limit (5% of the period from clk_core's mean at every corner). In release
1.3's first run they led the mean by 52.1 ps at SS. A stage after the
ECO's second round (``flow/top/port_skew.tcl``) therefore puts the tree
buffers behind that gate on their RVT twins, a level at a time from the
gate, until the earliest sample register leads by at most 40 ps. The twins
keep footprint and pins, so no wire changes. A pin's arrival there is the
mean of its early and late arrival, which is how the sign-off reads it.
Hold into the sample registers' scan inputs bounds the added delay (22 ps).
In release 1.3 three cells on two levels took the lead to 32.9 ps; in
release 1.4 the routed tree left it at 30.1 ps and the stage changed
nothing.

Shift-mode hold
~~~~~~~~~~~~~~~

In shift mode every register runs on tck. Without the TAP's chain the TAP's
registers saw the edge at about 212 ps at the slow corner and all others at
about 630 ps, because tck reaches the muxes 160 ps later than clk_core does
and then passes clk_core's delayed tree. Shift-mode hold was -414 ps on
placement parasitics.

With the chain, 8 endpoints were still short of hold, all of them first
stages of the TAP's synchronizers (``u_tap.g_status_sync[*].u_sync.meta``,
``u_tap.u_req_sync.meta``, ``u_tap.u_ack_sync.meta``), by up to 23 ps at
the fast corner and 28 ps at the slow one. They capture from registers all
over the muxed trees, whose spread the chain can't follow. The flow times
only the functional mode, in which these paths are crossings without a hold
check, so its hold repair never sees them. Each first stage therefore gets
four ``BUFx2_ASAP7_75t_R`` on its input, about 40 ps at the fast corner and
70 ps at the slow one. The crossing's bound of one clk_core period easily
absorbs them.


Top routing
-----------

Signals route on M2 to M7 and the clock on M4 to M7. The global router is
given M8 with no capacity (see ``flow/top/layers.tcl``), because it takes the
top routing layer as blocked over a macro that obstructs the layer below,
and M7 over the partitions would be lost otherwise. The detailed router stops
at M7. Fill is the kit's decap and filler cells, widest first, after
detailed routing. Final slack comes from ``extract_parasitics`` with the
platform's extraction rules, run after the database and DEF are written
because extraction drops the router's patches.

The global route after the clock tree has six rip-up rounds. It then adds
the shift-mode buffers at the input ports (see Shift-mode hold) and repairs
on the global route's parasitics as the tree stage does on placement ones:
``repair_design`` with 25% of slew margin and 20% of load margin, setup at
the slow corner with a 10 ps margin and hold at the fast one with 10 ps,
each followed by legal placement and an incremental route of the nets that
changed, and last a second setup repair with a 5 ps margin after the hold
buffers' incremental route. Since release 1.1 the hold repair there sees
the clk_core to clk_cfg paths with 30 ps more uncertainty than the SDC's
8 ps (``set_flow_hold_margins`` in ``flow/top/repair.tcl``; the sign-off
reads the SDC alone), and the shift-mode port buffers go to a 30 ps target
instead of 10 ps. Both cover what the estimate misses at FF against the
routed top: on the trials' common placement they took the routed database
from setup -12.3 ps and hold -8.6 ps (trial x0) to +8.4 and +0.3 ps (x5),
and the shift ports' shortfall to the ECO's 5 ps from 1,365 to 284 ps, for
216 more cells at global route. The same margin at the tree stage as well
added 1,063 hold buffers and left the routed database at +5.2 and -1.3 ps
(x2). T6's repair kept 15% of slew margin and had 29
pins over the limit after routing. In T8's first global route the hold
repair's 322 buffers and their incremental route took setup from +0.7 to
-58.9 ps at SS: a buffer that placement had put between the ping-pong SRAMs
got a route round the east SRAM's top. With the second setup repair the
stage ended at -4.1 ps (run record Closure: partition run E, top T8).

The flow's sessions time the partitions' early arcs at 0.84 instead of the
SDC's 0.95 (``derate_partition_outputs``). A partition view keeps one delay
for each arc, the late one, and with the top's early derate on it the top read
hold on the partitions' outputs 16 to 18 ps better than flat timing did (run
record Closure: partition runs D to D3, top T7, section The views' hold on
the partitions' outputs). At 0.84 the arc of
178 ps is 20 ps earlier, which covers that gap. The sign-off reads the SDC
alone.

===================================== ========== ==========
figure (T7)                           global     detailed
                                      route      route
===================================== ========== ==========
overflow                              0          -
violations after the last pass        -          0 (pass 12)
setup slack at SS (ps)                +5.2       -
hold slack at FF (ps)                 +8.0       -
run time at 8 threads                 22 min     45 min
===================================== ========== ==========

T6's detailed route ended after fifteen passes with 60 violations, 54 of
them on M6 at the east SRAM's east edge, in 2 hours 29 minutes. T7's passes
read 10,486, 2,483, 1,462, 151, 12, 6, 6, 2, 2, 2, 2 and 0.

ECO
~~~

``make top-eco`` runs on the routed database with its extracted parasitics.
It repairs what the estimates before the route missed: shift-mode hold at
the input ports (slacks from ``flow/top/shift_hold.tcl`` on the route's
parasitics), slew at the registers' clock pins over 70 ps at SS (see below),
setup under 5 ps at SS by SLVT twins (same footprint and pins,
so no wire changes), hold in func at FF with 5 ps of margin, and slew over
290 ps at SS, and at the partitions' input pins over 185 ps, 15 ps under the
boundary budget. New and sized cells are legalized with every other cell
locked, and the edited nets, the nets of cells beside new ones and the nets
of the router's last violations lose their wires and are routed again. The
stage runs in two rounds (``ECO_SOURCE``, ``ECO_NAME``): the second on the first's database,
with its own extraction and port slacks, for what the first round's reroute
leaves. The final stage reads the second round's database.

The slew step (``flow/top/upsize.tcl``) gives the driver of each pin over
its target the next larger cell of its function and threshold voltage, in
up to four rounds. A pin more than 60 um from its driver is bound by its
wire's resistance, which no driver size mends: its net gets a BUFx4f
halfway between the driver's pin and the farthest pin over the target,
which takes every load of the net nearer to it than to the driver. A
driver with no larger cell (a scan flop, whose larger sizes are not used,
or a BUFx24) has its net split the same way. Until c787c8d the step put a
buffer at such a driver's own place, driving the whole net: on the second
clone of release 1.1 (run record Release 1.1), ``net3841``, a BUFx5 sized
up to BUFx24 over the rounds, drove 27 loads, two of them 99 um away at
303 ps, and the BUFx4f that then took the whole net left them at 358 ps at
sign-off. The step's own check after its edits reads the route's
extraction, which the new nets lack, so it cannot see what the buffers
give; the next round's extraction and the sign-off do.

Since release 1.1 the second round repairs to 2 ps instead of 5 ps
(``ECO_MARGIN``), so that it edits nothing where the first round's route
left every slack over 2 ps, and a round with no new or sized cell and no
net to route again writes its source database unchanged (with any SLVT
swaps, which keep every pin and wire) and skips the route. Before the
route, ``pin_access`` runs on the legalized cells, and the nets of pins left
without a preferred access point are routed again in the first attempt: a
round of the release check at e2c46a7 stopped twice in its detailed route
(DRT-1231) on pins of untouched ``u_readout`` flops beside new cells, and
routed at its third attempt, once those nets had lost their wires. On
release 1.0's route the step found no such pin, and that round had routed
at its first attempt. The retry stays for a pin that only the router finds;
each attempt's outcome goes to ``reports/NAME_attempts.txt``.

The sign-off holds the registers' clock pins to 60 ps of slew at TT. The
tree stage estimates the leaf nets at M5's resistance, and the router takes
a leaf's last wires lower. T8 passed, but the first build of the release
flow (at ab3ff8d, with run E's partition) had one clk_cfg leaf,
``clknet_leaf_21_cfg_clk``, a BUFx8 with 11 registers spread over 78 um of
one row, at 118.8 ps at TT (131.0 ps at SS) on its six farthest registers,
and 73 to 78 ps at SS on the four beside the driver, which the far wires'
load slowed. Every other register pin was under 58 ps at TT. On that build 78.0 ps
at SS read 58.0 ps at TT, so the ECO's target is 70 ps at SS
(``flow/top/clock_slew.tcl``). The registers over it on one leaf are grouped
by place (25 um), and each group more than 10 um from the leaf's driver gets
a copy of the driver, fed from the driver's own input net and placed at the
group's centre, so that it keeps the same number of stages from the root.
On that build the leaf got two copies (2 and 4 registers) and the sign-off's
clock check passed. The copies' wires lengthen the parent net, which the
round's own timing, on the route's parasitics, does not see: the second
round read hold -39.9 ps at FF on the clk_cfg registers of that branch and
added 170 cells for it (run record Release 1.0).

On T8 (run record Closure: partition run E, top T8) the first round read
hold -28.3 ps at FF, setup +1.3 ps at SS and the shift mode's worst port
-41.3 ps; it added 560 cells, edited 999 nets and routed 6,499 again, and
its route reached no violation in its eighth pass (32 minutes). Its reroute
left three partition inputs over the budget (0.2066 ns at worst) and one
port 0.28 ps short of hold in shift. The second round added 60 cells,
sized 7, swapped 49 to SLVT, edited 106 nets and routed 1,173 again (17
minutes), and the sign-off then passed slack and electrical. The first
round's size has the cause that the clock tree section describes: the
estimate before the route misses the routed trees and long wires by 20 to
40 ps of hold at FF on the clk_core to clk_cfg paths.

On T7 the routed database read setup +10.9 ps at SS and hold -14.7 ps at FF
(296 endpoints, TNS -620 ps), and the shift mode's worst port -28.2 ps
(``axi_wdata[28]``), against +8.0 ps and -10.7 ps on the estimates before
the route. The ECO therefore adds 131 buffers on 64 input ports for
shift-mode hold and 361 hold buffers, and sizes 2 cells for slew. With the
cells beside them, 6,629 nets are routed again. That is far more than the
few nets the ECO was meant to keep. The cause is the gap between the global
route's estimate and the extraction at the fast corner, 23 ps on hold in
func and about 18 ps on the shift mode's ports, which the margins before the
route do not cover. Where in the paths that gap arises was not traced.

The ECO's first attempt on T7 stopped in its third detailed-route pass on a
pin without an access point (DRT-1231, ``u_axi.axi_rdata[13]`` SI, a net the
ECO had not edited). The stage now runs again in that case with the pin's
net routed again too. The second attempt was stopped by the machine's memory
while the top's sign-off and other runs shared it, and T7's sign-off ran on
its route without the ECO.

Builds that repeat
------------------

A build from the committed files gives the same files in any folder and at
any time, so that a chip team can rebuild the block and compare it with the
release. Every OpenROAD stage runs at a fixed thread count (4, and 8 for the
top's detailed routes), and synthesis on one core. Four things made builds
differ until release 1.0, and each was removed at its cause for release 1.1:

- The top's placement put the partition strips' cells in the order of their
  odb handles, which are memory addresses and change from run to run. Two
  runs of the placement stage from one database placed differently (the
  fixed cells' area that the global placer reported differed by 0.15 um2,
  and the rest of the placement followed). The cells now go in name order, and two runs give
  byte-identical databases.
- ``optimize_mirroring`` at the top's tree stage gave four hold buffers
  opposite orientations in two runs from one placement. The top's
  placement and tree stages leave it out. The partition's stages keep it:
  its layout came out byte-identical in run E, release 1.0 and the release
  check, three builds at different times and folders.
- The synthesized netlists carried source attributes that name each RTL
  file by its path from the flow's folder, so they held the checkout's
  folder. ``flow/common/synth.mk`` drops them when it copies the netlist to
  ``synth.v``; the netlists otherwise agreed between folders.
- KLayout writes the time of the run into each GDS library and structure
  record. ``flow/common/gds_dates.py`` sets those dates to zero, as KLayout
  writes them when told to leave time stamps out.

``make checksums`` (part of ``make signoff``) writes the SHA-256 of both
levels' synthesized netlists, placed DEFs (written from the placement
stage's database), final netlists, final DEFs and GDS, and of the
partition's views, to ``build/checksums.txt``. A release's run record lists
them (run record Release 1.1, Builds in two folders).

Functional ECO on the routed top
--------------------------------

Functional ECO 1 changed the top's function on release 1.1's routed
database (``eco/take_over.tcl``, run records Functional ECO 1 and Release
1.2), with every old cell left where it is, on its master. The RTL now holds
the ECO and the top is laid out from it, so eco/ is outside the build and
runs at commit c4fbe47. What the take-over needed, for the next functional
ECO:

- The new cells stand at the mean of their inputs' drivers and their
  output's loads, in five passes so that a chain of new cells follows its
  ends, and are legalized with every other cell locked and two sites of
  padding. Fill is taken out only around them. Counting every pin of every
  net pulled one gate 88 um towards the far loads of a shared input.
- An old register output with a new load, and an old net with four or more,
  gives its new loads a buffer of their own, so that the old paths see one
  load more. Two new gates straight on ``u_command.lock[2]`` took 13 ps
  from old clk_cfg paths that no repair of new cells can reach.
- The new cones are repaired twice with every old cell and net held: on
  placement parasitics, then on global-route parasitics in a second
  incremental window. The global route can detour through the spine (205
  um for 78 um of pin spread), which only the second estimate sees; that
  estimate reads the clock nets short, so hold is repaired only in the
  first.
- The incremental global route closes before the router's ``pin_access``
  runs. With ``pin_access`` inside the window, ``-end_incremental`` took
  every net as changed and destroyed all 25,705 nets' wires. Closed in
  order, only the edited nets lose their wires, the detailed route's first
  three passes route only those, and the ECO routed 456 nets again.
- A pin that the router finds without an access point (DRT-1231) on a net
  that kept its wires stops the route; the make recipe then runs the stage
  again with that net routed too, up to three times, as the top's closure
  ECO does.
