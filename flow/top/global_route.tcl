# Top global route

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/summary.tcl

read_db $::env(TOP_DIR)/cts.odb
source $::env(TOP_FLOW)/libs.tcl
read_built_sdc bpa_top slow
set_kit_rc
set_kit_dont_use
derate_partition_outputs
source $::env(TOP_FLOW)/layers.tcl

source $::env(TOP_FLOW)/clamp_nets.tcl
protect_clamp_nets

# tck's pin is on the south edge, and its wire crosses u_part3 on M7, where
# the global router sees two or three tracks a routing cell. With the tree's
# double-spaced rule it did not fit there and ran along the die edge instead,
# 6,800 of 7,000 overflows (T4). It takes the default rule.
[[[ord::get_db_block] findBTerm tck] getNet] setNonDefaultRule NULL

# Rip-up rounds: over the SRAMs each round took about 40 s in T6
pin_access
global_route -allow_congestion -congestion_iterations 6 -verbose \
  -congestion_report_file $::env(TOP_DIR)/reports/global_route_congestion.rpt

# Shift-mode hold at the input ports, measured on the tree's database by
# shift_hold.tcl, to a target of 30 ps. With 10 ps, release 1.0's ECO
# rounds still added 192 and 41 buffers on 101 and 41 ports: from the tree's
# estimate to the routed top the ports' slack fell by 22 ps at the median
# and by up to 62 ps, beside the buffers added here. On the routed trials of
# release 1.1, 30 ps left 39 ports under 5 ps, 284 ps short in all (x5),
# against 66 ports and 1,365 ps with 10 ps (x0).
source $::env(TOP_FLOW)/shift_buffers.tcl
set block [ord::get_db_block]
global_route -start_incremental
buffer_shift_ports $block $::env(TOP_DIR)/reports/shift_hold_ports.txt 30.0 shift_port
detailed_placement
global_route -end_incremental -allow_congestion

# Repair on global-route parasitics, as at the tree: setup at the slow
# corner, hold at the fast one, each followed by legal placement and an
# incremental route of the nets that moved
# Slew and load keep a margin for the detailed router's detours. T5 had 16
# slew misses at global route and 130 after routing, and T6, with 15% of
# slew margin, 29 after routing. The partitions' input pins carry the
# boundary slew budget of their views as a limit.
estimate_parasitics -global_routing
source $::env(TOP_FLOW)/repair.tcl
repair_design_all -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_vt_swap
read_built_sdc bpa_top fast
set_flow_hold_margins
repair_timing -hold -hold_margin 10 -skip_vt_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Setup once more on the routes of the moved and new cells. In T8's first
# global route the setup repair left +0.7 ps, and after the hold buffers and
# their incremental route the estimate read -58.9 ps at SS (TNS -1,339 ps):
# place3528, which the placement stage had put between the two ping-pong
# SRAMs, 36 um from its driver, got a route on M2 and M3 round the east
# SRAM's top, and its OA211x2 load took 91 ps.
estimate_parasitics -global_routing
read_built_sdc bpa_top slow
repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect

estimate_parasitics -global_routing
write_stage_summary bpa_top global_route
write_guides $::env(TOP_DIR)/route.guide
write_db $::env(TOP_DIR)/global_route.odb
write_def $::env(TOP_DIR)/global_route.def
