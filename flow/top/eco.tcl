# Top ECO on the routed database, one detailed route for all of it:
# - shift-mode hold at the input ports, where the routed wires leave a port
#   short of the target (slacks from shift_hold.tcl on the route's
#   parasitics);
# - hold buffers where the routed parasitics miss hold at the fast corner,
#   setup at the slow corner guarded by the repair itself;
# - SLVT twins on the last setup misses at the slow corner;
# - a buffer for the registers of a clock leaf whose clock pins the routed
#   wires put over 70 ps of slew at SS (clock_slew.tcl);
# - larger drivers where the extracted wires put a pin over 290 ps of slew
#   at SS, and an input port's net over that guided up its own M7 column
#   (upsize.tcl);
# - the signal nets in the detailed router's last violations lose their
#   wires and are routed again, with every net that the edits touched.
# The grid, the tie cells and the repairs with margins are all done before
# the route, so the ECO edits a few nets only.
#
# The stage runs in rounds: round 1 on the routed database, round 2 on
# round 1's, for what round 1's own reroute left. A round reads the database
# ECO_SOURCE and the detailed router's report of the stage that wrote it,
# its own extraction and port slacks, and writes ECO_NAME, whose name also
# prefixes its cells and reports (flow/top.mk).
set eco_source $::env(ECO_SOURCE)
set eco_name $::env(ECO_NAME)
# Margin in ps of the hold and shift-port repairs and of the setup swaps:
# 5 in round 1, and in round 2 only 2, so that round 2 edits nothing where
# round 1's route left every slack over 2 ps (flow/top.mk)
set margin $::env(ECO_MARGIN)

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/summary.tcl

read_db $::env(TOP_DIR)/$eco_source.odb
source $::env(TOP_FLOW)/libs.tcl
set block [ord::get_db_block]
read_spef -corner slow $::env(TOP_DIR)/$eco_name.spef
read_spef -corner fast $::env(TOP_DIR)/$eco_name.spef
read_built_sdc bpa_top fast
set_kit_rc
set_kit_dont_use
derate_partition_outputs
source $::env(TOP_FLOW)/layers.tcl
source $::env(TOP_FLOW)/clamp_nets.tcl
protect_clamp_nets
puts [format "eco: before, hold %.1f ps, setup %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]

source $::env(TOP_FLOW)/eco_cells.tcl
# Pins of every net now, to find the nets that the edits change
set old_pins [net_pins]
# Instances by name, to find the new ones
set old_names [dict create]
foreach inst [$block getInsts] {
  dict set old_names [$inst getName] 1
}

global_route -start_incremental

# Shift-mode hold at the input ports (shift_buffers.tcl), to the margin on
# the route's parasitics
source $::env(TOP_FLOW)/shift_buffers.tcl
buffer_shift_ports $block $::env(TOP_DIR)/reports/${eco_name}_shift_ports.txt $margin ${eco_name}_shift
buffer_sync_stages $block $::env(TOP_DIR)/reports/${eco_name}_shift_ports_sync.txt $margin ${eco_name}_sync

# Slew at the registers' clock pins, to 70 ps at the slow corner on the
# route's parasitics (clock_slew.tcl), ahead of the repairs that time them
source $::env(TOP_FLOW)/clock_slew.tcl
buffer_clock_leaves 70 ${eco_name}_clock

# Slew at the slow corner on the route's parasitics (upsize.tcl): the
# drivers of pins over 290 ps, 30 ps under the library's limit, take larger
# cells, with test_mode free as in the flow's electrical repair
source $::env(TOP_FLOW)/upsize.tcl
unset_case_analysis [get_ports test_mode]
# The partitions' inputs to 185 ps, 15 ps under the boundary budget
set sized [upsize_slew_drivers 290 $::kit_dont_use BUFx4f_ASAP7_75t_L 185 ${eco_name}_slew]
# Input ports whose own wire is over the target get guides up their M7
# column after the global route below
set slew_ports [slew_ports_over 290]
set_case_analysis 0 [get_ports test_mode]
set sized_names [dict create]
foreach inst $sized {
  dict set sized_names [$inst getName] 1
}

# Setup at the slow corner: the cells of every path under the margin take their
# SLVT twin, which has the same footprint and pins, so no wire changes (the
# partition ECO's procedure). T8's global route left -4.1 ps at SS on the
# input port res_tready's path through an OR3 chain, which the flow's
# repairs, run without Vt swaps, did not close.
source flow/common/eco_slew.tcl
read_built_sdc bpa_top slow
set swapped [swap_path_cells max $margin {^(.*)_ASAP7_75t_(?:L|R)$} SL setup]
puts [format "eco: %d cells to SLVT for setup, setup %.1f ps" $swapped [sta::worst_slack -max]]
read_built_sdc bpa_top fast

# Hold
repair_timing -hold -hold_margin $margin -skip_vt_swap

# The cells that the repairs added, and the cells that they sized
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]] || [dict exists $sized_names [$inst getName]]} {
    lappend new_insts $inst
  }
}

# New and sized cells are legalized, the others stay (eco_cells.tcl)
puts "eco: [cells_onto_rows $block $new_insts] new cells moved onto rows"
legalize_cells $block $new_insts

# Nets to route again: those whose pins changed, the nets of every cell
# within 0.5 um of a new one, and the signal nets of the router's last
# violations
set again [dict create]
foreach name [edited_nets $old_pins] {
  dict set again $name 1
}
set edited [dict size $again]
lassign [neighbour_nets $block $new_insts $old_names] neighbours nets
foreach name $nets {
  dict set again $name 1
}
puts "eco: $neighbours cells beside new ones"
set report [open $::env(TOP_DIR)/reports/${eco_source}_drc.rpt]
set violations 0
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    # The report escapes brackets; the database keeps the escapes only in
    # hierarchical names
    if {[$block findNet $name] eq "NULL"} {
      set name [string map [list "\\" ""] $name]
    }
    dict set again $name 1
  }
}
close $report
# Pins that an earlier attempt's detailed route found without an access
# point (DRT-1231): their nets are routed again too
set access_file $::env(TOP_DIR)/reports/${eco_name}_access_pins.txt
set access_nets 0
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin [split [string trim [read $file]] \n] {
    set cut [string last / $pin]
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list "\\" ""] $name]]
    }
    if {$inst eq "NULL"} {
      error "eco.tcl: no instance for the pin $pin of $access_file"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set again [$net getName] 1
      incr access_nets
    }
  }
  close $file
}
puts "eco: $access_nets nets of pins without an access point in an earlier attempt"

# Pin access on the legalized cells, ahead of the route. A round of the
# release check at e2c46a7 stopped twice in its detailed route (DRT-1231) on
# the SI and D pins of untouched u_readout flops beside the round's new
# cells, and routed at the third attempt, once those pins' nets had lost
# their wires. Pins that the pin-access step leaves without a preferred
# access point now have their nets routed again in the first attempt; the
# retry in flow/top.mk stays for a pin that only the router finds.
# The step takes the route's layers, M2 to M7. Run under the global
# router's M2 to M8 (layers.tcl), it set the detailed router's top layer to
# M8, and release 1.1's ECO rounds then routed 68 nets partly on M8, which
# the sign-off's routing and parasitics checks failed. The global router's
# layers are set again after it.
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access
source $::env(TOP_FLOW)/layers.tcl
set no_access 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      puts "eco: no access point at [$inst getName]/[[$iterm getMTerm] getName]"
      dict set again [$net getName] 1
      incr no_access
    }
  }
}
puts "eco: $no_access pins without an access point after legalization, their nets routed again"

# A round with no new or sized cell and nothing to route again writes the
# database as it read it, with any SLVT swaps, which keep every pin and wire
if {[llength $new_insts] == 0 && [dict size $again] == 0} {
  global_route -end_incremental -allow_congestion
  puts "eco: nothing to route again, $swapped swaps only"
  # The source's report, which has no violation, stands for this round's
  file copy -force $::env(TOP_DIR)/reports/${eco_source}_drc.rpt $::env(TOP_DIR)/reports/${eco_name}_drc.rpt
  write_db $::env(TOP_DIR)/$eco_name.odb
  exit
}
set destroyed [destroy_wires $block [dict keys $again]]
set added [llength $new_insts]
puts "eco: $added new cells, $edited nets edited, $violations route violations, $destroyed nets lose their wires"

global_route -end_incremental -allow_congestion
foreach port $slew_ports {
  guide_port_column $block $port
}
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
# As many passes as the main route. T6's ECO stopped after six, because its
# sixth pass had run 42 minutes on one thread at the east ping-pong SRAM's
# strap ends; T7's grid has none there, and its main route reached no
# violation in its twelfth pass.
detailed_route -output_drc $::env(TOP_DIR)/reports/${eco_name}_drc.rpt -verbose 1 -droute_end_iter 14 \
  -drc_report_iter_step 1
write_db $::env(TOP_DIR)/$eco_name.odb
