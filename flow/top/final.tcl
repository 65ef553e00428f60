# Top fill, final database, DEF, netlist and parasitics

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/summary.tcl

# The routed database, or the ECO's (TOP_ECO=1 in make)
read_db $::env(FINAL_SOURCE)
source $::env(TOP_FLOW)/libs.tcl
set block [ord::get_db_block]

# Names that the clock tree builder made from escaped hierarchical names
# take plain ones: brackets, dots and backslashes become underscores. The
# SRAM clock buffers of T5 kept the backslashes of the SRAMs' escaped names,
# which the SPEF reader rejects. The sample clocks' tree buffers and nets
# (clkbuf_3_3_0_g_channel\[0\].u_sample.clk) lost only their backslashes
# in T5 and T6, and their dots then read as hierarchy: the sign-off found 30
# of their nets without parasitics, timed the sample registers' clocks 75 ps
# early at SS (port skew, hold into the register file) and its power run
# stopped on one of them.
proc plain_name {name} {
  return [string map [list "\\\[" _ "\\\]" _ "\[" _ "\]" _ . _ "\\" _] $name]
}
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  set tree_object [regexp {^(clkbuf|clknet|clkload)_} $name]
  if {[string match *dbNet $object] && [$object getSigType] eq "CLOCK"} {
    set tree_object 1
  }
  if {$tree_object && [regexp {[][\\.]} $name]} {
    $object rename [plain_name $name]
    incr renamed
  }
}
puts "final: $renamed clock tree names made plain"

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
