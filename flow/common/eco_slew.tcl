# Cell swaps of the partition ECO, shared by its setup and hold sessions
#
# An LVT or RVT cell and its twin of another flavour share one footprint and
# one pin layout, so a swap needs no new wire, only a new GDS.

# Cells on every path under the margin take their twin, in rounds until none
# is left or no cell can be swapped. path_type is max (setup) or min (hold);
# a cell is swapped when its master matches pattern, whose first group is the
# base name, and it becomes base_ASAP7_75t_<twin>. Returns the number of
# cells swapped.
proc swap_path_cells {path_type margin pattern twin label} {
  set swapped 0
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay $path_type -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set candidates {}
    foreach path_end $paths {
      foreach point [get_property $path_end points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq ""} continue
        if {![regexp $pattern [get_property $inst ref_name] -> base]} continue
        dict set candidates [get_property $inst full_name] ${base}_ASAP7_75t_$twin
      }
    }
    if {[dict size $candidates] == 0} {
      break
    }
    dict for {name master} $candidates {
      if {[llength [get_lib_cells -quiet */$master]] == 0} continue
      replace_cell [get_cells $name] $master
      incr swapped
    }
    set worst [expr {$path_type eq "max" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]
    puts [format "ECO %s round %d: %d paths under %.1f ps, %d cells swapped so far, worst %.1f ps" \
            $label $round [llength $paths] $margin $swapped $worst]
  }
  return $swapped
}

# Drivers of pins over the target take their SLVT twin. Run D2's sign-off
# read 0.329 ns at SS and 0.354 ns at FF against 0.32 on 58 SE pins of one
# BUFx24 in the scan-enable tree, which the route had lengthened after the
# repair at global route. Returns the number of cells swapped.
proc swap_slew_drivers {target} {
  set swapped 0
  for {set round 0} {$round < 5} {incr round} {
    set drivers [dict create]
    foreach cell [get_cells *] {
      if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $target} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $cell ref_name] -> base flavour]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $twin] == 0} continue
      replace_cell $cell [lindex $twin 0]
      incr changed
    }
    incr swapped $changed
    if {$changed == 0} break
  }
  return $swapped
}
