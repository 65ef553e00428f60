Release 1.3
===========

Release 1.3 lays the block out again from RTL that holds functional ECO 1
and three mends of release 1.2's RTL (design review, rows REL-1 to REL-3),
and measures the top's power and IR drop at the peak load and the readout
figure as the readout's own rate (rows REL-4 and REL-5). The partition's RTL
does not change, so its files are release 1.1's byte for byte; the top is
built from synthesis to GDS.

The run of record is one clean clone of the repository in
/var/cache/bongo-bpa/r13, a folder other than the working checkout, with an
empty build folder. It was made with two make commands in that clone:

1. ``make part-gds part-views`` at c4fbe47, 29 December 22:55 to 23:48
   (53 min): the partition to its GDS and timing views.
2. ``git pull`` to 03aaedb, then ``make release`` from 23:48 (section
   Times). The commits in between change the top's RTL, the top bench,
   designs/bpa_top.json, signoff/bpa_top.toml, the Makefile, the CI steps
   and the documents, none of them an input of the partition's stages, so
   ``make release`` rebuilt nothing of the partition and went on from its
   sign-off. It ended at 02:50 (183 min, exit status 2): the top failed its
   sign-off on port skew at SS, besides the two 'tool:' rows.
3. The skew stage that mends the port skew (``flow/top/port_skew.tcl``,
   commits ea828cd and 4a667c3) was run in the working checkout on a copy
   of that clone's build folder: ``make build/bpa_top/final.gds`` ran only
   the new stage, the final files and the GDS, from the clone's
   ``eco2.odb``. The sign-off with ``--record``, the own checks and the
   netlist simulations were then run there on those files (section The skew
   stage). ``make release`` at 4a667c3 runs the same stage after ECO round 2,
   but it was not run end to end in this session.

The mends
---------

=========================== ===================================================
defect                      mend (rtl/top)
=========================== ===================================================
REL-1: a command carried    ``core_ack`` is taken by the register file only
out in the last clk_core    while the clk_core reset is released
cycle before ``rst_core_n``
fell was answered OKAY
inside the reset and never
carried out
REL-2: a status or COEF     ``core_ready`` likewise, and a status read waits
read answered with reset    again at its sampling edge (READ_MUX) when clk_core
values                      is no longer ready
REL-3: an IDLE channel's    a partition's sample valid is registered only while
restarted clock set         that partition's clock gate is enabled
overrun
=========================== ===================================================

REL-1 and REL-3 are the two defects of the release's job. REL-2 was found
while the documents were checked against the RTL: a probe bench at the
ports read PWR_STATUS 0x0 and 0x3 (ON with the good bit cleared) from reads
whose word was sampled inside the reset. The mends add six AND gates and one
term in the register file's state machine.

The defects' tests
------------------

Each case is in the top bench, judged on its outcome over a sweep of
alignments. ``make bench-top-1.2`` runs the bench on release 1.2's RTL (a
copy of rtl/ with tests/release_1.3/rtl.patch taken out) and requires
exactly the runs resets and config to fail, on these cases; CI runs it.

======================================= ================================== ==================================
case (run)                              release 1.2's RTL                  release 1.3's RTL
======================================= ================================== ==================================
reset_power_up (resets): PWR_CTRL       FAIL: 3 of 33 forbidden (OKAY at   PASS: 15 carried out before the
write, ``rst_core_n`` 4 to 14 cycles    edge 12 inside the reset, OFF      reset and undone, 18 carried out
after it at 100, 400 and 800 ps         after it, ``pwr_ba_req`` never     after it and answered then
                                        rose)
reset_status_read (resets): PWR_STATUS  FAIL: 18 of 66 forbidden           PASS: 30 answered before the
and channel STATUS reads                (PWR_STATUS 0x0, answered inside   reset ended, 36 after it
                                        the reset)
reset_coef_read (resets): COEF reads    FAIL: 9 of 33 forbidden            PASS: 15 before, 18 after
idle_clock_accesses (config): soft      FAIL: STATUS 0x00010008 after 44   PASS: STATUS unchanged after all
trigger, abort, mask and sum read on    of 96 accesses (only with the      96
IDLE channels under full-rate valids    valids at the clk_cfg edges)
======================================= ================================== ==================================

With only the first mend in the RTL (9e7c8a2), reset_power_up passed and
the read cases still failed at two placements of the reset (12 of 66 and 6
of 33).

The peak load and the readout rate
----------------------------------

The workload run now ends with a peak phase: all four channels get samples
at the full rate with one-sample bins, each run is 1,024 bins and one
burst started by a soft trigger, the first runs are staggered by 600
cycles, and each channel is armed again as soon as its frame releases it
(12 frames, each checked). The run prints the phase's window as FIGUREs
peak_start_ns and peak_end_ns (107,079 to 114,389 ns, 8,232 cycles), and
the top's sign-off configuration takes power, and so the IR drop, over that
window alone. In it the readout is busy in every status read, the stream
carries a word in 22.6% of the cycles, and each channel is 46 to 54% in
CAPTURE, 40 to 51% in DONE and 3 to 5% in ARMED or IDLE. The four channels
make two bins a cycle and the readout takes one, so no window with the
readout never waiting keeps all four channels capturing; this is the
design's peak.

The readout figure is now the spacing of the trailers of back-to-back full
frames over their bins, from the same phase: 11 pairs, each 1,026 cycles
apart, 1.0020 cycles per bin (limit 1.02). The old figure, first to last bin
of the workload's four frames over 4,095, read 0.8147.

Times
-----

=========================================== ============
step                                        minutes
=========================================== ============
partition, synthesis to views (c4fbe47)     53
top, synthesis to pins                      2
top, placement                              4
top, clock tree                             12
top, global route with its shift session    17
top, detailed route                         21
top, ECO round 1                            32
top, ECO round 2                            27
top, final files and GDS                    3
**top, synthesis to GDS**                   **118**
top sign-off, ``--record``                  about 29
=========================================== ============

The partition's sign-off with ``--record`` and ``--release`` ran beside the
top's stages (23:48 to 00:19). The top's sign-off ended at 02:15, the
hand-off views at 02:18, and the self-tests and the top's ``--release``
run followed.

The top's layout
----------------

Global route read setup -17.0 ps at SS (TNS -139.6 ps, ten endpoints, all
from ``res_tready`` into the stream's registers, the same port path as in
release 1.1), hold +6.8 ps at FF and no overflow. The detailed route ended
with no violation. ECO round 1 started from setup -18.3 ps and hold -2.8
ps on the route's parasitics and put 185 cells on their SLVT twins (setup
+9.0 ps), 63 buffers on 53 input ports for shift-mode hold, 21 hold
buffers, one clock-leaf buffer and 5 slew buffers; its route took 1,555
nets again and ended clean. Round 2 started from setup +13.2 ps and hold
+3.4 ps, added 26 shift-mode buffers on 25 ports and routed 620 nets again,
clean.

Sign-off
--------

The partition (``make part-signoff`` and ``part-signoff-release``)::

    SIGNOFF PASS bpa_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpa_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its lock check was not applicable because the clone's folder had no
locked limits beside it when the partition's runs started; a link made at
00:15 gave the top's runs the lock (``signoff lock`` in the clone: LOCK
PASS, 0 of 2 locked files missing or changed). The partition's files are
byte for byte release 1.1's, whose runs passed the lock.

The top (``make top-signoff``, build/signoff/bpa_top_full)::

    FAIL  clocks       25 of 27 items passed
            fail port_skew/func/SS/clk_core: 0.052144 ns (at most 0.044445),
                 g_channel[1].u_sample.smp_i[0]$_DFF_P_/CLK at 0.4591, mean 0.5113;
                 56 of 348 port registers over
            fail port_skew/baoff/SS/clk_core: (the same)
    OPEN  lvs          6 of 7 items passed
            fail wells: 996 n-wells reach no tap [open: tool: ...]
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 8575 of 'M4 vertical width may not be an even
                 integer multiple of its minimum width' [open: tool: ...]
    SIGNOFF FAIL bpa_top (not signed off): 26 passed; failed: clocks; open: drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes: lock, design, bench (17 items), coverage,
mutants, gatesim, equiv, rtl, size, structure, crossings, placement, grid,
routing, macros, parasitics, electrical, slack, corners, exceptions,
constrained, sdc, power, ir, levels and goals. The top is not signed off.

The two 'tool:' rows stand as in releases 1.0 to 1.2, with this run's
figures, and their stand-ins pass: ``make nested-drc`` ("M4.W.3: 8575
markers on supply pins of the 4 SRAMs in each of 4 partitions, 0
elsewhere") and ``make wells`` (1,335 n-wells, none without a tap).

Port skew at SS and the skew stage
----------------------------------

The sign-off holds every register on a clk_core port path within 5% of the
period (44.4 ps) of the clock's mean arrival, at every corner. At SS the
sample registers behind the sample clock gate were the early tail: channel
1's from 459.1 ps, against the mean of 511.3 ps, 56 registers over. The
tree stage measured the gate's registers 52.9 ps ahead of clk_core on
placement estimates and put a 53.5 ps chain ahead of the gate; on the
routed tree they came out early again. Release 1.1's tree passed the same
check.

The sample registers' other paths have room for a later clock: hold from
the ports +33 ps at FF and setup into the partitions +212 ps at SS
(measured with the flow's SDC on the final files). The bound is hold into
their scan inputs, +24.1 ps at SS in shift mode (from
``u_regfile.cfg_nbursts_m1[10]`` into ``g_channel[1].u_sample.smp_i[7]``).
The skew stage therefore puts the tree buffers behind the gate on their RVT
twins, which have the same footprint and pins, so no wire changes. It
swaps a tree level at a time from the gate outwards until the earliest
sample register leads the mean by at most 40 ps, and stops with an error
past 22 ps added. A pin's arrival is taken as the mean of its early and
late arrival, which read the sign-off's 459.1 ps exactly (the late
arrival alone read 489.3 ps and the early one 428.9). From the run's
``eco2.odb``::

    skew: 134 sample registers, earliest 459.1 ps, 52.1 ps ahead of clk_core's mean
    skew: 1 cells on RVT, earliest 469.1 ps, 42.7 ps ahead
    skew: 3 cells on RVT, earliest 479.5 ps, 32.9 ps ahead

The first trial extracted the parasitics inside the stage, which dropped
the router's patches from the database it wrote, and its sign-off read
16,421 M2 and 1,140 M3 min-area faults in routing. The stage now reads a
SPEF that ``eco_extract.tcl`` writes in a session of its own.

The sign-off on the skew stage's files (``signoff run signoff/bpa_top.toml
--record``, build/signoff/bpa_top_skew, working checkout)::

    PASS  lock, size, structure, design, equiv, placement, grid, parasitics,
          electrical, slack, crossings, corners, routing, coverage, power,
          bench, clocks (27 of 27), constrained, sdc, exceptions, macros,
          gatesim, ir, rtl, mutants, levels, goals
    OPEN  lvs          6 of 7 items passed
            fail wells: 996 n-wells reach no tap [open: tool: ...]
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 8575 of 'M4 vertical width may not be an even
                 integer multiple of its minimum width' [open: tool: ...]
    SIGNOFF OPEN bpa_top (not signed off): 27 passed; open: drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to runs/signoff.csv (``--record``). Against the clone's
run, setup and the other corners are unchanged to 1.3 ps (FF setup +201.7
against +202.1 ps), and hold at SS falls where the sample registers'
later clock meets their scan inputs: func +9.8 ps (from +17.0), shift +2.5
ps (from +9.7). ``signoff run --release`` was not run on these files; on
the clone's files it gave SIGNOFF FAIL with 27 checks passing and drc, lvs
and clocks failing.

Before and after
----------------

Release 1.2 (run record Release 1.2, ECO at 1b05419) against this run's
files after the skew stage; sign-off figures, setup / hold in ps, TNS 0
everywhere:

====================================== ================== ==================
figure                                 release 1.2        release 1.3
====================================== ================== ==================
top verdict                            OPEN (28 pass;     OPEN (27 pass;
                                       drc, lvs)          drc, lvs)
func and baoff, SS                     +11.5 / +29.9      +11.5 / +9.8
func and baoff, TT                     +155.2 / +15.6     +154.6 / +14.5
func and baoff, FF                     +227.9 / +4.5      +201.7 / +3.0
shift, SS                              +640.7 / +18.4     +627.5 / +2.5
shift, TT                              +709.9 / +15.6     +700.5 / +9.7
shift, FF                              +745.1 / +3.5      +736.2 / +2.9
flat timing, setup SS / worst hold     +9.7 / +3.5        +9.7 / +2.5
sample registers' lead at SS (44.4)    passed             32.9 (52.1 before
                                                          the skew stage)
IR drop VDD_AON / VSS / VDD_BA (%)     1.83 / 1.60 /      1.94 / 1.64 /
                                       1.42 (whole run)   1.42 (peak window)
power at TT, func (mW)                 161.3 (whole run)  165.6 (peak window)
readout (cycles per bin)               0.8147 (span)      1.0020 (trailers)
worst register clock pin slew (ps)     46.4               45.0
cells, synthesized / routed            19,082 / 24,875    19,282 / 25,141
cell area (um2)                        3,249.6            3,281.5
wire (um)                              292,658            287,523
SLVT share, top / chip (%)             5.07 / 16.30       6.35 / 16.52
====================================== ================== ==================

The frozen check of release 1.2's configuration has no place here, since
the top is a new layout, so the verdict counts one check less. IR, power
and the clock slew read the same on the clone's files and the stage's. The
partition's figures are those of release 1.1.

IR drop at the peak load
------------------------

Power is taken over the peak window alone ("activity is counted from
107079 to 114389 ns of the run's 118417"); each partition counts with the
35.48 mW of its own run. The top's own cells draw 23.7 mW of the 165.6 mW
there, against 19.4 of 161.3 over release 1.2's whole workload run. Each
rail against its share of the budget (3% at 1.25 times the peak load is
2.4% at the peak, 2.1% of it the top's):

======== ========= ============================= ================
rail     share     static drop at the peak load  worst place
======== ========= ============================= ================
VDD_AON  2.1%      1.94% (13.6 mV)               west ping-pong SRAM
VSS      2.1%      1.64% (11.5 mV)               east ping-pong SRAM
VDD_BA   2.1%      1.42% (9.9 mV)                ``u_part0``
======== ========= ============================= ================

Every rail meets its share, so the grid is unchanged.

Own checks, netlist simulations, hand-off
-----------------------------------------

In the clone's run, on its files, all pass: ``make final-checks``,
``make flat-timing``, ``make sim-scan``, ``make sim-mbist``, ``make
sim-poweroff-netlist``, ``make sim-reset4``, ``make sim-poweroff``,
``make wells``, ``make chain-entry``, ``make nested-drc`` and ``make
handoff``, and the eight self-tests, each failing its bad input.

On the skew stage's files, in the working checkout, all pass again:
``make final-checks`` (SLVT 6.35% of the top, 18.81% of the partition,
16.52% of the chip; 604 of 604 partition outputs through a VDD_AON clamp in
the spine), ``make flat-timing`` (setup +9.7 ps at SS inside ``u_part3``,
the top's own paths +11.5; hold +3.0 ps at FF in func and baoff, +9.8 at
SS, +2.5 at SS in shift; no pin over the slew limit), ``make sim-scan``
(0101 and 0011 through all ten chains, 1,128 flops in each partition chain,
1,741 and 1,740 in the top's), ``make sim-mbist`` (18 of 18 SRAMs over AXI
and over the TAP), ``make sim-poweroff-netlist``, ``make wells`` and
``make nested-drc`` on the stage's sign-off markers ("M4.W.3: 8575 markers
on supply pins of the 4 SRAMs in each of 4 partitions, 0 elsewhere").
``make handoff`` wrote every view from them, and the eight self-tests pass
on them, each failing its bad input.

Checksums of the clone's run (build/checksums.txt; the partition's lines
equal release 1.1's)::

    dd1e07f2...  build/bpa_part/synth.v
    66f02297...  build/checksums/bpa_part_place.def
    90e49793...  build/bpa_part/final.v
    f7774cf6...  build/bpa_part/final.def
    04503251...  build/bpa_part/final.gds
    3d621c49...  build/bpa_top/synth.v
    0a67477e...  build/checksums/bpa_top_place.def
    d690ee3e...  build/bpa_top/final.v
    3874a520...  build/bpa_top/final.def
    57b07e23...  build/bpa_top/final.gds
    cfc8b0a0...  build/bpa_part/views/bpa_part.lef
    72631712...  build/bpa_part/views/bpa_part_slow.lib
    51e3eace...  build/bpa_part/views/bpa_part_fast.lib
    2556f3a9...  build/bpa_part/views/bpa_part_typical.lib

After the skew stage the top's final files are ``3d439f34...`` (final.v),
``7f219edc...`` (final.def) and ``300c0ef7...`` (final.gds); the rest are
the same files.

The layout picture (runs/images/bpa_top_route.png) is ``make
top-final-image`` on the clone's final DEF; the skew stage changes three
cells' masters and no shape that the picture draws.

Open items
----------

- **The top is not signed off:** drc and lvs stay open on the two 'tool:'
  rows, with their stand-ins passing.
- **The skew stage ran outside the clean clone**, on a copy of its build
  in the working checkout. ``make release`` at 4a667c3 runs it after ECO
  round 2 and should give the same files, which was not shown in this
  session; ``--release`` was not run on the stage's files.
- **ECO size:** round 1 routed 1,555 nets again (aim under 1,000), and
  round 2 still ran, for shift-mode hold at 25 ports
  (``eco_size`` in signoff/pending).
- **Hold margins are thinner** than release 1.2's: +3.0 ps at FF in func
  and baoff, +2.5 ps at SS in shift after the skew stage (release 1.2:
  +4.5 and +3.5 ps at FF). All pass.
- **Two mutant survivors** in the top bench's draw have no test:
  ``bpa_stream_out.sv:59`` (``rd_en`` stuck on at the trailer) and
  ``bpa_bin_integrator.sv:65`` (``!abort`` stuck at 1 in ``sum_read``).
  Each only adds an SRAM read whose data nothing uses, which no test at the
  ports can see; the bars (29 of 30 and 19 of 20) pass.
- **The peak window is not all capture:** the channels are 46 to 54% in
  CAPTURE, because four channels make two bins a cycle and the readout
  takes one, and 2 to 3% IDLE with the clock stopped between a release and
  the next arm.
