# Functional ECO 1 on the top's final routed database: the changed registers'
# cones from the plan of eco/cone_take_over.py, the dead gates swept, the new
# cells placed with every other cell locked, and the edited nets routed again

source flow/common/platform.tcl
source flow/common/clock.tcl

read_db $::env(ECO_START)/final.odb
source $::env(TOP_FLOW)/libs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
read_built_sdc bpa_top slow
set_kit_rc
set_kit_dont_use
derate_partition_outputs
source $::env(TOP_FLOW)/layers.tcl

source $::env(TOP_FLOW)/eco_cells.tcl
set old_pins [net_pins]
set old_names [dict create]
foreach inst [$block getInsts] {
  dict set old_names [$inst getName] 1
}

global_route -start_incremental

# Plan commands
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "take_over: no instance $name"
  }
  return $inst
}

proc plan_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
    }
    pin {
      set iterm [[find_inst $first] findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "take_over: $first/$second drives no net"
      }
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "take_over: no port $first"
      }
      set net [$bterm getNet]
    }
    default {
      error "take_over: constant or unknown net $reference in the plan"
    }
  }
  return $net
}

set new_insts {}
proc eco_cell {name master} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "take_over: cannot create $name of $master"
  }
  lappend ::new_insts $cell
}

proc eco_connect {name pin reference} {
  [[find_inst $name] findITerm $pin] connect [plan_net $reference]
}

set cut_nets {}
proc eco_endpoint {name pin reference} {
  set iterm [[find_inst $name] findITerm $pin]
  lappend ::cut_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [plan_net $reference]
}

source $::env(ECO_PLAN)
puts "take_over: [llength $new_insts] cells added, [llength $cut_nets] endpoints moved"

# Dead gates: from the endpoints' old nets back, every gate whose output
# drives nothing any more. Registers, macros and the clock tree stay.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set queue $cut_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [net_loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$driver findITerm CLK] ne "NULL"} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend queue [$input getName]
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set file [open $::env(ECO_DIR)/reports/take_over_removed.txt w]
puts $file [join $removed \n]
close $file
puts "take_over: [llength $removed] dead gates removed"

# A reused net whose new loads are many gets a buffer for them, so that its
# old driver sees one load more: 40 new loads on one AOI21 of the readout's
# start decision cost 250 ps on placement parasitics. A register's output
# gets one for any new load: the two new gates on u_command.lock[2] slowed
# its clock-to-output into the old clk_cfg paths of the register file to
# +0.6 ps at SS (second plan's third run), where the repair may not reach,
# since the register and its old loads are held.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set buffered 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [dict exists $new_names [$driver getName]] || [llength $loads] == 0} continue
  if {![[$driver getMaster] isSequential] && [llength $loads] < 4} continue
  incr buffered
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] eco1_fanout_$buffered]
  set output [odb::dbNet_create $block eco1_fanout_net_$buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend new_insts $buffer
  dict set new_names [$buffer getName] 1
}
puts "take_over: $buffered reused nets buffered for their new loads"

# New cells at the mean of their drivers and loads: each input counts its
# net's driver, the output counts each load. Counting every pin of every net
# pulled a gate towards the far loads of a shared input (second plan's first
# run: an OAI21 placed 88 um from its only load, 0.39 ns slew, -56 ps at SS).
# Five passes, so that a chain of new cells follows its ends.
proc placed_point {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getFirstPinLocation]
  }
  set status [[$object getInst] getPlacementStatus]
  if {$status eq "NONE" || $status eq "UNPLACED"} {
    return {0 0 0}
  }
  return [$object getAvgXY]
}
for {set pass 0} {$pass < 5} {incr pass} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {$output ? [$other isOutputSignal] : ![$other isOutputSignal]} continue
        lappend points [placed_point $other]
      }
      foreach bterm [$net getBTerms] {
        if {$output ? [$bterm getIoType] eq "INPUT" : [$bterm getIoType] ne "INPUT"} continue
        lappend points [placed_point $bterm]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point $points {
      lassign $point found x y
      if {!$found} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "take_over: [$inst getName] has no placed neighbour"
  }
}
puts "take_over: [cells_onto_rows $block $new_insts] new cells moved onto rows"

# Fill is taken out only around the new cells, within 2 um in their own row
# for the planned cells
set fill_masters [kit_fillers]
proc clear_fill {insts window rows} {
  set block [ord::get_db_block]
  set bin 5000
  set fill_bins [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict lappend fill_bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set removed [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $window}]
    set x1 [expr {[$box xMax] + $window}]
    set y0 [expr {[$box yMin] - $rows * 270}]
    set y1 [expr {[$box yMax] + $rows * 270}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $fill_bins "$bx,$by"]} continue
        foreach other [dict get $fill_bins "$bx,$by"] {
          set name [$other getName]
          if {[dict exists $removed $name]} continue
          set obox [$other getBBox]
          if {[$obox xMax] <= $x0 || [$obox xMin] >= $x1 || [$obox yMax] <= $y0 || [$obox yMin] >= $y1} continue
          dict set removed $name 1
        }
      }
    }
  }
  foreach name [dict keys $removed] {
    odb::dbInst_destroy [$block findInst $name]
  }
  return [dict size $removed]
}
puts "take_over: [clear_fill $new_insts 2000 0] fill cells removed around the new cells"
legalize_cells $block $new_insts

# Repair of the new cones alone: every old cell and every net without a new
# cell is held, so repair sizes the new cells and buffers their nets
proc hold_old {} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $::old_names [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set touched 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::old_names [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}
proc release_old {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::old_names [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}
# Slew and capacitance first: the first run of the second plan left three
# new pins over the 320 ps slew limit, which repair_timing does not look at.
# Setup gets 20 ps over the 5 ps aim. Repair stops on a net that also has
# old loads, which it may not buffer, so each step runs inside a catch.
proc repair_new {parasitics hold} {
  if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
    puts "take_over: design repair stopped: $message"
  }
  if {[catch {repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning} message]} {
    puts "take_over: setup repair stopped: $message"
  }
  if {$hold && [catch {repair_timing -hold -hold_margin 2} message]} {
    puts "take_over: hold repair stopped: $message"
  }
  puts [format "take_over: repaired, setup %.1f ps, hold %.1f ps on %s parasitics" \
    [sta::worst_slack -max] [sta::worst_slack -min] $parasitics]
  report_check_types -max_slew -max_capacitance -violators
}
# The new cells, repair cells among them, are placed; fill is taken out
# around the repair's cells and any new cell that changed size. The repair's
# buffers land where the rows can be full: at 2 um the stage once left eight
# of them without a site.
proc new_cells {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::old_names [$inst getName]]
        && [lsearch -exact $::fill_masters [[$inst getMaster] getName]] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}
proc cell_places {} {
  set places [dict create]
  foreach inst [new_cells] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $places
}
proc place_repairs {before fill_prefix} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [new_cells] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "take_over: [llength $changed] repair cells or resized cells, [cells_onto_rows $block $changed] moved onto rows"
  puts "take_over: [clear_fill $changed 8000 1] more fill cells removed around them"
  legalize_cells $block [new_cells]
  filler_placement -prefix $fill_prefix $::fill_masters
  check_placement -verbose
}

set held [hold_old]
estimate_parasitics -placement
puts [format "take_over: placed, setup %.1f ps at SS on placement parasitics" [sta::worst_slack -max]]
set before [cell_places]
repair_new placement 1
release_old $held
place_repairs $before ECO1_FILL_
set new_insts [new_cells]


# Nets to route again: those whose pins changed, and then those of pins
# that the legalized cells left without an access point. The incremental
# global route closes before the router's pin access runs: with pin_access
# inside the window, -end_incremental took every net of the design as changed
# and destroyed all 25,705 nets' wires, and the detailed route then drew
# 14,013 of them anew (second plan's first run).
set again [dict create]
foreach name [edited_nets $old_pins] {
  dict set again $name 1
}
set edited [dict size $again]
set destroyed [destroy_wires $block [dict keys $again]]
global_route -end_incremental -allow_congestion

# Second repair, on global-route parasitics. Placement parasitics take a
# net at its Steiner length; the incremental global route detours through
# the spine, and in the second plan's second run it gave one new net 205 um
# for 78 um of pin spread. That run's route read -273 ps at SS where the
# placed repair had read +4 ps. Hold is not repaired here: the clock nets
# keep their detailed wires, and this estimate reads them short.
proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [wired_nets]
set round_pins [net_pins]
set before [cell_places]
global_route -start_incremental
estimate_parasitics -global_routing
puts [format "take_over: globally routed, setup %.1f ps at SS on global-route parasitics" [sta::worst_slack -max]]
set held [hold_old]
repair_new global-route 0
release_old $held
place_repairs $before ECO1_FILL2_
set new_insts [new_cells]
set round [dict create]
foreach name [edited_nets $round_pins] {
  dict set round $name 1
}
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set round [$net getName] 1
    }
  }
}
set round_destroyed [destroy_wires $block [dict keys $round]]
global_route -end_incremental -allow_congestion
if {[wired_nets] != $wired - $round_destroyed} {
  error "take_over: the second incremental global route left [wired_nets] nets with wires, not [expr {$wired - $round_destroyed}]"
}
foreach name [dict keys $round] {
  dict set again $name 1
}
puts "take_over: [dict size $round] nets edited by the second repair, $round_destroyed lose their wires"
estimate_parasitics -global_routing
puts [format "take_over: repaired twice, setup %.1f ps at SS on global-route parasitics" [sta::worst_slack -max]]
set file [open $::env(ECO_DIR)/reports/take_over_paths.txt w]
foreach inst $new_insts {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  puts $file "[$inst getName] [[$inst getMaster] getName] setup [get_property $pin slack_max] hold [get_property $pin slack_min]"
}
close $file

set_routing_layers -signal M2-M7 -clock M4-M7
pin_access
source $::env(TOP_FLOW)/layers.tcl
set no_access 0
set late {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      incr no_access
      if {![dict exists $again [$net getName]]} {
        dict set again [$net getName] 1
        lappend late [$net getName]
      }
    }
  }
}
# Pins that an earlier attempt's detailed route found without an access
# point (DRT-1231), on nets that kept their wires: in the second plan's
# fourth run the D pin of u_command.irq_event[2], beside new cells, stopped
# the route in its fourth iteration. Their nets are routed again too.
set access_file $::env(ECO_DIR)/reports/take_over_access_pins.txt
set access_nets 0
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin [split [string trim [read $file]] \n] {
    set cut [string last / $pin]
    set iterm [[find_inst [string map [list "\\" ""] [string range $pin 0 [expr {$cut - 1}]]]] \
      findITerm [string range $pin [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $again [$net getName]]} {
      dict set again [$net getName] 1
      lappend late [$net getName]
      incr access_nets
    }
  }
  close $file
}
puts "take_over: $access_nets nets of pins without an access point in an earlier attempt"
# Those keep the guides of their first route, which cover their pins
incr destroyed [destroy_wires $block $late]
puts "take_over: $edited nets edited, $no_access pins without an access point, $destroyed nets lose their wires"
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} {
    incr kept
  } elseif {[llength [$net getGuides]] == 0} {
    error "take_over: net [$net getName] has neither wires nor guides"
  }
}
puts "take_over: $kept nets keep their wires"
set file [open $::env(ECO_DIR)/reports/take_over_nets.txt w]
puts $file [join [lsort [dict keys $again]] \n]
close $file

global_connect
check_placement -verbose
write_db $::env(ECO_DIR)/take_over_placed.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(ECO_DIR)/reports/take_over_drc.rpt -verbose 1 -droute_end_iter 14 \
  -drc_report_iter_step 1
write_db $::env(ECO_DIR)/take_over.odb
