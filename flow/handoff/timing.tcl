# Hand-off timing view or constraints of one level at one corner

source flow/common/platform.tcl
source flow/common/clock.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set view $::env(VIEW)
set out $::env(HANDOFF_LEVEL_DIR)

# Libraries and the final layout
if {$level eq "bpa_top"} {
  read_kit_corner_libs {fakeram_256x64} $corner
  read_liberty $::env(PART_VIEWS)/bpa_part_$corner.lib
} else {
  read_kit_corner_libs {fakeram_256x128 fakeram_256x64 fakeram7_64x28} $corner
}
read_db $::env(LEVEL_DIR)/final.odb

# The SDC is read after the parasitics, because its port budgets count from
# the clock arrivals as they stand when it is read.
read_spef $::env(LEVEL_DIR)/final.spef

# Timing model
# write_timing_model adds an input's driving cell to every arc from it, and
# the top's SDC has no switch to leave its driver out, so this session skips
# set_driving_cell.
if {$view eq "liberty"} {
  proc set_driving_cell {args} {
    puts "handoff: set_driving_cell left out of the timing model"
  }
  read_built_sdc $level $corner
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
} else {
  # Constraints as read in the mode, with every value resolved
  read_built_sdc $level $corner
  set sdc_file $out/${level}_${mode}_$corner.sdc
  write_sdc -no_timestamp $sdc_file.body
  set sdc [open $sdc_file w]
  puts $sdc "# $level in mode $mode at the $corner corner, written by write_sdc (flow/handoff/timing.tcl)"
  puts $sdc "# from constraints/$level.sdc as read on the final layout and its parasitics."
  puts $sdc "# Reference pins name register clock pins of the final netlist."
  puts $sdc "set_units -time ps -capacitance fF"
  set body [open $sdc_file.body]
  puts -nonewline $sdc [read $body]
  close $body
  close $sdc
  file delete $sdc_file.body
}
puts [format "handoff: %s %s %s %s setup %.1f ps hold %.1f ps" $level $view $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
