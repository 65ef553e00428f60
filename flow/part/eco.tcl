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
# The cells of every path under the margin go to SLVT, in rounds until none
# is left, because routing parasitics differ from the repair stages' estimate
# by a few ps.
source flow/common/eco_slew.tcl
set swapped [swap_path_cells max 5.0 {^(.*)_ASAP7_75t_(?:L|R)$} SL setup]
puts [format "ECO: %d cells to SLVT, setup worst %.1f ps, hold worst %.1f ps at the slow corner" \
        $swapped [sta::worst_slack -max] [sta::worst_slack -min]]

# Slew, 20 ps under the library's 320 ps
puts "ECO: [swap_slew_drivers 300] drivers to SLVT for slew at the slow corner"

write_db build/bpa_part/eco_setup.odb
