# Partition ECO on the routed database: Vt swaps on the last setup misses

source flow/common/platform.tcl

set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
read_kit_corner_libs $macros slow
read_db build/bpa_part/fill.odb

# Parasitics of the routed wires, then the SDC, as in sign-off
# The SPEF comes from a session of its own, because extract_parasitics drops
# the router's patches from the database that this stage writes.
read_spef build/bpa_part/eco.spef
set ::clock_tree_built 1
read_sdc constraints/bpa_part.sdc

# Swaps
# An LVT or RVT cell and its SLVT twin share one footprint and one pin
# layout, so the swap needs no new wire, only a new GDS. We swap the cells of
# every path under the margin and stop once none is left, because routing
# parasitics differ from the repair stages' estimate by a few ps.
set margin 5.0
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set candidates {}
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq ""} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} continue
      dict set candidates [get_property $inst full_name] ${base}_ASAP7_75t_SL
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name twin} $candidates {
    if {[llength [get_lib_cells -quiet */$twin]] == 0} continue
    replace_cell [get_cells $name] $twin
    incr swapped
  }
  puts [format "ECO round %d: %d paths under %.1f ps, %d cells swapped so far, worst %.1f ps" \
          $round [llength $paths] $margin $swapped [sta::worst_slack -max]]
}
puts [format "ECO: %d cells to SLVT, setup worst %.1f ps, hold worst %.1f ps at the slow corner" \
        $swapped [sta::worst_slack -max] [sta::worst_slack -min]]

# Slew, 20 ps under the library's 320 ps
source flow/part/eco_slew.tcl
puts "ECO: [swap_slew_drivers 300] drivers to SLVT for slew at the slow corner"

write_db build/bpa_part/eco_setup.odb
