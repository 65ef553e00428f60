# Feed straps into the middle of each partition, on M7.
#
# The top sees a partition only as its M6 supply pins, and the sign-off's
# drop analysis draws each partition's whole current at the partition's
# middle on each of those pins. T6's M7 straps repeat every 10 um per rail,
# and the nearest strap of a rail lay 3.6 to 4.7 um from the middle in two
# partitions for each rail (VDD_BA: u_part1, u_part3; VSS: u_part0,
# u_part2). In the sign-off's current map of T6, single 0.288 um M6 pin
# segments between an M7 strap and a middle took up to 11 mV (their current
# times the M6 sheet resistance), of the 18 mV worst drop on VDD_BA and VSS.
# A strap of the rail is added beside each middle that has none within
# max_distance, on the free place nearest to it, with vias to the
# partition's pins of that rail (M6) and to the rail's M8 straps.
#
# The straps are drawn by the power-grid stage, ahead of the pins, which
# keep clear of them. add_partition_feeds returns them as {net x0 y0 x1 y1}
# in database units. It uses boxes_on and sbox_via of grid.tcl, which is
# sourced first.

proc feed_via {net bottom top width} {
  # A via of the net between the two layers on a strap of the given width,
  # with its origin's offset from the strap's west edge and from the middle
  # of the crossing strap: {via dx dy}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [sbox_via $box]
      if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
      if {[$box getDX] != $width} continue
      lassign [$box getViaXY] x y
      return [list $via [expr {$x - [$box xMin]}] [expr {$y - ([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "feed.tcl: no $bottom-$top via of [$net getName] to copy"
}

proc add_partition_feeds {block max_distance} {
  set dbu [$block getDbUnitsPerMicron]
  set max_distance [expr {round($max_distance * $dbu)}]
  set width [expr {round(0.544 * $dbu)}]
  # Clearance to other supply straps on M7, and the search's step (M7 pitch)
  set clearance [expr {round(0.3 * $dbu)}]
  set step [expr {round(0.064 * $dbu)}]
  set feeds {}
  set m7_all {}
  foreach name {VDD_AON VDD_BA VSS} {
    lappend m7_all {*}[boxes_on [$block findNet $name] M7]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bpa_part"} continue
    if {[$inst getOrient] ne "R0"} {
      error "feed.tcl: [$inst getName] is not in R0"
    }
    set part [$inst getBBox]
    set middle [expr {([$part xMin] + [$part xMax]) / 2}]
    lassign [$inst getOrigin] ox oy
    foreach {pin name} {VDD VDD_BA VSS VSS} {
      set net [$block findNet $name]
      if {[[$inst findITerm $pin] getNet] ne $net} {
        error "feed.tcl: [$inst getName]/$pin is not on $name"
      }
      # Nearest M7 strap of the net over the partition
      set nearest ""
      foreach box [boxes_on $net M7] {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= [$part yMin] || $by0 >= [$part yMax]} continue
        if {$bx1 < [$part xMin] || $bx0 > [$part xMax]} continue
        set distance [expr {abs(($bx0 + $bx1) / 2 - $middle)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest <= $max_distance} continue
      # Free place nearest to the middle, on the M7 pitch
      set y0 [$part yMin]
      set y1 [$part yMax]
      set found ""
      for {set k 0} {$k < 200 && $found eq ""} {incr k} {
        foreach sign {1 -1} {
          set centre [expr {$middle - $middle % $step + $sign * $k * $step}]
          set x0 [expr {$centre - $width / 2}]
          set x1 [expr {$x0 + $width}]
          set free 1
          foreach other $m7_all {
            lassign $other bx0 by0 bx1 by1
            if {$bx0 < $x1 + $clearance && $bx1 > $x0 - $clearance && $by0 < $y1 && $by1 > $y0} {
              set free 0
              break
            }
          }
          if {$free} {
            set found [list $x0 $x1]
            break
          }
        }
      }
      if {$found eq ""} {
        error "feed.tcl: no free place for a $name strap in [$inst getName]"
      }
      lassign $found x0 x1
      set swire [lindex [$net getSWires] 0]
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] $x0 $y0 $x1 $y1 STRIPE
      lappend m7_all [list $x0 $y0 $x1 $y1]
      lappend feeds [list $name $x0 $y0 $x1 $y1]
      # Vias to the partition's pins of the rail: a copy of a via of the net
      # between M6 and M7 straps of this width, placed like it
      lassign [feed_via $net M6 M7 $width] via dx dy
      set pin_vias 0
      foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M6"} continue
          set centre_y [expr {$oy + ([$geometry yMin] + [$geometry yMax]) / 2}]
          odb::dbSBox_create $swire $via [expr {$x0 + $dx}] [expr {$centre_y + $dy}] STRIPE
          incr pin_vias
        }
      }
      # Vias to the rail's M8 straps that cross it
      lassign [feed_via $net M7 M8 $width] via dx dy
      set strap_vias 0
      foreach box [boxes_on $net M8] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 > $x0 || $bx1 < $x1} continue
        set centre_y [expr {($by0 + $by1) / 2}]
        if {$centre_y <= $y0 || $centre_y >= $y1} continue
        odb::dbSBox_create $swire $via [expr {$x0 + $dx}] [expr {$centre_y + $dy}] STRIPE
        incr strap_vias
      }
      puts [format "feed: %s strap in %s at x %.3f um (%.3f um from its middle; nearest before %s um), %d pin vias, %d M8 vias" \
        $name [$inst getName] [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {abs(($x0 + $x1) / 2 - $middle) / double($dbu)}] \
        [expr {$nearest eq "" ? "none" : [format %.3f [expr {$nearest / double($dbu)}]]}] $pin_vias $strap_vias]
    }
  }
  return $feeds
}
