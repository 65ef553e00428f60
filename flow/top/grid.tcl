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

# The supply straps in the outer halos of the ping-pong SRAMs.
#
# M6 is the only horizontal layer over the SRAMs, and T6's M6 over them was
# nearly full (up to 47 wires across 3 um, 47 tracks, at the east SRAM's
# east edge). Every other M6 strap pair is cut over each SRAM (Top power
# grid), and the cut pairs ended exactly at the SRAM's edges. A signal wire
# on a freed track had to leave M6 before the strap's end, where M4 is
# still under the SRAM's obstruction, and drop to M4 just past the edge, in
# the 2 um halo, beside a VSS and a VDD_AON strap of the spine's M5 pitch
# that run the SRAM's whole height 0.75 um from the edge. 68 of the 83
# violations after T6's first ECO lay on that edge of the east SRAM, most
# of them at the ends of the cut pairs and beside the full pair at its
# foot. clear_outer_halos takes out those two M5 straps with their vias and
# shortens each cut M6 strap that ends at an SRAM's outer edge by the halo,
# with the vias on the part taken away, so that the wires can drop from M6
# anywhere across the halo. The halo has no rows, so the M5 straps there
# fed no cell rail; they only joined the M6 straps, which the M7 straps also
# join. It returns the halo zones ({x0 y0 x1 y1}, database units), for the
# caller to route the signal nets there again.
proc clear_outer_halos {block halo} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set zones {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "bpa_part"} continue
    set box [$inst getBBox]
    # The outer side is the one away from the SRAM's signal pins
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      incr pins
    }
    if {$pins == 0} {
      error "grid.tcl: [$inst getName] has no signal pins"
    }
    if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
      lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax] east]
    } else {
      lappend zones [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax] west]
    }
  }
  if {[llength $zones] != 2} {
    error "grid.tcl: expected 2 ping-pong SRAMs, found [llength $zones]"
  }
  set straps 0
  set shortened 0
  set vias 0
  foreach name {VDD_AON VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      # Parts to clear: whole M5 straps in a zone, and the zone's stretch of
      # each M6 strap that ends at the zone's SRAM edge
      set clear {}
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        foreach zone $zones {
          lassign $zone x0 y0 x1 y1 side
          if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
          if {$layer eq "M5" && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
            lappend clear [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
            incr straps
          }
          if {$layer eq "M6" && $side eq "east" && [$box xMin] == $x0 && [$box xMax] > $x1} {
            lappend clear [list $box $x0 [$box yMin] $x1 [$box yMax] [list $x1 [$box yMin] [$box xMax] [$box yMax]]]
            incr shortened
          }
          if {$layer eq "M6" && $side eq "west" && [$box xMax] == $x1 && [$box xMin] < $x0} {
            lappend clear [list $box $x0 [$box yMin] $x1 [$box yMax] [list [$box xMin] [$box yMin] $x0 [$box yMax]]]
            incr shortened
          }
        }
      }
      foreach entry $clear {
        lassign $entry strap cx0 cy0 cx1 cy1 rest
        set layer [$strap getTechLayer]
        set type [$strap getWireShapeType]
        # Vias on the cleared part. The list is read again each time: the
        # vias of a part cleared before are gone.
        foreach box [$swire getWires] {
          if {![$box isVia]} continue
          set via [sbox_via $box]
          if {[[$via getBottomLayer] getName] ne [$layer getName] && [[$via getTopLayer] getName] ne [$layer getName]} continue
          lassign [$box getViaXY] x y
          if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
            odb::dbSBox_destroy $box
            incr vias
          }
        }
        odb::dbSBox_destroy $strap
        if {$rest ne ""} {
          odb::dbSBox_create $swire $layer {*}$rest $type
        }
      }
    }
  }
  puts "grid: outer halos of the ping-pong SRAMs: $straps M5 straps taken out, $shortened M6 straps shortened, $vias vias taken out"
  if {$straps == 0 || $shortened == 0} {
    error "grid.tcl: no M5 strap or no cut M6 strap at the SRAMs' outer halos"
  }
  return [lmap zone $zones {lrange $zone 0 3}]
}
