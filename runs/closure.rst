Closure: partition runs D to D3, top T7
=======================================

T6 with its second ECO round left the top SIGNOFF OPEN (routing 35, drc 13
route markers, lvs 9 shorts, electrical 3 pins) and the own flat timing
unmet (hold -0.1 ps at FF, 101 partition input pins over the slew limit).
This record takes each class to its cause. The runs are partition run D
(flow at 6638e83), run D2 (the same from its tree stage, 5d5fc92) and top
T7 from its floorplan (6183497).

Slew inside the partitions
--------------------------

Flat timing of T6 with run C (flow/flat) read::

    slew_violations 104
    slew_violations_in_partitions 101
    slew_worst_pin u_part3/hold3776/A      (628.39 ps against 320)

The partition's inputs went from the pin straight to loads anywhere in the
partition, most of them hold buffers that its repair had put there. Its own
run drove each input from a BUFx4 at the pin, and its Liberty view gave the
top only the pin's capacitance, with no limit on the pin. Neither level saw
the top's channel wire in front of the partition's inner wire.

Run D gives every data input a BUFx2 at its pin (289 ports) with the pin's
net kept from repair, times the inputs with a boundary slew budget of 200 ps
at SS, and writes the budget into the views as each input pin's
``max_transition``, which the top's repair holds (specification, Partition
boundary). Flat timing of T6's unchanged top with run D's files then found
40 pins over the limit, every one at a new port buffer's input (worst
``u_part3/port_buffer_pb_wdata_20_/A``, 544 ps): the top's wires themselves,
which T6's repair had built without the limit. T7 is repaired with it.

Run D's first sign-off (13.5 minutes at -j 4) failed one check::

    FAIL  sdc   fail driver/func: bist_addr[0], ... and 285 more: no set_driving_cell
                for both edges, min and max

With the driving cell back in the sign-off modes, the second failed hold::

    FAIL  slack fail hold/func/FF: -0.003157 ns (at least 0), pb_wdata[31] to
                u_bus.req_wdata[31]$_DFF_P_/D; 13 of 4833 endpoints miss

The flow had timed both edges of the inputs with the budget's 200 ps, which
delays the port buffer and hides hold on the input paths. The flow now times
the late edge with the budget and the early edge from the sign-off's BUFx4.
Swapping the 52 LVT buffers of those paths to RVT left -1.1 ps, because the
capture flops' clocks arrive up to 27 ps after the mean, so run D2 was built
again from the tree stage with the corrected constraints.

Run D2 passed slack in its sign-off (setup +8.7 ps at SS, hold +9.7 ps at
FF) and failed electrical::

    FAIL  electrical  fail slew/func/SS: 18 pins over; worst
                      u_integrator.a1_d_hi[4]$_DFF_P_/SE 0.3288 ns (at most 0.32)
                      fail slew/func/FF: 30 pins over; worst ... 0.3536 ns

The pins are 58 SE pins on one BUFx24 of the scan-enable tree, which the
route had lengthened after the repair at global route. Swapping that driver
to SLVT in the ECO brought SS to 0.3201 ns and left FF at 0.351 ns. Run D3
was then built again from its global route with 20% of slew and load
margin there. Its repair found 24 nets over and buffered them, and its
sign-off failed electrical again, on another net of the same tree::

    FAIL  electrical  fail slew/func/SS: 49 pins over; worst
                      u_filter.pre[4][8]$_DFF_P_/SE 0.3772 ns (at most 0.32)
                      fail slew/func/FF: 60 pins over; worst ... 0.4116 ns

``net36``, driven by ``wire36`` (a BUFx24 that repair_design put on a long
wire), carries 57 loads over about 30 by 30 um (67 to 82 fF), and the
route's wire puts 0.377 ns on its far pins. The flow's own session on the
final database reads the same slew, so the repair before the route
underestimated that net's wire. The margin alone did not cure it, and the
partition is not signed off: a fanout limit in the flow's repair and a
slew repair with buffering on the routed database are the next steps. Every
other check passes.

=================================== ========== ========== ========== ==========
figure                              run C      run D      run D2     run D3
=================================== ========== ========== ========== ==========
port buffers at the inputs          288        289        289        289
hold buffers at the tree stage      2,154      1,525      1,903      1,903
setup slack at SS, sign-off (ps)    +7.9       +7.2       +8.7       +9.2
hold slack at FF, sign-off (ps)     +9.0       -3.2       +9.7       +9.5
slew pins over 0.32 ns at SS        0          0          18         49
IR drop (limit 0.3%)                0.234%     -          -          0.243%
cell area (um2)                     3,420.5    3,393.9    3,418.8    3,423.6
sign-off                            PASS       FAIL       FAIL       FAIL
                                               (sdc,      (electr.)  (electr.)
                                               then hold)
=================================== ========== ========== ========== ==========

Run times at 4 threads, with other runs beside them: run D 54 minutes from
synthesis, D2 (from the tree stage) 45 minutes, D3 (from global route) 55
minutes; each sign-off 13.5 to 16 minutes at -j 4.

The views' hold on the partitions' outputs
------------------------------------------

With T6's top and run D's files, the top's own timing at FF read the hold of
``u_part1/pb_rdata[10]`` into ``g_channel[1].u_clamps.data_q[12]`` as
+30.0 ps, and flat timing read +12.0 ps on the same path. The worst path out
of each partition differed by 16.1 to 16.8 ps the same way:

========= ================== ==================
partition top with the view  flat
========= ================== ==================
u_part0   +31.7 ps           +15.2 ps
u_part1   +23.6 ps           +7.5 ps
u_part2   +41.2 ps           +24.9 ps
u_part3   +27.8 ps           +11.0 ps
========= ================== ==================

The view's clock-to-output arc of ``pb_rdata[10]`` at FF is 178.4 ps. Timed
inside the partition at FF, the path is 169.2 ps early and 176.1 ps late, and
flat timing, with the top's clock at the pin and the early derate on every
cell, puts it at 156.2 ps. ``write_timing_model`` keeps one delay for each
arc, the late one, and the top then applies its early derate to that. The
views' SDC derates are not in the arcs (a view written without them was the
same file).

The top's flow sessions therefore derate the partitions' early arcs to 0.84
instead of 0.95 (``derate_partition_outputs`` in ``flow/top/libs.tcl``),
20 ps less on the 178 ps arc. On T6's top with run D's views that read the
same four paths as +8.3, -0.9, +15.6 and +8.1 ps, 3 to 9 ps under flat
timing, so the top's hold repair covers the gap. The sign-off reads the
SDC alone.

Top power grid and the ping-pong SRAMs' edges
---------------------------------------------

T6 built part of its grid in the ECO (second M8 straps, the partition feed
straps, the SRAMs' outer halos cleared) and rerouted about 4,500 nets after
it. Its last route violations lay at strap ends cut at or beside the SRAMs.
T7 draws the whole grid in its power-grid stage (Physical design, Top power
grid and bumps), so placement, the tree and both routers see it.

A trial from the floorplan with run C's views (the budget added by hand)
judged the SRAM area at global route:

=============================================== ========= ==============
grid over the SRAMs                             overflow  where
=============================================== ========= ==============
odd M6 pairs cut over SRAMs and 3 um bands      53        M6 25, M4 27 at
                                                          x 206 to 210 um
also even pairs cut beyond the outer M5 straps  0
=============================================== ========= ==============

The overflow sat over the east SRAM's east side, where the wires from
``u_part2``'s strip to its pins under the SRAM leave M6. The second trial
also had six rip-up rounds in place of two. Its global route ended with
setup +7.1 ps at SS and hold +10.0 ps at FF.

South pins
----------

The pins of ``axi_wvalid`` and ``axi_rdata[26]`` stood at partition side
edges, within 0.3 um of where the partitions' M6 VSS pins end 0.64 um above
the die edge, and the router left each on M6 into the channel across that
end (two shorts with VSS in T6). The pin script now keeps each pin
0.25 um clear of the ends of supply shapes on the layer below, partition
pins included, as it keeps clear of straps on its own layer, and
``make top-check`` fails on a pin that breaks either rule. On T6's placement
it fails on ``axi_wvalid``, ``axi_araddr[0]`` and ``axi_rdata[26]``, and it
passes on T7's.

Top T7
------

T7 ran from its floorplan with run D's views (flow at 6183497):

==================================== ========== ==========
figure                               T6         T7
==================================== ========== ==========
overflow at global route             97         0
setup at SS at global route (ps)     -3.5       +5.2
hold at FF at global route (ps)      +10.2      +8.0
cells at global route                22,271     22,644
detailed-route passes                15         12
violations after the last pass       60         0
detailed route at 8 threads          2 h 29 min 45 min
==================================== ========== ==========

The detailed route's passes read 10,486, 2,483, 1,462, 151, 12, 6, 6, 2, 2, 2,
2 and 0.

On the route's extracted parasitics hold missed by 14.7 ps at FF in func
(296 endpoints, TNS -620 ps, worst ``u_axi.aw_held`` SI) and the shift
mode's input ports by up to 28.2 ps (``axi_wdata[28]``). The global route's
estimate had read +8.0 ps and -10.7 ps. The ECO therefore added 131 buffers
on 64 input ports and 361 hold buffers and sized 2 cells (494 cells, 912
nets edited), and with the nets of the 5,415 cells beside the new ones it
routed 6,629 nets again. The aim of under 100 nets was missed, and the gap
between the estimate before the route and the extraction is the cause that
the next run has to take on.

The ECO's first attempt stopped in its third detailed-route pass::

    [ERROR DRT-1231] Pin u_axi.axi_rdata\[13\]$_SDFFE_PN0P_/SI does not have access point

after passes of 11,296 and 1,471 violations. The flop's net had not been
edited. The ECO stage now runs again when its route stops that way, with the
named pin's net routed again too, for up to three attempts
(``reports/eco_access_pins.txt``). The second attempt took that net in (6,630
nets) and was killed by the kernel for memory in its second pass (20 GB
resident), while a ``make`` of the layout picture, which reads the final
database and so the ECO's, had started a third ECO session beside it. A
third attempt was still routing when these records were written, and T7's
sign-off and own checks ran on its route without the ECO (``TOP_ECO=0``).

Sign-off of T7's route
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bpa_top.toml --record`` on T7's route with run D3's
partition (48 minutes at -j 5, beside the ECO) gave SIGNOFF FAIL, 21 checks
passing. Routing, lvs and electrical failed only on the pending rows of T6
that no longer had anything under them, and levels on the partition's own
FAIL. drc is open on the 'tool:' rule M4.W.3 alone (9,412 markers, every one
on a nested SRAM pin by ``make nested-drc``), with no marker of a route
violation:

================================ ======================== ========================
check                            T6 after its ECO round 2 T7 route, no ECO
================================ ======================== ========================
routing                          35 violations            clean
lvs shorts                       9                        none
electrical (slew at SS)          3 pins, 0.378 ns         none
slack                            pass                     hold -14.7 ps FF func
                                                          (149 endpoints), -3.1 ps
                                                          TT (4)
ir (2.1%)                        1.71 / 1.62 / 1.44%      2.47 / 1.60 / 1.41%
                                 (VDD_AON / VSS / VDD_BA)
crossings                        pass                     1 unlisted chain end
drc route markers                13                       none
================================ ======================== ========================

The three classes that T6 left open at the SRAMs' edges and the south pins
are clean. Hold is the ECO's work. The drop on VDD_AON is new: its worst
point is the west ping-pong SRAM (17.3 mV at 166.31, 160.13 um). The even M6
pairs now stop 0.3 um past the outermost M5 straps over each SRAM, so the
SRAM's M5 straps reach the rest of the grid only through those pieces and
the M7 straps that cross them. Carrying M7 straps of both rails over each
SRAM's middle, or the even pairs across to the bands, is the next change,
judged by the same global route. The chain end is ``u_regfile.cfg_thr_hi[67]``
on ``scan_out[8]``, which the configuration's entry for chain ends did not
name because the top's chains are stitched by location; it names it since.

Own checks on T7's route with run D3: ``make final-checks`` passes (SLVT
5.35% at the top, 16.6% of 130,424 cells over the chip, 604 clamps), ``make
wells`` finds all 1,335 n-wells tied, ``make nested-drc`` places all 9,412
M4.W.3 markers on nested SRAM pins, ``make sim-scan`` shifts both patterns
through all ten chains (2,253 cycles, 26 minutes beside the other runs), and
``make sim-mbist`` passes its three runs (6 minutes), and ``make
sim-poweroff-netlist`` passes (3,597 always-on flop bits, 2,829 cycles, 5
minutes). ``make handoff`` built every view from these final files and
passed its UPF check. Flat timing reads setup +9.2 ps
at SS, hold -14.7 ps at FF in func and -28.7 ps in shift, and 196 pins over
the slew limit, every one on run D3's scan-enable net in the four partitions.
No partition input pin is over the limit (101 in T6).
