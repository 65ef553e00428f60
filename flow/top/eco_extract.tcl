# Parasitics of the routed top for the ECO stage, in a session of its own,
# because extraction drops the router's patches from the database in memory

source flow/common/platform.tcl

# ECO_ROUND 1 extracts the routed database into eco.spef, round 2 round 1's
# database into eco2.spef
set source [dict get {1 route 2 eco} $::env(ECO_ROUND)]
set name [dict get {1 eco 2 eco2} $::env(ECO_ROUND)]
read_db $::env(TOP_DIR)/$source.odb
source $::env(TOP_FLOW)/libs.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_DIR)/$name.spef
