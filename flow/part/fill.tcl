# Partition filler cells

source flow/common/platform.tcl

read_db build/bpa_part/route.odb

# Plain fillers only. Decap cells carry M1 shapes that can come too close to
# the routed pin vias once the wires are in.
filler_placement [kit_fillers]
check_placement -verbose
global_connect

write_db build/bpa_part/fill.odb
