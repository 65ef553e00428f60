# Top pins: capture hub and result stream on the north edge, fabric and test on the south edge

read_db $::env(TOP_DIR)/pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc bits {name width} {
  set names {}
  for {set b 0} {$b < $width} {incr b} {
    lappend names "$name\[$b\]"
  }
  return $names
}

# North edge, west to east: valids, I bits interleaved by channel, the result
# stream between the clocks, Q bits in the same order
set north_west {}
foreach n {0 1 2 3} {
  lappend north_west smp${n}_vld
}
for {set b 0} {$b < 16} {incr b} {
  foreach n {0 1 2 3} {
    lappend north_west "smp${n}_i\[$b\]"
  }
}
set result [concat clk_core [bits res_tdata 64] [bits res_tid 2] res_tlast res_tvalid res_tready clk_cfg]
set north_east {}
for {set b 0} {$b < 16} {incr b} {
  foreach n {0 1 2 3} {
    lappend north_east "smp${n}_q\[$b\]"
  }
}

# South edge: power handshake, triggers and resets, AXI at the centre, then test
set south_west {trig_ext trig_slot pwr_ba_req pwr_ba_good rst_core_n rst_cfg_n}
set axi [concat [bits axi_awaddr 16] axi_awvalid axi_awready [bits axi_wdata 32] [bits axi_wstrb 4] \
  axi_wvalid axi_wready [bits axi_bresp 2] axi_bvalid axi_bready [bits axi_araddr 16] axi_arvalid \
  axi_arready [bits axi_rdata 32] [bits axi_rresp 2] axi_rvalid axi_rready axi_irq]
set south_east [concat tck tms tdi tdo trst_n test_mode scan_en [bits scan_in 10] [bits scan_out 10]]

# One pitch for both edges, spreading the longer edge over the die less 10 um at each corner
set corner [expr {10 * $dbu}]
set count [expr {max([llength $north_west] + [llength $result] + [llength $north_east], \
  [llength $south_west] + [llength $axi] + [llength $south_east])}]
set m7_pitch [[$tech findLayer M7] getPitch]
set pitch [expr {(([$die dx] - 2 * $corner) / ($count - 1) / $m7_pitch) * $m7_pitch}]

# Supply shapes on a layer within a y range: the top's straps and the
# macros' supply pins, as {x0 x1}
proc supply_shapes {layer y_low y_high} {
  set ranges {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box yMax] < $y_low || [$box yMin] > $y_high} continue
        lappend ranges [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer box
        if {$shape_layer ne $layer} continue
        if {[$box yMax] < $y_low || [$box yMin] > $y_high} continue
        lappend ranges [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $ranges
}

# Blocked x ranges for pins on a layer: supply shapes on the layer itself
# over the edge band, and the ends of supply shapes on the layer below near
# the edge. In T6 the pins of axi_wvalid and axi_rdata[26] stood at a
# partition's side edge, where its M6 VSS pin ends 0.72 um from the die
# edge. Their wires left the pin on M6 into the channel and touched the end
# of that pin (two shorts with VSS).
proc blocked {layer y_low y_high end_low end_high} {
  set ranges [supply_shapes $layer $y_low $y_high]
  set below [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
  foreach shape [supply_shapes $below $end_low $end_high] {
    lassign $shape x0 x1
    lappend ranges [list $x0 $x0] [list $x1 $x1]
  }
  return $ranges
}

# Each pin goes on the track nearest its target that is 0.25 um clear of the
# supply straps and east of the pin before. The straps are looked for over
# 20 um from the edge, since the partitions' straps start about 1 um in: a pin
# beside one had its track blocked by the strap and its wire turned off into
# a channel along the die edge, where no horizontal layer is left.
proc place_row {names targets layer y_edge} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin lines step
  set width [$layer getWidth]
  set clearance [expr {$dbu / 4 + $width / 2}]
  set length [expr {$dbu / 2}]
  set band [expr {20 * $dbu}]
  set low [expr {$y_edge == 0 ? 0 : $y_edge - $length}]
  set reach [expr {$length + $dbu}]
  if {$y_edge == 0} {
    set ranges [blocked $layer 0 $band 0 $reach]
  } else {
    set ranges [blocked $layer [expr {$y_edge - $band}] $y_edge [expr {$y_edge - $reach}] $y_edge]
  }
  set last -1
  foreach name $names target $targets {
    set nearest [expr {$origin + round(double($target - $origin) / $step) * $step}]
    for {set k 0} {$k < 200} {incr k} {
      set x [expr {$nearest + ($k % 2 ? -1 : 1) * (($k + 1) / 2) * $step}]
      if {$x <= $last} continue
      set free 1
      foreach range $ranges {
        if {$x + $clearance > [lindex $range 0] && $x - $clearance < [lindex $range 1]} {
          set free 0
          break
        }
      }
      if {$free} break
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list [expr {double($x) / $dbu}] [expr {double($low + $length / 2) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
    set last $x
  }
}

# Result stream centred on the die
set centre [expr {[$die dx] / 2}]
proc spread {first count pitch} {
  set positions {}
  for {set k 0} {$k < $count} {incr k} {
    lappend positions [expr {$first + $k * $pitch}]
  }
  return $positions
}
set result_first [expr {$centre - ([llength $result] - 1) * $pitch / 2}]
set north [concat $north_west $result $north_east]
set first [expr {$result_first - [llength $north_west] * $pitch}]
place_row $north [spread $first [llength $north] $pitch] [$tech findLayer M5] [$die yMax]

# South pins keep clear of the ping-pong SRAMs, where no row lies beneath for
# their port buffers. A pin there would need a jog across the partition below,
# which has no horizontal layer. Positions step out from the centre and jump
# over each SRAM with its 2 um halo.
set blocked [lmap inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  list [expr {[[$inst getBBox] xMin] - 2 * $dbu - $pitch / 2}] [expr {[[$inst getBBox] xMax] + 2 * $dbu + $pitch / 2}]
}]
proc walk {start step count blocked} {
  set positions {}
  set x $start
  while {[llength $positions] < $count} {
    foreach range $blocked {
      lassign $range low high
      if {$x > $low && $x < $high} {
        set x [expr {$step > 0 ? $high : $low}]
      }
    }
    lappend positions $x
    set x [expr {$x + $step}]
  }
  return $positions
}
set half [expr {[llength $axi] / 2}]
set east_half [walk [expr {$centre + ([llength $axi] % 2 ? 0 : $pitch / 2)}] $pitch [expr {[llength $axi] - $half}] $blocked]
set west_half [walk [expr {2 * $centre - [lindex $east_half 0] - ([llength $axi] % 2 ? $pitch : 0)}] -$pitch $half $blocked]
set axi_targets [concat [lreverse $west_half] $east_half]
set west_targets [lreverse [walk [expr {[lindex $axi_targets 0] - $pitch}] -$pitch [llength $south_west] $blocked]]
set east_targets [walk [expr {[lindex $axi_targets end] + $pitch}] $pitch [llength $south_east] $blocked]
set south [concat $south_west $axi $south_east]
place_row $south [concat $west_targets $axi_targets $east_targets] [$tech findLayer M7] 0

foreach port [$block getBTerms] {
  if {[[$port getNet] isSpecial]} continue
  if {[llength [$port getBPins]] == 0} {
    error "port [$port getName] has no place in the pin order"
  }
}
puts [format "pins: %d north, %d south, pitch %.3f um" [llength $north] [llength $south] [expr {double($pitch) / $dbu}]]

write_db $::env(TOP_DIR)/pins.odb
