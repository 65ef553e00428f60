Release 1.4
===========

Release 1.4 mends design review row REL-6: the register file took the
clk_core reset's synchronizer output, which ``rst_core_n`` cleared
asynchronously, into clk_cfg flops through the ``core_ack`` and
``core_ready`` gating. ``rst_core_n`` is now asserted as well as released
through its two-flop synchronizer on clk_core (``u_clk_rst.u_core_rst``, two
flops with no reset), so ``core_rst_n`` is a clk_core register. The
partition's RTL does not change, so its files are release 1.1's byte for
byte; the top is built from synthesis to GDS.

The run of record
-----------------

The run of record is ``make release`` at a9cbeea in a clean clone of the
repository, /var/cache/bongo-bpa/r15, with an empty build folder, from
22:27 on 30 December to 01:41 on 31 December (3:13:57 wall clock, 11.7
GB at most). The locked limits were put beside it at 00:13, during the
top's ECO round 1, so the partition's sign-off in it ran without the lock
check and was repeated with it (section Sign-off). a9cbeea differs from
30ab195 in documents only. The run built both levels from RTL to GDS, ran
each level's sign-off with ``--record`` and then ``--release``, the own
checks, the netlist simulations, the hand-off views and the eight
self-tests. It ended with exit status 2, because ``signoff
run --release`` on the top takes nothing as open and so fails on the two
'tool:' rows; every other step passed (sections Sign-off and Own checks).

Two earlier clean clones ran the same ``make release``:

- /var/cache/bongo-bpa/r14 at d28da82, from 05:04 on 30 December (230
  min). Its sign-off results were those below, but ``make
  sim-poweroff-netlist`` failed: 39,775 port failures, ``res_tdata``
  unknown in the frame cut by the rail loss and ``res_tvalid`` unknown
  after the next power-up, in the tested copy and in the reference copy
  alike. A trace of that run's VCD found the cause in the bench, not the
  design. The bench drove ``rst_core_n`` as X for the first 1.5 ns; the
  synchronizer, now clocked on the pin, carried that X into ``core_rst_n``
  at the clk_core edges at 1,343 and 2,232 ps, and ``u_readout.bin[4]``,
  whose D in reset is QN AND NOT QN (OA21 of QN with the OAI21 that
  inverts it), kept the X through the whole reset into ``rd_addr`` and the
  stream. With either level on QN the gate gives 0. The netlist runs
  already start every flop from a seeded random value for this reason;
  30ab195 starts
  the reset pins at seeded levels too in those runs, while RTL runs keep X
  on the pins. On r14's netlists the run then passed (2,829 cycles, 0 port
  failures, 0 always-on flops never known), and so did its self-test,
  which fails on its bad input.
- /var/cache/bongo-bpa/r14b at 30ab195, from 15:38 on 30 December. Its
  synthesized netlist and its clock-tree and global-route summaries equalled
  r14's byte for byte, and its partition sign-off passed (28 and 29 checks),
  but the machine was replaced before its end was recorded, and its files
  are gone. The README's figures for release 1.4 at a9cbeea came from r14;
  this run gave the same figures and replaces both.

The mend
--------

=============================== ===============================================
item                            release 1.4 (rtl/top)
=============================== ===============================================
``rst_core_n`` synchronizer     ``bpa_sync2`` with no reset: ``meta`` takes the
                                pin, ``q`` is ``core_rst_n``; both excluded from
                                scan (3,481 flops on the chains, as before)
register file gating            ``core_ack`` and ``core_ready`` still AND with
                                ``core_rst_n``, now a clk_core register timed
                                into clk_cfg like any clk_core data
reset latency                   the clk_core logic takes the reset at the third
                                rising clk_core edge after the fall and leaves
                                it at the third after the rise (specification,
                                Clocks and resets)
constraints                     unchanged bounds; the sign-off's reset crossing
                                for ``rst_core_n`` now ends at
                                ``u_clk_rst.u_core_rst.meta``
=============================== ===============================================

How the mend was checked on the netlist
---------------------------------------

The failing case needs a difference in delay between two branches of the
asynchronous reset net, which RTL simulation cannot show, so the netlist
is checked for the structure that makes it possible.

1. **Reset domains** (``make final-checks``, scripts/check_reset_domains.tcl,
   OpenROAD on the final database). For each reset pin it follows the
   fanout through combinational cells and through the registers that the
   pin clears or sets asynchronously, to every clocked endpoint, and fails
   where an endpoint's capture clock is not the reset's own, unless it is a
   synchronizer's first stage. On this run's final top::

       rst_core_n: 0 registers cleared or set asynchronously, 1 endpoints beyond them, 1 on clk_core, 0 synchronizer first stages
       rst_cfg_n: 2 registers cleared or set asynchronously, 833 endpoints beyond them, 833 on clk_cfg, 0 synchronizer first stages
       trst_n: 104 registers cleared or set asynchronously, 83 endpoints beyond them, 82 on tck, 1 synchronizer first stages
       reset domains: 9 checks, 0 failed

   On release 1.3's final top (the r13 clone's final.odb), the same script
   fails::

       rst_core_n: 8 registers cleared or set asynchronously, 507 endpoints beyond them, 465 on clk_core, 0 synchronizer first stages
       FAIL  rst_core_n changes no register of another clock asynchronously: 42 endpoints: u_regfile.acc_done$_SDFF_PN0_/D (clk_cfg), u_regfile.acc_rdata[0]$_SDFFE_PN0P_/D (clk_cfg), ... and 36 more
       reset domains: 9 checks, 1 failed

   The self-test (``make final-checks-selftest``) makes
   ``u_clk_rst.u_core_rst.q`` a flop cleared by ``rst_core_n`` in a copy of
   the final netlist and requires this FAIL line; it failed there with the
   same 42 endpoints. The same check answers the issue's question for the
   other resets: ``rst_cfg_n`` and ``trst_n`` still act asynchronously, and
   whatever their synchronizers' outputs reach as data is captured in
   their own domain, or (for ``trst_n``, once) by a synchronizer's first
   stage.
2. **Timing of the new path.** With ``flow/top/timing.tcl``'s reads of the
   final files (func mode, one corner a session) and ``report_checks -from
   [get_pins u_clk_rst.u_core_rst.q*/CLK]``, run on this run's files:
   into the register file, setup +230.2 ps at SS (``u_regfile.acc_done``) and hold
   +72.4 ps at FF (``u_regfile.core_req``; +164.5 ps at SS); from
   ``core_rst_n`` anywhere, setup +154.0 ps at SS (``u_seq.part_clk_en[1]``).
   The reading was made with an ad-hoc script that the repository does
   not keep. An earlier text gave +164.5 ps as the setup slack into the
   register file; that is the hold slack at SS. The sign-off's slack check
   covers these endpoints with the rest (below).
3. **Crossings.** The sign-off's crossings check passed (14 of 14) with the
   ``rst_core_n`` crossing ending at ``u_clk_rst.u_core_rst.meta``.
4. **Function.** The sign-off's equiv (netlist against RTL) and gatesim (the
   bench's runs on the final netlist) passed, and so did ``make
   sim-reset4`` (each reset alone and all three together from an unknown
   start).

The reset cases
---------------

The top bench's reset cases sweep the reset's fall across the access
(offsets 2 to 14 clk_core cycles, at 100, 400 and 800 ps into the cycle)
and judge the outcome; the watcher of the reset starts at the third edge
after the fall. All pass on release 1.4's RTL (sign-off bench, 17 of 17
items):

========================== ====================== ==============================
case                       placements             release 1.4's RTL
========================== ====================== ==============================
reset_power_up             39                     0 forbidden: 21 carried out
                                                  before the reset and undone,
                                                  18 carried out after it
reset_status_read          78                     0 forbidden: 42 answered before
                                                  the reset, 36 after it
reset_coef_read            39                     0 forbidden: 21 before, 18 after
========================== ====================== ==============================

``make bench-top-1.2`` (in CI) runs the same bench on release 1.2's RTL
(rtl/ with tests/release_1.4/rtl.patch and then tests/release_1.3/rtl.patch
taken out) and requires exactly the runs resets and config to fail:
reset_power_up 3 of 39 placements forbidden, reset_status_read 15 of 78,
reset_coef_read 3 of 39, and an IDLE channel's STATUS changed after 44 of
96 accesses.

The top's layout
----------------

Global route read setup -32.0 ps at SS (TNS -1,082.8 ps; the worst
endpoints all from ``res_tready`` into the stream's output registers, the
port path of releases 1.1 and 1.3), hold +16.7 ps at SS and +6.9 ps at FF,
and no overflow. The detailed route ended with no violation. ECO round 1
started from setup -27.2 ps and hold +2.4 ps on the route's parasitics,
put 512 cells on their SLVT twins (setup +21.0 ps), 113 buffers on 61
input ports for shift-mode hold, 19 hold buffers, two clock-leaf buffers
and 6 slew buffers (4 cells sized); 144 new cells and 228 edited nets,
and its route took 2,194 nets again and ended clean. Round 2
started from setup +14.0 ps and hold +2.9 ps, added 3 shift-mode buffers
on 3 ports and one slew buffer, and routed 71 nets again, clean. The skew
stage found the earliest sample register 30.1 ps ahead of clk_core's mean
at SS, inside its 40 ps target, and changed nothing.

Sign-off
--------

The clone was made without the locked limits beside it, so the
partition's sign-off inside ``make release`` (23:07 to 23:29) ran with the
lock check not applicable::

    SIGNOFF PASS bpa_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpa_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The locked limits were put beside the clone at 00:13, before the top's
sign-off began, and the partition's two sign-off runs were repeated with
the lock on the same partition files: a second clone at a9cbeea
(/var/cache/bongo-bpa/r15p) with a copy of r15's build/bpa_part, with the
commands of ``make part-signoff`` and ``make part-release`` (00:14 to
00:35)::

    SIGNOFF PASS bpa_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpa_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock passed (2 of 2 files), and the partition's rows that ``--record``
wrote to runs/signoff.csv equal r15's byte for byte; runs/signoff.csv is
r15's.

The top (``make top-signoff``, build/signoff/bpa_top_full, ``--record``)::

    OPEN  lvs          6 of 7 items passed
            fail wells: 996 n-wells reach no tap (fill every row) [open: tool: ...]
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 9412 of 'M4 vertical width may not be an even
                 integer multiple of its minimum width' [open: tool: ...]
    SIGNOFF OPEN bpa_top (not signed off): 27 passed; open: drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes: lock, size, structure, design, equiv, placement,
parasitics, grid, electrical, slack, crossings, corners, bench, coverage,
routing, macros, constrained, clocks, exceptions, sdc, power, gatesim,
rtl, ir, mutants, levels and goals. ``signoff run --release``
(build/signoff/bpa_top_release) passes the same checks and record (18 of
18), and fails drc and lvs, which it does not take as open::

    SIGNOFF FAIL bpa_top (not signed off): 28 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults

The two 'tool:' rows were tried again with signoff 1.6d and stand as in
releases 1.0 to 1.3, with this run's figures; their stand-ins pass: ``make
nested-drc`` ("M4.W.3: 9412 markers on supply pins of the 4 SRAMs in each
of 4 partitions, 0 elsewhere") and ``make wells`` (1,335 n-wells, none
without a tap). The top is not signed off.

Before and after
----------------

Release 1.3 (run record Release 1.3, after its skew stage) against this
run; sign-off figures, setup / hold in ps, TNS 0 everywhere:

====================================== ================== ==================
figure                                 release 1.3        release 1.4
====================================== ================== ==================
top verdict                            OPEN (27 pass;     OPEN (27 pass;
                                       drc, lvs)          drc, lvs)
func and baoff, SS                     +11.5 / +9.8       +12.3 / +22.6
func and baoff, TT                     +154.6 / +14.5     +144.6 / +12.0
func and baoff, FF                     +201.7 / +3.0      +210.8 / +4.1
shift, SS                              +627.5 / +2.5      +639.9 / +13.6
shift, TT                              +700.5 / +9.7      +707.0 / +12.0
shift, FF                              +736.2 / +2.9      +740.4 / +2.7
flat timing, setup SS / worst hold     +9.7 / +2.5        +9.7 / +2.7
sample registers' lead at SS (44.4)    32.9 (after the    30.1 (the skew
                                       skew stage)        stage changed
                                                          nothing)
IR drop VDD_AON / VSS / VDD_BA (%)     1.94 / 1.64 /      1.94 / 1.64 /
                                       1.42               1.42
power at TT, func, peak window (mW)    165.6              165.6
readout (cycles per bin)               1.0020             1.0020
worst slew against its limit, SS       0.182 of 0.2 ns    0.317 of 0.32 ns
                                       (partition input)  (``place4326/A``)
worst register clock pin slew (ps)     45.0               48.1
cells, synthesized / routed            19,282 / 25,141    19,282 / 25,101
cell area (um2)                        3,281.5            3,282.0
wire (um)                              287,523            287,159
SLVT share, top / chip (%)             6.35 / 16.52       7.68 / 16.77
ECO nets routed again, round 1 / 2     1,555 / 620        2,194 / 71
====================================== ================== ==================

The partition's figures are those of release 1.1.

Own checks, netlist simulations, hand-off
-----------------------------------------

In the run of record, on its files, all pass: ``make sim-reset4`` and
``make sim-poweroff`` (RTL), ``make final-checks`` (SLVT 7.68% of the top,
18.81% of the partition, 16.77% of the chip; 604 of 604 partition outputs
through a VDD_AON clamp in the spine; reset domains as above), ``make
flat-timing`` (setup +9.7 ps at SS inside ``u_part3``, the top's own paths
+12.3; hold +4.1 ps at FF in func and baoff, +2.7 at FF in shift; no pin
over the slew limit), ``make sim-scan`` (0101 and 0011 through all ten
chains, 1,128 flops in each partition chain, 1,741 and 1,740 in the
top's), ``make sim-mbist`` (18 of 18 SRAMs over AXI and over the TAP, and
its run with VDD_BA off), ``make sim-poweroff-netlist`` (2,829 cycles),
``make wells``, ``make chain-entry`` and ``make nested-drc``. ``make
handoff`` wrote every view, its UPF check passed, and the eight self-tests
passed, each failing its bad input.

Checksums
---------

build/checksums.txt of the run of record; the partition's lines equal
release 1.1's and 1.3's::

    # SHA-256 of the build's files, written by scripts/checksums.sh
    dd1e07f2229633f46f27a4def9b7804aec506dbb4dd90dd53673531ae6946222  build/bpa_part/synth.v
    66f02297a1f8bc2f5537af80bc51b55cd177e4f53348adfd40c45df41f5e4fc8  build/checksums/bpa_part_place.def
    90e49793773764bd0ff5afc8a3bfd7e3099cad014d31a1a56e088b5d96582763  build/bpa_part/final.v
    f7774cf6a5ffd0cb149108a72452a6847321d5a060390fcc8a04e3c69957a7f2  build/bpa_part/final.def
    0450325148055f95ba27f81fe40f084df34a0e706827e4af4ec4b27f90fec464  build/bpa_part/final.gds
    cd78b906cf8e0f5b5e7ae4d79c2b7481234746ce796bfc9537a60e0bacf7f011  build/bpa_top/synth.v
    cae77bbc7672c848ff759ced5c1be17010662779be866c96a5f83e887a4f58b9  build/checksums/bpa_top_place.def
    5dd8024409aa847a65fb2d5f9fde72aeacdb6b13b98e7b7f6f83f90468f0ea21  build/bpa_top/final.v
    115bb15798d17694ecd078372bd0709fb89eb50d3c1fb3de0f338fb1bf7d8b2b  build/bpa_top/final.def
    1db48778c1d4801d4ea42ce9b408c44ec006f44b194ca85349c7ce22f86b50f0  build/bpa_top/final.gds
    cfc8b0a0e8b856c0bdbfef120397c2c650164c866fd2f9a2bd85d8955b4f708a  build/bpa_part/views/bpa_part.lef
    7263171233fa214ad359c88058b49df37d7a378f20daad6cfd92d937bc786999  build/bpa_part/views/bpa_part_slow.lib
    51e3eaced0419d5ce8875c99ee4a69c25b91db1a2812dd4156e19d31ec0d1c4b  build/bpa_part/views/bpa_part_fast.lib
    2556f3a932936099c50fd10756bf46730885a5429cb54808119c39754c826b7d  build/bpa_part/views/bpa_part_typical.lib

The layout picture (runs/images/bpa_top_route.png) is ``make
top-final-image`` on this run's final DEF.

Times
-----

Each stage's end, read from the modification time of its log or report in
the clone (30 to 31 December, UTC):

=============================================== ========
stage                                           ended
=============================================== ========
partition synthesis                             22:28
partition detailed route                        23:04
partition timing views (three corners)          23:07
top synthesis                                   23:08
top pins                                        23:09
top placement                                   23:11
top clock tree                                  23:18
partition sign-off, ``--record``                23:18
partition sign-off, ``--release``               23:29
top global route                                23:30
top detailed route                              23:55
top ECO round 1                                 00:15
top ECO round 2                                 00:38
top skew stage                                  00:39
top final report and GDS                        00:41
top sign-off, ``--record``                      01:09
hand-off views                                  01:11
top sign-off, ``--release``                     01:41
=============================================== ========

Open items
----------

- **The top is not signed off:** drc and lvs stay open on the two 'tool:'
  rows, with their stand-ins passing, and ``make release`` ends with exit
  status 2 on them.
- **ECO size:** round 1 routed 2,194 nets again (aim under 1,000), more
  than release 1.3's 1,555, because global route left setup at -32.0 ps
  over many of the stream's ``res_tready`` endpoints and round 1 put 512
  cells on SLVT; round 2 still ran, for shift-mode hold at 3 ports and one
  slew buffer (``eco_size`` in signoff/pending).
- **Thin margins:** hold +2.7 ps at FF in shift, and the worst slew 0.317
  ns against 0.32 ns at SS on ``place4326/A``. Both pass.
- **Two mutant survivors** in the top bench's draw have no test:
  ``bpa_stream_out.sv:59`` (``rd_en`` stuck on at the trailer) and
  ``bpa_bin_integrator.sv:65`` (``!abort`` stuck at 1 in ``sum_read``).
  Each only adds an SRAM read whose data nothing uses, which no test at the
  ports can see; the bars (29 of 30 and 19 of 20) pass.
- **The delay case itself is not simulated:** no run puts a delay between
  branches of the reset net; the mend is checked by structure (reset
  domains), by timing and by the RTL bench's sweep.
