# Parasitics of the routed top for the ECO stage, in a session of its own,
# because extraction drops the router's patches from the database in memory

source flow/common/platform.tcl

# The ECO round's source database (ECO_SOURCE) into its SPEF (ECO_NAME)
read_db $::env(TOP_DIR)/$::env(ECO_SOURCE).odb
source $::env(TOP_FLOW)/libs.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_DIR)/$::env(ECO_NAME).spef
