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
# The LVT buffers of every path under the margin go to RVT, which adds a few
# ps each, in rounds until none is left. Run D, repaired with the budget's
# slow edge at its inputs, missed hold by up to 3.2 ps at 13 input paths with
# the sign-off's BUFx4 edge.
source flow/common/eco_slew.tcl
set swapped [swap_path_cells min 3.0 {^(BUF\w*)_ASAP7_75t_L$} R hold]
puts [format "ECO: %d buffers to RVT, hold worst %.1f ps, setup worst %.1f ps at the fast corner" \
        $swapped [sta::worst_slack -min] [sta::worst_slack -max]]

# Slew, 20 ps under the library's 320 ps
puts "ECO: [swap_slew_drivers 300] drivers to SLVT for slew at the fast corner"
puts [format "ECO: hold worst %.1f ps at the fast corner" [sta::worst_slack -min]]

write_db build/bpa_part/eco.odb
