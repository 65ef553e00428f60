# Slew swaps of the partition ECO, shared by its setup and hold sessions
#
# Drivers of pins over the target take their SLVT twin, which has the same
# footprint and pins, so no wire changes. Run D2's sign-off read 0.329 ns at
# SS and 0.354 ns at FF against 0.32 on 58 SE pins of one BUFx24 in the
# scan-enable tree, which the route had lengthened after the repair at
# global route. Returns the number of cells swapped.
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
