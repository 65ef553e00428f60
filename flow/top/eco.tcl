# Top ECO on the routed database, one detailed route for all of it:
# - the tie cell that drives many pins is split, one tie cell beside each pin
#   (T6 had one TIEHI on the 118 unused set and reset pins, 0.52 ns of slew
#   against 0.32 at global route; repair_design leaves constant nets alone);
# - hold buffers where the routed parasitics miss hold at the fast corner,
#   setup at the slow corner guarded by the repair itself;
# - shift-mode hold at the input ports, measured by eco_shift.tcl;
# - larger drivers where the extracted wires put a pin over 290 ps of slew
#   at SS, and an input port's net over that guided up its own M7 column
#   (upsize.tcl);
# - a second M8 strap of each rail and M7 feed straps into the partitions'
#   middles, for static drop (grid.tcl, feed.tcl);
# - the ping-pong SRAMs' outer halos cleared of supply straps, and the
#   signal nets there routed again (grid.tcl);
# - the signal nets in the detailed router's last violations lose their
#   wires and are routed again, with every net that the edits touched.

source flow/common/platform.tcl
source flow/common/clock.tcl
source flow/common/summary.tcl

read_db $::env(TOP_DIR)/route.odb
source $::env(TOP_FLOW)/libs.tcl
set block [ord::get_db_block]
read_spef -corner slow $::env(TOP_DIR)/eco.spef
read_spef -corner fast $::env(TOP_DIR)/eco.spef
read_built_sdc bpa_top fast
set_kit_rc
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
source $::env(TOP_FLOW)/layers.tcl
source $::env(TOP_FLOW)/clamp_nets.tcl
protect_clamp_nets
puts [format "eco: before, hold %.1f ps, setup %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]

source $::env(TOP_FLOW)/eco_cells.tcl
# Pins of every net now, to find the nets that the edits change
set old_pins [net_pins]
# Instances are kept by name: the handle of a removed tie cell can come back
# for a new buffer
set old_names [dict create]
foreach inst [$block getInsts] {
  dict set old_names [$inst getName] 1
}

global_route -start_incremental

# Tie cells
set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      dict set ties [$master getName]/[$mterm getName] 1
    }
  }
}
foreach tie [dict keys $ties] {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Shift-mode hold at the input ports. The flow's mode times the functional
# clocks only, so eco_shift.tcl measured each input port's worst hold slack
# in shift on the same parasitics (T6: the AXI ports down to -29.7 ps at FF,
# as the clk_cfg registers get tck after tck's mean arrival). Each port that
# misses the target gets a chain of buffers after its input buffer, which
# delays every load of that port alike; repair_timing below then sees the
# new delay in func, where it guards setup.
set shift_target 8.0
set shift_cell BUFx2_ASAP7_75t_L
# Delay of one such buffer at FF with one buffer of load, from T6's reports
set shift_cell_delay 12.0
set shift_ports 0
set shift_buffers 0
set report [open $::env(TOP_DIR)/reports/eco_shift_ports.txt]
while {[gets $report line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line port slack
  if {$slack >= $shift_target} continue
  set count [expr {int(ceil(($shift_target - $slack) / $shift_cell_delay))}]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver_box [$bterm getBBox]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set driver_box [$buffer getBBox]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set x [expr {[$driver_box xMin] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[$driver_box yMin] / double([$block getDbUnitsPerMicron])}]
  for {set n 0} {$n < $count} {incr n} {
    # Given names: without them insert_buffer crashed in its name maker
    insert_buffer -buffer_cell $shift_cell -net [$net getName] -location [list $x $y] \
      -buffer_name eco_shift_${shift_ports}_$n -net_name eco_shift_${shift_ports}_$n
  }
  incr shift_ports
  incr shift_buffers $count
}
close $report
puts "eco: $shift_buffers buffers on $shift_ports input ports for shift-mode hold"

# Slew at the slow corner on the route's parasitics (upsize.tcl): the
# drivers of pins over 290 ps, 30 ps under the library's limit, take larger
# cells, with test_mode free as in the flow's electrical repair
source $::env(TOP_FLOW)/upsize.tcl
unset_case_analysis [get_ports test_mode]
set sized [upsize_slew_drivers 290 $dont_use BUFx4f_ASAP7_75t_L]
# Input ports whose own wire is over the target get guides up their M7
# column after the global route below
set slew_ports [slew_ports_over 290]
set_case_analysis 0 [get_ports test_mode]
set sized_names [dict create]
foreach inst $sized {
  dict set sized_names [$inst getName] 1
}

# Hold
repair_timing -hold -hold_margin 5 -skip_vt_swap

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
set report [open $::env(TOP_DIR)/reports/route_drc.rpt]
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
# Power grid: a second M8 strap of each rail, and M7 feed straps into the
# middle of the partitions (see grid.tcl and feed.tcl). The signal nets
# with M7 wires or vias where a feed strap now lies are routed again.
source $::env(TOP_FLOW)/grid.tcl
source $::env(TOP_FLOW)/feed.tcl
add_second_m8 $block
set feeds [add_partition_feeds $block 1.5]
set crossing [feed_crossing_nets $block $feeds 0.2]
foreach name $crossing {
  dict set again $name 1
}
puts "eco: [llength $feeds] feed straps, [llength $crossing] signal nets on their place ([join $crossing {, }])"
# The ping-pong SRAMs' outer halos are cleared of the M5 straps and of the
# cut M6 straps' ends (grid.tcl), and the signal nets with wire points or
# vias within 3 um of a halo, over the SRAM's height, are routed again, to
# spread their drops from M6 across the halo
set zones [clear_outer_halos $block 2.0]
set reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set halo_nets [signal_nets_in $block [lmap zone $zones {
  lassign $zone x0 y0 x1 y1
  list [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1
}]]
foreach name $halo_nets {
  dict set again $name 1
}
puts "eco: [llength $halo_nets] signal nets at the SRAMs' outer halos"
foreach net {VDD_AON VDD_BA VSS} {
  check_power_grid -net $net -dont_require_terminals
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
# Six passes (iterations 0 to 5). In the fourth attempt on T6, with ten,
# the sixth pass ran 42 minutes on one thread at the east ping-pong SRAM's
# pins (94 violations after the fifth, 83 after the sixth).
detailed_route -output_drc $::env(TOP_DIR)/reports/eco_drc.rpt -verbose 1 -droute_end_iter 5 \
  -drc_report_iter_step 1
write_db $::env(TOP_DIR)/eco.odb
