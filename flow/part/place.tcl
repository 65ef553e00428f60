# Partition placement: repair and legalization

source flow/common/platform.tcl

set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
read_kit_libs $macros
read_db build/bpa_part/global.odb
read_sdc constraints/bpa_part.sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M6 -clock M2-M6

# Electrical repair
# A fanout limit splits the scan-enable tree's nets into local groups. Run
# D3's repair left net36, a BUFx24 with 57 loads over about 30 x 30 um, and
# after routing its wire gave 49 SE pins 0.377 ns at SS against 0.32.
set_max_fanout $::max_fanout [current_design]
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Setup repair
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement -verbose

# New cells onto the supplies
global_connect

write_db build/bpa_part/place.odb
