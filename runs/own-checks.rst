Own checks on the final netlists and the top database
=====================================================

Two targets of the requirements are not measured by the sign-off command: the
SLVT share of the standard cells and the clamps on the partition outputs. We
check them with ``make final-checks``, which reads the partition's final
netlist, the top's final netlist and the top's final database. By default these
are ``build/bpa_part/final.v``, ``build/bpa_top/final.v`` and
``build/bpa_top/final.odb``. The variables ``FINAL_PART_NETLIST``,
``FINAL_TOP_NETLIST`` and ``FINAL_TOP_DB`` point the checks at other files.

What the checks count
---------------------

``scripts/check_vt_share.py`` reads each flat netlist as the final stages write
it. It counts every instance of a kit standard cell, which is a master ending
in ``_ASAP7_75t_L``, ``_R`` or ``_SL``. Tap, fill and decap cells
(``TAPCELL*``, ``FILLER*``, ``DECAP*``) are left out, and so are the SRAMs and
the partition instances. The share must be at most 28% for the partition, for
the top, and for the whole chip. The chip figure adds the top's cells to those
of the partition times the number of ``bpa_part`` instances in the top, which
must be four. So it is the share of all cells, not the mean of two shares.

``scripts/check_clamps.tcl`` reads the top's database and takes every output
pin of every ``bpa_part`` instance, 151 for each partition. No output is exempt.
The scan outputs are included, because their clamps pass in test mode. A clamp
is a kit AND2 or OR2 cell whose instance name ends in ``u_clamp.u_and`` (or
``u_or``), which is the cell inside ``bpa_clamp``. The check has four items for
each partition:

================================================ ==================================================
item                                             rule
================================================ ==================================================
outputs drive one clamp each and nothing else    the net holds the partition's pin and exactly one
                                                 clamp input, with no other cell pin and no port
clamps on VDD_AON                                the clamp's VDD pin is on VDD_AON, or, if the pin
                                                 is open, every global connection matching it is
clamps in the spine                              the clamp is placed at or above the partitions'
                                                 top edge
clamp enables from VDD_AON                       every other input of the clamp is driven by a cell
                                                 on VDD_AON or by a top port, never by a partition
================================================ ==================================================

Note that the last three items cover only the clamps that pass the first
item. A clamp behind a buffer already fails the first item.

Figures
-------

The top's final netlist and database do not exist yet. We ran both checks on
the T3 global-route database (``build/bpa_top/t3/db/global_route.odb``) and on
a netlist written from it in the form of the top's route stage, with the fill
and tap cells removed::

    read_db build/bpa_top/t3/db/global_route.odb
    write_verilog -remove_cells {DECAPx10_ASAP7_75t_R ... FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_R} build/checks/top_t3.v

The partition figures come from run C's final netlist, ``build/bpa_part/final.v``.

======================================= ========= ======= ======== ======= ====== ======
netlist                                 cells     LVT     RVT      SLVT    share  result
======================================= ========= ======= ======== ======= ====== ======
bpa_part, run C ``final.v``             26,917    4,846   16,988   5,083   18.88% pass
bpa_top, T3 ``top_t3.v``                20,430    5,873   13,118   1,439   7.04%  pass
chip, top and 4 partitions              128,098   25,257  81,070   21,771  17.00% pass
======================================= ========= ======= ======== ======= ====== ======

A count of the same cells in ``build/bpa_part/final.odb`` and in the T3
database gives the same figures.

The clamp check fails on T3 in the first item of every partition::

    u_part0: 137 of 151 outputs drive one clamp and nothing else
    FAIL  u_part0 outputs drive one clamp each and nothing else: 14 of 151 outputs: pb_rdata[10] reaches hold5120/A (BUFx2_ASAP7_75t_R), ...
    FAIL  u_part1 outputs drive one clamp each and nothing else: 2 of 151 outputs: scan_out[0] has no load, scan_out[1] has no load
    17 checks, 4 failed in build/bpa_top/t3/db/global_route.odb

========= ================== ================ ============== =======================
partition on one clamp alone through a buffer without a load VDD_AON, spine, enables
========= ================== ================ ============== =======================
u_part0   137                12               2              pass
u_part1   149                0                2              pass
u_part2   91                 58               2              pass
u_part3   85                 64               2              pass
========= ================== ================ ============== =======================

The 134 buffers are hold buffers from the hold repair of the top's clock-tree
stage (``hold5120`` and its neighbours are already in the T3 ``cts.odb``).
The hold paths run from the partition's output flops through the clamps into
the capture flops, and the repair put its buffers on the first net of those
paths, between the partition pin and the clamp. Each buffer is
placed in the spine on VDD_AON, so with VDD_BA off its input floats. It then
draws crossover current and its output is unknown up to the clamp. The clamp
still holds its own output at 0, but the requirement allows nothing between the
pin and the clamp. The top's flow must keep these nets out of the repair, so
that hold delay is added after the clamp.

The eight scan outputs without a load are in T3 because its RTL left the
partitions' chain outputs for the stitching. The RTL now ends each partition's
two chains at clamps that drive ``scan_out[7:0]``, so these nets should reach a
clamp in the next run of the top.

Bad inputs
----------

``make final-checks-selftest`` derives bad copies of the same inputs into
``build/checks`` and runs each check on them. It passes only when the check
exits with a failure and prints, on the item that each defect aims at, a FAIL
line that the run on the good inputs does not print. A plain failure would
prove nothing on T3, which fails already.

For the SLVT check, RVT cells are renamed to their SLVT twins until each netlist
holds one SLVT cell more than 28% allows (2,454 cells in the partition, 4,282
in the top)::

    FAIL  bpa_part SLVT at most 28%: 26,917 cells (LVT 4,846, RVT 14,534, SLVT 7,537), SLVT 28.00%, at most 7,536 SLVT cells
    FAIL  bpa_top SLVT at most 28%: 20,430 cells (LVT 5,873, RVT 8,836, SLVT 5,721), SLVT 28.00%, at most 5,720 SLVT cells
    FAIL  chip SLVT at most 28%: 4 partitions in the top, 128,098 cells (LVT 25,257, RVT 66,972, SLVT 35,869), SLVT 28.00%, at most 35,867 SLVT cells

For the clamp check, one copy of the database gets one defect in each
partition, on the first output that drives a clamp directly (``bist_fail[0]``
in T3):

========= =====================================================================
partition defect
========= =====================================================================
u_part0   the output also drives a new inverter
u_part1   the clamp's VDD pin is moved to VDD_BA
u_part2   the clamp is moved to y = 10 um, inside the partition
u_part3   the clamp's enable is driven by a new tie cell on VDD_BA
========= =====================================================================

::

    FAIL  u_part0 outputs drive one clamp each and nothing else: 15 of 151 outputs: bist_fail[0] reaches a clamp and defect_inverter/A (INVx1_ASAP7_75t_R), ...
    FAIL  u_part1 clamps on VDD_AON: 1 of 149 clamps: bist_fail[0] at g_channel\[1\].u_clamps.g_bit\[66\].u_clamp.u_and VDD: VDD_BA
    FAIL  u_part2 clamps in the spine: 1 of 91 clamps: bist_fail[0] at g_channel\[2\].u_clamps.g_bit\[66\].u_clamp.u_and at y 10.000 um
    FAIL  u_part3 clamp enables from VDD_AON: 1 of 85 clamps: bist_fail[0] at g_channel\[3\].u_clamps.g_bit\[66\].u_clamp.u_and enable from defect_tie on VDD_BA

Every defect failed its item, and the selftest passed. We also ran the selftest
once with the SLVT limit raised to 29% and once with the spine test disabled,
and it failed both times. The open-pin branch of the supply item was run on a
copy with three clamp VDD pins disconnected. It passed with the design's own
global connections and failed once a second connection to VDD_BA matched two
of those pins.

On the final files of T5
------------------------

``make final-checks`` on the routed top of T5 (commit 50811e9 flow, final
files of the T5 route) and the partition of run C passes every item:

======================================= ========= ======= ======== ======= ======
netlist                                 cells     LVT     RVT      SLVT    share
======================================= ========= ======= ======== ======= ======
bpa_part, run C ``final.v``             26,917    4,846   16,988   5,083   18.88%
bpa_top, T5 ``final.v``                 22,685    6,092   15,386   1,207   5.32%
======================================= ========= ======= ======== ======= ======

The clamp check passes 17 of 17 on ``build/bpa_top/final.odb``: each of the
604 partition outputs (151 a partition) drives exactly one clamp, and every
clamp is on VDD_AON, in the spine and enabled from VDD_AON. The nets from the
partition pins to the clamps have been kept from repair since T4.

On the final files of T6
------------------------

``make final-checks`` on T6's first final files (the routed T6 before its
ECO, flow at b999395) and on those with its ECO (flow at ba922b5), each with
the partition of run C, passes every item:

======================================= ========= ======= ======== ======= ======
netlist                                 cells     LVT     RVT      SLVT    share
======================================= ========= ======= ======== ======= ======
bpa_part, run C ``final.v``             26,917    4,846   16,988   5,083   18.88%
bpa_top, T6 ``final.v`` before the ECO  22,271    6,074   14,989   1,208   5.42%
whole chip, top and four partitions     129,939   25,458  82,941   21,540  16.58%
bpa_top, T6 ``final.v`` with the ECO    22,558    6,321   15,029   1,208   5.36%
whole chip, top and four partitions     130,226   25,705  82,981   21,540  16.54%
======================================= ========= ======= ======== ======= ======

The clamp check passes 17 of 17 on both of T6's ``final.odb``, with each of
the 604 partition outputs driving exactly one clamp on VDD_AON in the spine.

Stand-ins for two sign-off items
--------------------------------

Two items of the top's sign-off count the partitions' insides wrongly (README,
and the 'tool:' rows of the pending list). Each has an own check in their
place, which reads only what the sign-off does not judge rightly:

``make nested-drc`` (scripts/check_nested_drc.py) reads the marker list of
the top's sign-off run, the top's and the partition's final DEF and the
SRAMs' LEF, and passes when every M4.W.3 marker lies on a supply pin of an
SRAM inside a partition. On the markers of T5's record run all 9,668 did, and
on those of T6's runs, before and with its ECO, all 9,412.
``make nested-drc-selftest`` adds one M4.W.3 marker in the spine's standard
cells, and the check then fails on it (seen this session).

``make wells`` (scripts/check_wells.py) reads the top's GDS flat and passes
when every merged n-well touches the n-well of a tap cell placed at any depth.
T5's GDS had 1,335 n-wells (270 in each partition, 255 in the spine) and
T6's has 1,335, all tied, before and with its ECO. ``make wells-selftest`` removes the spine's 2,011 tap
cells from a copy of the GDS, and the check then fails with 274 n-wells
untied (seen this session).

Not checked
-----------

The clamp check does not trace a clamp's enable back to the clamp-enable flop
and ``test_mode``. It only checks the supply of the enable's driver. It also
does not check that a clamp stands at its own partition's pins, only that it
is in the spine. Whether the rails hold in the layout is left to LVS in the
sign-off command.
