# Partition global route, with repair on its parasitics

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/summary.tcl

set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
read_kit_libs $macros
read_db build/bpa_part/cts.odb
set_kit_rc
set_kit_dont_use

# Routing
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file build/bpa_part/reports/global_route_congestion.rpt -verbose

# Repair on global route parasitics
estimate_parasitics -global_routing
read_built_sdc bpa_part slow
# Slew and load keep a margin for the detailed router's detours. Run D2,
# repaired without one, had 58 SE pins of one BUFx24 in the scan-enable tree
# at 0.329 ns (SS) and 0.354 ns (FF) against 0.32 after routing.
# Run D3, with the margin but no fanout limit, still had 49 SE pins of one
# 57-load net at 0.377 ns: the limit of the place stage holds here too.
set_max_fanout $::max_fanout [current_design]
repair_design -slew_margin 20 -cap_margin 20
# A few cells on the filter's multiplier paths go to SLVT here, which sizing
# alone did not close.
repair_timing -setup -setup_margin 10 -skip_buffer_removal
read_built_sdc bpa_part fast
repair_timing -hold -hold_margin 15 -skip_vt_swap
read_built_sdc bpa_part slow
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Moved and new cells
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file build/bpa_part/reports/global_route_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
read_built_sdc bpa_part slow
write_stage_summary bpa_part global_route
write_guides build/bpa_part/route.guide
write_db build/bpa_part/global_route.odb
