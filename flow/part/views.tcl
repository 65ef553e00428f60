# Partition timing view and clock insertion delay at one corner

source flow/common/platform.tcl
source flow/common/clock.tcl

set corner $::env(CORNER)
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
read_kit_corner_libs $macros $corner
read_db build/bpa_part/final.odb

# The view is written in the flow's mode, so the scan arcs stay in it, and
# without the SDC's input drivers, which write_timing_model would add to
# every arc.
set ::timing_view 1
read_spef build/bpa_part/final.spef
set ::clock_tree_built 1
read_sdc constraints/bpa_part.sdc

file mkdir build/bpa_part/views
set view build/bpa_part/views/bpa_part_$corner.lib
write_timing_model -library_name bpa_part_$corner -cell_name bpa_part $view

# Boundary slew budget on every input pin, which the top's repair then holds
set file [open $view]
set text [read $file]
close $file
set limited [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $::boundary_slew;"]
if {$limited eq $text} {
  error "views.tcl: no input pin in $view"
}
set file [open $view w]
puts -nonewline $file $limited
close $file

# Insertion delay
report_clock_tree build/bpa_part/reports/views_clock_$corner.txt
set times {}
foreach pin [all_registers -clock_pins] {
  if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} continue
  lappend times [dict get [clock_pin_arrivals $pin] $corner]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set insertion [open build/bpa_part/views/insertion_$corner.txt w]
puts $insertion [format "%s mean %.1f min %.1f max %.1f" $corner $mean \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
close $insertion
