# Top detailed route

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/summary.tcl

read_db $::env(TOP_DIR)/global_route.odb
source $::env(TOP_FLOW)/libs.tcl
read_built_sdc bpa_top slow
set_kit_rc
read_guides $::env(TOP_DIR)/route.guide

# Signals stay on M7 and below, M8 and M9 carry the supplies
set_routing_layers -signal M2-M7 -clock M4-M7
# T5 stalled at about 2,400 violations from its fifth pass on (2,460, 2,394,
# 2,338). The router stops after fifteen passes, and each pass writes its
# violations for the congestion picture.
detailed_route -output_drc $::env(TOP_DIR)/reports/route_drc.rpt -verbose 1 \
  -droute_end_iter 15 -drc_report_iter_step 1
write_db $::env(TOP_DIR)/route.odb
