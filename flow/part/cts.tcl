# Partition clock tree, timing repair and legalization

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/ports.tcl

set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
read_kit_libs $macros
read_db build/bpa_part/place.odb
read_sdc constraints/bpa_part.sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal M2-M6 -clock M2-M6

# Clock wires
# The tree is routed on M5 and above, so it is estimated at M5's resistance
# rather than the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. We take their clock pins off the net here and hang
# each one on the nearest leaf of the register tree afterwards.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set srams [detach_sram_clocks $clock_net]

# Tree
# Built for the slow corner, where the 60 ps clock slew is hardest to meet.
sta::set_cmd_scene [sta::find_scene slow]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
attach_sram_clocks $srams $clock_net

# Constraints against the built tree
# The SDC takes clk_cfg's latency from the tree as it stands when read, so
# it is read again after every new estimate of the parasitics.
estimate_parasitics -placement
read_built_sdc bpa_part slow
report_clock_tree build/bpa_part/reports/cts_clock.txt

# Port buffers
buffer_inputs BUFx2_ASAP7_75t_L

# Timing repair
# Hold is repaired 15 ps past zero, which covers the gap between the flow's
# estimate and sign-off's extraction and leaves the top a few ps of its own.
detailed_placement
estimate_parasitics -placement
read_built_sdc bpa_part slow
repair_timing -setup -setup_margin 10 -skip_vt_swap -skip_buffer_removal
read_built_sdc bpa_part fast
repair_timing -hold -hold_margin 15 -skip_vt_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# New cells onto the supplies
global_connect

write_db build/bpa_part/cts.odb
