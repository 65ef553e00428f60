# Top fill, final database, DEF, netlist and parasitics

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/summary.tcl

read_db $::env(TOP_DIR)/eco.odb
source $::env(TOP_FLOW)/libs.tcl
set block [ord::get_db_block]

# The SRAM clock buffers of T5 kept the backslashes of the SRAMs' escaped
# names, which the SPEF reader rejects
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match clkbuf_* $name] && [string first "\\" $name] >= 0} {
    $object rename [string map [list "\\" ""] $name]
  }
}

# The sample clocks' tree nets carry the gate's hierarchical name, with an
# escaped index ahead of a dot (g_channel\[0\].u_sample.clk). They take plain
# names here. That did not cure what it was aimed at: the sign-off still finds
# the same 32 nets without full parasitics, under their new names, and its
# power run still stops on a buffer net of these trees. The lasting fix
# belongs in the tree builder's naming, not here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK" && [regexp {\\\[[0-9]+\\\]\.} $name]} {
    $net rename [string map [list "\\\[" _ "\\\]" _ . _] $name]
    incr renamed
  }
}
puts "final: $renamed nets renamed"

set fillers [kit_fillers]
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(TOP_DIR)/final.odb
write_def $::env(TOP_DIR)/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(TOP_DIR)/final.v

# Parasitics, written after the database because extraction drops the
# router's patches. ASAP7 has one set of extraction rules, so both corners
# read the same SPEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_DIR)/final.spef
read_spef $::env(TOP_DIR)/final.spef
read_built_sdc bpa_top slow
write_stage_summary bpa_top final
