# Second set of M8 straps on the routed top, for static drop (add_second_m8,
# called by the ECO stage).
#
# T6's sign-off read 2.58% of drop on VDD_BA, 2.60% on VSS and 2.23% on
# VDD_AON against 2.1%. In its current maps M8 carried the largest currents
# outside the partitions' pins (up to 4.1 mA in one 1.6 um strap on
# VDD_BA): M8 takes each rail's current sideways from the bumps (M9, every
# 50 um) to the M7 straps, and had one 1.6 um strap of each rail every
# 10 um. M8 and M9 carry no signals (routing stops at M7), so a second
# strap of each rail fits halfway between the pairs, 0.9 um from its
# neighbours as on M9, with copies of the M7-M8 and M8-M9 vias of the strap
# next to it. Nothing below M8 changes, so the signal routing stands.

# Shapes of each net by layer, to check that a copied via lands on its own net
proc boxes_on {net layer} {
  set result {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $result
}
# The via of a via shape, from the technology or from the block
proc sbox_via {box} {
  return [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
}
# The first box that holds the given one: its fifth entry if it has one, else 1
proc covers {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1 handle
    if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
      return [expr {$handle eq "" ? 1 : $handle}]
    }
  }
  return 0
}
proc add_second_m8 {block} {
  set dbu [$block getDbUnitsPerMicron]
  set shift [expr {round(2.5 * $dbu)}]
  set die [$block getDieArea]

  # The partitions' top edge splits VDD_BA from VDD_AON: a new strap stays on
  # its own side
  set part_height 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bpa_part"} {
      set part_height [[$inst getMaster] getHeight]
      break
    }
  }
  if {$part_height == 0} {
    error "grid.tcl: no partition found"
  }

  # Shapes of all supply nets on M8, to keep new straps off other nets
  set all_m8 {}
  foreach name {VDD_AON VDD_BA VSS} {
    lappend all_m8 {*}[boxes_on [$block findNet $name] M8]
  }

  set straps 0
  set dropped 0
  set vias 0
  set joined [dict create]
  foreach name {VDD_AON VDD_BA VSS} {
    set net [$block findNet $name]
    set m7 [boxes_on $net M7]
    set m9 [boxes_on $net M9]
    set new_m8 {}
    foreach swire [$net getSWires] {
      set shapes [$swire getWires]
      foreach box $shapes {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        set y0 [expr {[$box yMin] + $shift}]
        set y1 [expr {[$box yMax] + $shift}]
        if {$y1 > [$die yMax]} continue
        if {([$box yMax] <= $part_height) != ($y1 <= $part_height)} continue
        if {([$box yMin] >= $part_height) != ($y0 >= $part_height)} continue
        # The place must be free of every supply's M8
        set clear 1
        foreach other $all_m8 {
          lassign $other ox0 oy0 ox1 oy1
          if {$ox0 < [$box xMax] && $ox1 > [$box xMin] && $oy0 < $y1 && $oy1 > $y0} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set strap [odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1 [$box getWireShapeType]]
        lappend new_m8 [list [$box xMin] $y0 [$box xMax] $y1 $strap]
      }
      # Vias of the old straps, copied onto the new ones where the layer on
      # the other side is the same net
      foreach box $shapes {
        if {![$box isVia]} continue
        set via [sbox_via $box]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {!(($bottom eq "M7" && $top eq "M8") || ($bottom eq "M8" && $top eq "M9"))} continue
        set other [expr {$bottom eq "M7" ? $m7 : $m9}]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [expr {[$box yMin] + $shift}]
        set y1 [expr {[$box yMax] + $shift}]
        set strap [covers $new_m8 $x0 $y0 $x1 $y1]
        if {$strap eq "0" || ![covers $other $x0 $y0 $x1 $y1]} continue
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via $x [expr {$y + $shift}] [$box getWireShapeType]
        dict set joined $strap 1
        incr vias
      }
    }
    # A new strap that got no via (the top row, where the M9 straps end
    # short of it) joins nothing and is taken out again. Counted once per
    # net, after all of its wires' vias are copied.
    foreach entry $new_m8 {
      set strap [lindex $entry 4]
      if {[dict exists $joined $strap]} {
        incr straps
      } else {
        odb::dbSBox_destroy $strap
        incr dropped
      }
    }
  }
  puts "grid: $straps M8 straps and $vias vias added, $dropped straps without a via left out"
  if {$straps == 0} {
    error "grid.tcl: no strap added"
  }
  return $straps
}
