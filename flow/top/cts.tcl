# Top clock trees, partition clock timing, repair and legalization

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/summary.tcl
source $::env(TOP_FLOW)/clock.tcl

read_db $::env(TOP_DIR)/place.odb
source $::env(TOP_FLOW)/libs.tcl
read_sdc $::env(TOP_SDC)
set_kit_rc
set_kit_dont_use
derate_partition_outputs
source $::env(TOP_FLOW)/layers.tcl
set block [ord::get_db_block]

source $::env(TOP_FLOW)/clamp_nets.tcl
protect_clamp_nets

# The tree runs on M5 and above, so it is estimated at M5's resistance
set_wire_rc -clock -layer M5

# Ping-pong SRAM clock pins come off core_clk, or the tree builder gives
# them a macro tree of their own well ahead of the registers
set core_clk [$block findNet core_clk]
set srams [detach_sram_clocks $core_clk]

# Partition clock gates stay off the register tree and go on its root net
# afterwards, because a partition's pin must come ahead of the top's registers.
# Each gate stands in the bottom spine row over its partition's clock pin.
set bottom_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
foreach gate [partition_gates] {
  set clk [$gate findITerm CLK]
  $clk disconnect
  set partition_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bpa_part"} {
      set partition_pin $iterm
    }
  }
  lassign [$partition_pin getAvgXY] found pin_x pin_y
  $gate setLocation [expr {(int($pin_x) / 54) * 54}] $bottom_row
}

# Trees for clk_core, clk_cfg and tck at the slow corner
# The leaves keep the tree builder's own clustering, which bounds each
# cluster by its load. In trial x0 of release 1.1 its leaves span up to
# 60 um (half perimeter of the sinks), and on the first build at ab3ff8d one
# sparse clk_cfg leaf spanned 78 um, whose routed wires gave its registers
# 118.8 ps of clock slew at TT, which the ECO's clock-slew step patched. A
# bound on the clusters did not serve: with -sink_clustering_max_diameter 30
# the builder took clusters of 30 sinks up to 132 um across, and with
# -sink_clustering_size 10 as well clusters of 10 up to 101 um (runs x1 and
# x4 of the same trials).
# The tree's wires take the default rule. With the tree builder's
# double-spaced rule on its upper levels, extraction read those nets' wires
# 30 to 45% lighter than the flow's estimates, which know no spacing rule:
# in T7 clk_core's registers came 50 ps earlier at SS (25 ps at FF) after
# routing than at global route, tck's 57 ps, and clk_cfg's, whose ruled nets
# are short, 4 ps later. The hold repair had balanced clk_core against
# clk_cfg on the estimate, so the routed top missed hold by up to 14.7 ps
# at FF on 149 clk_core to clk_cfg paths and by 28.7 ps at the shift mode's
# input ports, which count from clk_core's mean arrival.
sta::set_cmd_scene [sta::find_scene slow]
clock_tree_synthesis \
  -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load
attach_to_leaf $srams [tree_leaves $core_clk]
foreach gate [partition_gates] {
  [$gate findITerm CLK] connect $core_clk
}
repair_clock_nets

# Propagated clocks for the measurements below
read_built_sdc bpa_top slow
estimate_parasitics -placement
set insertion [partition_insertion]
puts "cts: partition insertion [dict get $insertion slow] ps slow, [dict get $insertion fast] ps fast"
report_partition_clocks $insertion

# Partition clock pins early by the partition's own insertion delay. A
# partition pin that comes too late gets the same delay on the register
# tree's root instead, and one too early gets a delay chain of its own.
balance_partition_clocks $insertion
balance_top_gates clk_core
estimate_parasitics -placement
report_partition_clocks $insertion

# clk_cfg registers at clk_core's mean arrival, because the two are timed as one clock
balance_divided_clock clk_cfg clk_core
estimate_parasitics -placement

# TAP registers at the other registers' arrival in shift mode
balance_test_clock
estimate_parasitics -placement
report_clock_tree $::env(TOP_DIR)/reports/cts_clock.txt
report_clock_arrivals $::env(TOP_DIR)/reports/cts_clock_arrivals.txt
write_db $::env(TOP_DIR)/cts_tree.odb

# Hold delay at the TAP's synchronizers
# In shift mode the TAP's synchronizers capture from registers on the muxed
# trees, and after the chain above the spread of those trees left them 23 ps
# short of hold at the fast corner and 28 ps at the slow one. The flow can't
# repair them, because it times the functional mode, where they are
# crossings without a hold check. Each first stage therefore gets four
# buffers on its input (about 40 ps fast, 70 ps slow), which the crossing's
# bound of one clk_core period easily absorbs.
source $::env(TOP_FLOW)/shift_buffers.tcl
set sync_buffers 0
foreach inst [tap_sync_stages $block] {
  buffer_d_pin $inst 4 [regsub -all {\W+} [$inst getName] _]_hold
  incr sync_buffers 4
}
puts "cts: $sync_buffers hold buffers at the TAP's synchronizers"

# Setup at the slow corner with its latencies, hold at the fast one
detailed_placement
estimate_parasitics -placement
read_built_sdc bpa_top slow
source $::env(TOP_FLOW)/repair.tcl
repair_design_all
repair_timing -setup -setup_margin 10 -skip_vt_swap
read_built_sdc bpa_top fast
repair_timing -hold -hold_margin 15 -skip_vt_swap
detailed_placement
# No optimize_mirroring: two runs of the tree stage from one placed database
# differed after it in the orientation of four hold buffers (S against FS)
# and in nothing else, so the step does not repeat from run to run.
check_placement -verbose
global_connect

estimate_parasitics -placement
read_built_sdc bpa_top slow
write_stage_summary bpa_top cts
write_db $::env(TOP_DIR)/cts.odb
