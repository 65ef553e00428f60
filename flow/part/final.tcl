# Partition final database, DEF, netlist and parasitics

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/summary.tcl

set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
read_kit_libs $macros
read_db build/bpa_part/eco.odb
global_connect

write_db build/bpa_part/final.odb
write_def build/bpa_part/final.def
write_verilog -remove_cells [concat [kit_fillers] TAPCELL_ASAP7_75t_L] build/bpa_part/final.v

# Parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/bpa_part/final.spef
read_spef build/bpa_part/final.spef
read_built_sdc bpa_part slow

report_clock_tree build/bpa_part/reports/final_clock.txt
write_stage_summary bpa_part final

# Abstract for the top
file mkdir build/bpa_part/views
write_abstract_lef -bloat_occupied_layers build/bpa_part/views/bpa_part.lef
