# Top power grid additions to pdngen's straps: a second M8 strap of each
# rail (add_second_m8) and the supply-free area around the ping-pong SRAMs
# (clear_sram_area), both called by the power-grid stage.
#
# M8 takes each rail's current sideways from the bumps (M9, every 50 um) to
# the M7 straps. With one 1.6 um strap of each rail every 10 um, T6's
# sign-off read 2.2 to 2.6% of drop, and M8 carried the largest currents
# outside the partitions' pins (up to 4.1 mA in one strap). M8 and M9 carry
# no signals, so a second strap of each rail fits halfway between the
# pairs, 0.9 um from its neighbours as on M9, with copies of the M7-M8 and
# M8-M9 vias of the strap next to it.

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

# The ping-pong SRAMs' area.
#
# M6 is the only horizontal routing layer over the two SRAMs, and the
# spine's east-west signals cross them on it, nearly filling it. A wire has
# to leave M6 past an SRAM's side edge, where M4 is free again, and the
# SRAMs' pins (M4, on one side edge) are reached along M4 from the halo. In
# T6 the cut M6 strap pairs ended exactly at the SRAMs' edges and an M5
# strap pair stood in each outer halo, and most of the route's last
# violations lay there. Here no supply strap ends or runs in a band of
# `clearance` um outside each side edge, which covers the placement halo:
# the M5 straps in the band are taken out with their vias. Every other M6
# pair (odd pairs from the SRAMs' foot) is cut over the SRAMs and their
# bands. The other pairs are cut over the bands and over each SRAM's side
# strips beyond its outermost M5 and M7 straps, and keep a piece over the
# SRAM that ends `end_margin` um past those straps. The SRAMs' M4 rails then keep
# the M5 straps over them, each met by an M6 pair every 10.8 um, and the M6
# over the side strips and bands is free for the wires that leave it there.
# Returns the cleared bands as {x0 y0 x1 y1} in database units.
proc clear_sram_area {block clearance end_margin} {
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($clearance * $dbu)}]
  set end_margin [expr {round($end_margin * $dbu)}]
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams [$inst getBBox]
    }
  }
  if {[llength $srams] != 2} {
    error "grid.tcl: expected 2 ping-pong SRAMs, found [llength $srams]"
  }
  set low [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
  set high [tcl::mathfunc::max {*}[lmap box $srams {$box yMax}]]
  set bands {}
  set spans {}
  foreach box $srams {
    lappend bands [list [expr {[$box xMin] - $clearance}] $low [$box xMin] $high]
    lappend bands [list [$box xMax] $low [expr {[$box xMax] + $clearance}] $high]
    lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
  }

  # M5 straps in the bands
  set m5_straps 0
  set vias 0
  foreach name {VDD_AON VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set gone {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box yMax] <= $low || [$box yMin] >= $high} continue
        foreach band $bands {
          lassign $band x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1} {
            lappend gone [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
            incr m5_straps
            break
          }
        }
      }
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [sbox_via $box]
        if {"M5" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        lassign [$box getViaXY] x y
        foreach strap $gone {
          lassign $strap x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbSBox_destroy $box
            incr vias
            break
          }
        }
      }
    }
  }

  # Cuts of the M6 pairs: odd pairs over each SRAM and its bands, the others
  # beside the M5 straps left over the SRAM
  set cuts_odd $spans
  set cuts_even {}
  foreach box $srams span $spans {
    set over {}
    foreach name {VDD_AON VSS} {
      foreach strap [boxes_on [$block findNet $name] M5] {
        lassign $strap x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 < $high && $y1 > $low} {
          lappend over $x0 $x1
        }
      }
    }
    if {[llength $over] == 0} {
      error "grid.tcl: no M5 strap over an SRAM"
    }
    # The pieces also reach the outermost M7 straps over the SRAM, so that
    # each piece meets every M7 strap of its rail above the SRAM. In T7 the
    # west SRAM's pieces ended 0.7 um short of a VDD_AON M7 strap, met only
    # one, and the sign-off read 17.3 mV (2.47%) at the SRAM against 9.9 mV
    # at the east one, whose pieces met every strap.
    foreach name {VDD_AON VSS} {
      foreach strap [boxes_on [$block findNet $name] M7] {
        lassign $strap x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 < $high && $y1 > $low} {
          lappend over $x0 $x1
        }
      }
    }
    lassign $span left right
    set first [expr {[tcl::mathfunc::min {*}$over] - $end_margin}]
    set last [expr {[tcl::mathfunc::max {*}$over] + $end_margin}]
    lappend cuts_even [list $left $first] [list $last $right]
  }

  set m6_straps {}
  foreach name {VDD_AON VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        if {[$box yMin] < $low || [$box yMax] > $high} continue
        lappend m6_straps [list [$box yMin] $box $swire]
      }
    }
  }
  set levels [lsort -integer -unique [lmap entry $m6_straps {lindex $entry 0}]]
  set cut 0
  foreach entry $m6_straps {
    lassign $entry y box swire
    set cuts [expr {[lsearch -exact $levels $y] / 2 % 2 ? $cuts_odd : $cuts_even}]
    set y_low [$box yMin]
    set y_high [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach span $cuts {
      lassign $span left right
      set pieces [concat {*}[lmap piece $pieces {
        lassign $piece piece_low piece_high
        if {$right <= $piece_low || $left >= $piece_high} {
          list $piece
        } else {
          list [list $piece_low $left] [list $right $piece_high]
        }
      }]]
    }
    set type [$box getWireShapeType]
    set layer [$box getTechLayer]
    odb::dbSBox_destroy $box
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$piece_high > $piece_low} {
        odb::dbSBox_create $swire $layer $piece_low $y_low $piece_high $y_high $type
      }
    }
    # Only vias to the strap itself: the rails' M1-M2 via arrays also lie
    # in its y range, and one array spans a whole row
    foreach via [$swire getWires] {
      if {![$via isVia]} continue
      set definition [sbox_via $via]
      if {"M6" ni [list [[$definition getBottomLayer] getName] [[$definition getTopLayer] getName]]} continue
      lassign [$via getViaXY] x y
      if {$y < $y_low || $y > $y_high} continue
      foreach span $cuts {
        lassign $span left right
        if {$x > $left && $x < $right} {
          odb::dbSBox_destroy $via
          incr vias
          break
        }
      }
    }
    incr cut
  }
  puts [format "grid: SRAM area, %d M5 straps taken out of the %.1f um bands, %d M6 straps cut, %d vias taken out" \
    $m5_straps [expr {$clearance / double($dbu)}] $cut $vias]
  if {$m5_straps == 0 || $cut == 0} {
    error "grid.tcl: no M5 strap in the SRAMs' bands or no M6 strap cut"
  }
  return $bands
}
