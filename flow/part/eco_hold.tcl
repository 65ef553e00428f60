# Partition ECO on the routed database: slower cells on the last hold misses
# at the fast corner

source flow/common/platform.tcl

set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
read_kit_corner_libs $macros fast
read_db build/bpa_part/eco_setup.odb
read_spef build/bpa_part/eco.spef
set ::clock_tree_built 1
read_sdc constraints/bpa_part.sdc

# Swaps
# An LVT buffer and its RVT twin share one footprint and one pin layout, so
# the swap needs no new wire. The buffers of every path under the margin go
# to RVT, which adds a few ps each, and the rounds stop once none is left.
# Run D, repaired with the budget's slow edge at its inputs, missed hold by
# up to 3.2 ps at 13 input paths with the sign-off's BUFx4 edge.
set margin 3.0
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set candidates {}
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq ""} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(BUF\w*)_ASAP7_75t_L$} $master -> base]} continue
      dict set candidates [get_property $inst full_name] ${base}_ASAP7_75t_R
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
  puts [format "ECO hold round %d: %d paths under %.1f ps, %d buffers swapped so far, worst %.1f ps" \
          $round [llength $paths] $margin $swapped [sta::worst_slack -min]]
}
puts [format "ECO: %d buffers to RVT, hold worst %.1f ps, setup worst %.1f ps at the fast corner" \
        $swapped [sta::worst_slack -min] [sta::worst_slack -max]]

# Slew, 20 ps under the library's 320 ps
source flow/part/eco_slew.tcl
puts "ECO: [swap_slew_drivers 300] drivers to SLVT for slew at the fast corner"
puts [format "ECO: hold worst %.1f ps at the fast corner" [sta::worst_slack -min]]

write_db build/bpa_part/eco.odb
