Top back end: scan, routing and the ping-pong SRAM pins
======================================================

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
