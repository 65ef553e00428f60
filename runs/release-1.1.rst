Release 1.1
===========

The release run of Bongo-BPA for issue 17: ``make release`` at commit
2ea499b, in a clean clone of main at /var/cache/bongo-bpa/r11 (a folder
other than the working checkout) with an empty build folder, started at
22:27. Beside it, a second clean clone at /var/cache/bpa-rebuild-b/checkout
builds both levels to GDS and their checksums (``make part-gds part-views``,
``make top-gds``, ``make checksums``), for the comparison of two folders.
This record holds the trials that chose the top's settings; the run's
results follow when it ends.

A first attempt at 8875eb9 (both clones, from 21:31) stopped at the
partition's GDS: KLayout takes the format from the output file's name, and
the new date step had it write ``final.gds.tmp``. Its partition's final DEF
and netlist were byte-identical in the two folders and to run E's, and its
GDS, written again with the fix of 2ea499b, was byte-identical to run E's
once run E's dates were set to zero. On the way, the partition's tree-stage
database differed between the two folders in the orientation of one hold
buffer (``hold4560``, FS against S) after ``optimize_mirroring``, which the
partition's flow keeps; the global-route stage's legalization gave both the
same orientation again, and its DEF was identical in both folders and to run
E's. That the partition repeats therefore rests on that legalization, a
weakness listed below.

Trials before the release
-------------------------

The top's changes for the release were judged on trials of the top alone,
with run E's partition views, with the placement stage of commit c9be5b6
(the strip order by name and the named chain ends) but with
``optimize_mirroring`` still in: one placement (trial x0), and from it the
tree, global-route and detailed-route stages of each variant, at the flow's
thread counts, four or five at once. "Routed" figures are from the detailed
route's database before any ECO, extracted with the platform's rules
(``flow/top/eco_extract.tcl``), setup at SS and hold at FF in the flow's
mode, and the shift mode's port slacks from ``flow/top/shift_hold.tcl``, as
the ECO's first round reads them.

===== ======================================= ============================
trial change against release 1.0's flow       kept
===== ======================================= ============================
x0    none (baseline)                         -
x1    tree: ``-sink_clustering_max_diameter   no: clusters of 30 sinks up
      30``                                    to 132 um across
x2    30 ps more hold on clk_core to clk_cfg  no: 1,063 more hold buffers
      at the tree and global-route stages;    at the tree, worse routed
      shift-port target 30 ps                 setup and hold than x5
x3    x1 and x2                               no (as x1); stopped after
                                              its global route
x4    tree: x1 with ``-sink_clustering_size   no: clusters of 10 sinks up
      10``                                    to 101 um across
x5    x2 at the global-route stage only       yes (8875eb9)
===== ======================================= ============================

====================================== ========= ========= =========
figure                                 x0        x2        x5
====================================== ========= ========= =========
cells after the tree                   22,566    23,629    22,566
hold buffers at the tree               3,048     4,111     3,048
setup at SS, global route (ps)         -9.5      +5.9      +10.1
hold at FF, global route (ps)          +9.0      +10.0     +9.7
shift-port buffers at global route     104 (66   269 (109  270 (109
                                       ports)    ports)    ports)
cells after global route               23,707    24,751    23,923
routed: setup at SS (ps)               -12.3     +5.2      +8.4
routed: hold at FF (ps)                -8.6      -1.3      +0.3
routed: hold endpoints under 0 / 5 ps  3 / 10    2 / 7     0 / 5
routed: setup paths under 5 ps         36        0         0
routed: shift ports under 0 / 5 ps     64 / 66   3 / 23    26 / 39
routed: shift ports' shortfall to 5 ps 1,365     67        284
routed: clock pins over 70 ps at SS    0         0         0
router violations after the last pass  0         0         0
====================================== ========= ========= =========

Release 1.0's own routed database, read the same way, had setup -8.1 ps,
hold -10.3 ps with 94 endpoints under 0 and 204 under 5 ps, 5 setup paths
under 5 ps, and 101 shift ports under 5 ps (73 under 0) with 1,667 ps short
in all; its ECO round 1 then added 387 cells and routed 4,992 nets again.

- **Leaf clusters (x1, x4).** The tree builder's own clustering bounds each
  leaf by its load. With the cluster diameter given, it took clusters of 30
  sinks (92 clk_core buffers instead of 248) whose sinks spanned up to
  132 um (half perimeter), and with the size given as well, clusters of 10
  up to 101 um, against at most 59.8 um in x0. Neither bounds the leaves,
  so the tree keeps its own clustering. The ECO's clock-slew step stays,
  and adds nothing where no register pin is over 70 ps at SS: none was, on
  any routed trial.
- **Inter-clock hold margin (x2, x5).** At the tree stage the margin's
  estimate is the placement's, and there it cost 1,063 hold buffers, after
  which setup at global route was +5.9 ps and routed +5.2 ps. At the
  global-route stage alone it cost about 50 buffers, and x5 had the best
  routed setup and hold of the trials. The routed hold misses left are
  ``tms`` into the TAP's state register (+0.3 to +5.3 ps), a port path
  that the margin does not cover.
- **Shift-port target (x2, x5).** Raised from 10 to 30 ps, the global-route
  stage added 270 buffers on 109 ports, against 104 on 66, and the routed
  shortfall fell from 1,365 to 284 ps.
- **Setup.** The worst routed setup paths of x5 are
  ``u_command.lock[0]`` into register-file fields (+8.4 ps) and
  ``u_readout``'s divider (+10.6 ps). The input ``res_tready`` into
  ``u_stream``, which limited release 1.0's sign-off (+0.5 ps, behind a
  shift-port buffer that ECO round 2 added), was at -9.5 ps on x0's global
  route and over +15 ps routed on x2.
- **Repeats.** Trial x3's tree and global route were run a second time from
  the same placement: the trees came out identical, and the tree stage's
  final database differed only in the orientation of four hold buffers
  after ``optimize_mirroring``, which the flow then left out at the top's
  placement and tree stages (c9be5b6). From one tree database, two global
  routes gave identical DEFs and guides. Two runs of the placement stage
  from one database, before the fix of the strip order, placed differently;
  after it they gave byte-identical databases.
