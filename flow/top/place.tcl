# Top placement: port buffers, global placement, electrical repair, legal placement

source flow/common/platform.tcl

read_db $::env(TOP_DIR)/pins.odb
source $::env(TOP_FLOW)/libs.tcl
read_sdc $::env(TOP_SDC)
set_kit_rc
set_kit_dont_use
derate_partition_outputs
set block [ord::get_db_block]

source $::env(TOP_FLOW)/clamp_nets.tcl
protect_clamp_nets

# Port buffers. buffer_ports leaves out the inputs under case analysis.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Each port buffer stands in the spine row nearest its pin, straight above or
# below it. A south pin's wire then crosses its partition on M7 alone, where
# there is no horizontal routing layer.
set rows [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
set bottom_row [lindex $rows 0]
set top_row [lindex $rows end]
set die_top [[$block getDieArea] yMax]
set anchored {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net isSpecial]} continue
  set buffers [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue
  set buffer [lindex $buffers 0]
  set pin [$port getBBox]
  set x [expr {(([$pin xCenter] - [[$buffer getMaster] getWidth] / 2) / 54) * 54}]
  set y [expr {[$pin yMin] > $die_top / 2 ? $top_row : $bottom_row}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend anchored $buffer
}
puts "place: [llength $anchored] port buffers at their pins"

# Partition strips
# Each partition's clamps, their capture flops and the registers that drive
# only its inputs stand in a strip along its north edge, above the port
# buffers' row. Left free, the placer pulled them to the die centre, and
# their buses then crossed the ping-pong SRAMs, where M6 is the only
# horizontal layer left.
proc channel_cells {partition} {
  set cells {}
  foreach iterm [$partition getITerms] {
    lassign [$iterm getAvgXY] found pin_x
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set others {}
    set shared 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $partition} continue
      if {[[$inst getMaster] getName] eq "bpa_part"} {
        set shared 1
      } else {
        lappend others $other
      }
    }
    if {$shared} continue
    foreach other $others {
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {[string match *u_sample* [$inst getName]] || [string match ICG* $master]} continue
      if {[$inst getPlacementStatus] eq "FIRM"} continue
      lappend cells [list $inst $pin_x]
      set next {}
      if {[$other isInputSignal] && [string match AND* $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[$other isOutputSignal] && [regexp {^(INV|BUF)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
      if {$next eq "" || $next eq "NULL"} continue
      foreach far [$next getITerms] {
        set far_inst [$far getInst]
        if {$far_inst ne $inst && [regexp {^(DFF|SDF)} [[$far_inst getMaster] getName]]} {
          lappend cells [list $far_inst $pin_x]
        }
      }
    }
  }
  # One entry a cell, in name order. The entries were once sorted by their
  # odb handles, which are addresses that change from run to run, and cells
  # of one pin x then took the strip's places in another order each time.
  set unique [dict create]
  foreach entry $cells {
    lassign $entry inst pin_x
    dict set unique [$inst getName] $entry
  }
  return [lmap name [lsort [dict keys $unique]] {dict get $unique $name}]
}

set row_height 270
set strip_low [expr {$bottom_row + $row_height}]
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set sram_spans [lmap inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  list [expr {[[$inst getBBox] xMin] - $halo}] [expr {[[$inst getBBox] xMax] + $halo}]
}]
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "bpa_part"} continue
  set box [$partition getBBox]

  # Widest piece of the partition's width that no SRAM covers
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach span $sram_spans {
    lassign $span left right
    set pieces [concat {*}[lmap piece $pieces {
      lassign $piece low high
      if {$right <= $low || $left >= $high} {
        list $piece
      } else {
        list [list $low $left] [list $right $high]
      }
    }]]
  }
  lassign [lindex [lsort -integer -decreasing -index 2 [lmap piece $pieces {
    list {*}$piece [expr {[lindex $piece 1] - [lindex $piece 0]}]
  }]] 0] low high

  # Rows for a third of the strip to be filled
  set cells [lsort -real -index 1 [channel_cells $partition]]
  set area 0.0
  foreach entry $cells {
    set master [[lindex $entry 0] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set strip_rows [expr {int(ceil(3.0 * $area / ($high - $low) / $row_height))}]

  # Cells go in x order over the rows, each as near its pin's x as the strip
  # allows at a third full: a cell takes three times its width divided by the
  # rows, pushed east past the cells before it, then west where the strip
  # ends. In T5 each cell took its pin's x, and the cells of the pins under
  # the east SRAM all stood at its halo's edge, where the router then left
  # 1,460 violations in one 8 x 8 um spot.
  set spread {}
  set front $low
  foreach entry $cells {
    lassign $entry inst pin_x
    set width [[$inst getMaster] getWidth]
    set share [expr {3.0 * $width / $strip_rows}]
    set x [expr {max($pin_x - $width / 2.0, $front)}]
    set front [expr {$x + $share}]
    lappend spread [list $inst $x $width $share]
  }
  set back $high
  set placed {}
  foreach entry [lreverse $spread] {
    lassign $entry inst x width share
    set x [expr {max(min($x, $back - $share, $high - $width), $low)}]
    set back $x
    lappend placed [list $inst $x]
  }
  set k 0
  foreach entry [lreverse $placed] {
    lassign $entry inst x
    $inst setLocation [expr {(int($x) / 54) * 54}] [expr {$strip_low + ($k % $strip_rows) * $row_height}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr k
  }
  puts [format "place: %s strip, %d cells, %.1f um2, x %.2f to %.2f um, %d rows" [$partition getName] \
    [llength $cells] [expr {$area / 1e6}] [expr {$low / 1000.0}] [expr {$high / 1000.0}] $strip_rows]
}

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach buffer $anchored {
  $buffer setPlacementStatus PLACED
}

# The top's own chains, scan_in/scan_out[8] west and [9] east, stitched by
# location ahead of electrical repair, which buffers their long hops. Each
# ends on the register that flow/top/chain_ends.txt names for it.
source flow/common/scan.tcl
stitch_scan_chains scan_in scan_out 2 8 snake_order [read_chain_ends $::env(TOP_FLOW)/chain_ends.txt]

# Tie cells
# Synthesis leaves one tie cell for each constant, and T6 had one TIEHI on
# 118 unused set and reset pins (0.52 ns of slew at its global route).
# repair_design leaves constant nets alone, so each pin gets a tie cell of
# its own here.
set ties [dict create]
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

# Electrical repair, then legal placement
estimate_parasitics -placement
source $::env(TOP_FLOW)/repair.tcl
repair_design_all
detailed_placement
# No optimize_mirroring: two runs of the tree stage from one placed database
# differed after it in the orientation of four hold buffers (S against FS)
# and in nothing else, so the step does not repeat from run to run.
check_placement -verbose
global_connect

write_db $::env(TOP_DIR)/place.odb

# Reports at the slow corner for setup and the fast one for hold
estimate_parasitics -placement
report_design_area
report_cell_usage
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion from a global route that is not kept
source $::env(TOP_FLOW)/layers.tcl
global_route -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file $::env(TOP_DIR)/place_congestion.rpt
