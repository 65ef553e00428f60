# Stand-in top netlist and global-route parasitics from an earlier top database, for flat runs ahead of the routed top

source flow/common/platform.tcl

set database $::env(FLAT_STANDIN_DB)
set folder $::env(FLAT_STANDIN_DIR)
if {![file exists $database]} {
  error "standin.tcl: no top database at $database"
}
if {![file exists $::env(FLAT_STANDIN_PART_LIB)]} {
  error "standin.tcl: no partition view at $::env(FLAT_STANDIN_PART_LIB)"
}
file mkdir $folder
read_db $database

# Taps and fill have no Liberty view, so they are left out as in the final netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/bpa_top.v

# One corner is loaded, so the estimate is written to one file.
# Wire resistance and capacitance do not depend on the corner.
read_kit_corner_libs fakeram_256x64 slow
read_liberty -corner slow $::env(FLAT_STANDIN_PART_LIB)
set_kit_rc
source flow/top/layers.tcl
estimate_parasitics -global_routing -spef_file $folder/bpa_top.spef
foreach file_name [glob -nocomplain $folder/bpa_top_*.spef] {
  file rename -force $file_name $folder/bpa_top.spef
}

# The estimate's writer escapes some underscores (g_half\_0\__u_sram), which
# OpenSTA reads as a syntax error. An underscore needs no escape in SPEF.
set channel [open $folder/bpa_top.spef]
set text [read $channel]
close $channel
set channel [open $folder/bpa_top.spef w]
puts -nonewline $channel [string map {\\_ _} $text]
close $channel
puts "standin.tcl: $folder/bpa_top.v and $folder/bpa_top.spef from $database"
