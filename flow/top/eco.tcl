# Top ECO on the routed database, one detailed route for all of it:
# - the tie cell that drives many pins is split, one tie cell beside each pin
#   (T6 had one TIEHI on the 118 unused set and reset pins, 0.52 ns of slew
#   against 0.32 at global route; repair_design leaves constant nets alone);
# - hold buffers where the routed parasitics miss hold at the fast corner,
#   setup at the slow corner guarded by the repair itself;
# - shift-mode hold at the input ports, measured by eco_shift.tcl;
# - a second M8 strap of each rail and M7 feed straps into the partitions'
#   middles, for static drop (grid.tcl, feed.tcl);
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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $::env(TOP_FLOW)/layers.tcl
source $::env(TOP_FLOW)/clamp_nets.tcl
protect_clamp_nets
puts [format "eco: before, hold %.1f ps, setup %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]

# Pins of every net now, to find the nets that the edits change
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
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

# Hold
repair_timing -hold -hold_margin 5 -skip_vt_swap

# The cells that the repairs added
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} {
    lappend new_insts $inst
  }
}

# New cells are legalized, the others stay. The repair puts some buffers
# over the partitions, where there are no rows, up to 70 um from the spine.
# The detailed placer leaves a cell where no row is, so each new cell
# outside the rows first goes to the nearest row, at its own x.
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set moved_in 0
foreach inst $new_insts {
  set box [$inst getBBox]
  set inside 0
  set best ""
  foreach row $row_boxes {
    if {[$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax] && [$box yMin] == [$row yMin]} {
      set inside 1
      break
    }
    set distance [expr {abs([$row yMin] - [$box yMin]) + max(0, [$row xMin] - [$box xMin]) + max(0, [$box xMax] - [$row xMax])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {min(max([$box xMin], [$row xMin]), [$row xMax] - [$box getDX])}] [$row yMin]]
    }
  }
  if {!$inside} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved_in
  }
}
puts "eco: $moved_in new cells moved onto rows"
# New cells keep two sites from their neighbours: in T6's first two ECO
# routes a flop's SI pin beside a new cell had no access point left
# (DRT-1231). The padding goes by master, so old cells of those masters
# keep it too.
set new_masters [dict create]
foreach inst $new_insts {
  dict set new_masters [[$inst getMaster] getName] 1
}
set_placement_padding -masters [dict keys $new_masters] -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {150 150}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters [dict keys $new_masters] -left 0 -right 0

# Nets to route again: those whose pins changed, and the signal nets of the
# router's last violations
set again [dict create]
set new_pins [net_pins]
dict for {name pins} $new_pins {
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $pins} {
    dict set again $name 1
  }
}
set edited [dict size $again]

# Pins beside a new cell can lose the access points that their old wires
# used: T6's first ECO route stopped on one (DRT-1231, an SI pin of a
# clamp-capture flop next to a hold buffer). The nets of every cell within
# 0.5 um of a new cell are routed again too.
set bin 2000
set margin 500
set bins [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set neighbours 0
foreach inst $new_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} continue
      foreach other [dict get $bins "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        incr neighbours
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set again [$net getName] 1
          }
        }
      }
    }
  }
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
foreach net {VDD_AON VDD_BA VSS} {
  check_power_grid -net $net -dont_require_terminals
}

set destroyed 0
foreach name [dict keys $again] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set added [llength $new_insts]
puts "eco: $added new cells, $edited nets edited, $violations route violations, $destroyed nets lose their wires"

global_route -end_incremental -allow_congestion
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
# Six passes (iterations 0 to 5). In the fourth attempt on T6, with ten,
# the sixth pass ran 42 minutes on one thread at the east ping-pong SRAM's
# pins (94 violations after the fifth, 83 after the sixth).
detailed_route -output_drc $::env(TOP_DIR)/reports/eco_drc.rpt -verbose 1 -droute_end_iter 5 \
  -drc_report_iter_step 1
write_db $::env(TOP_DIR)/eco.odb
