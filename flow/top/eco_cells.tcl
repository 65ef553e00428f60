# Placement and rip-up helpers of the top's ECO stage (eco.tcl).

# Each cell of insts outside the rows goes onto the nearest row, at its own
# x. The repairs put some buffers over the partitions, where there are no
# rows, up to 70 um from the spine, and the detailed placer leaves a cell
# where no row is. Returns the number moved.
proc cells_onto_rows {block insts} {
  set row_boxes [lmap row [$block getRows] {$row getBBox}]
  set moved_in 0
  foreach inst $insts {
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
  return $moved_in
}

# The cells of insts are legalized and every other placed cell stays. They
# keep two sites from their neighbours: in T6's first two ECO routes a
# flop's SI pin beside a new cell had no access point left (DRT-1231). The
# padding goes by master, so old cells of those masters keep it too.
proc legalize_cells {block insts} {
  set movable [dict create]
  set masters [dict create]
  foreach inst $insts {
    dict set movable [$inst getName] 1
    dict set masters [[$inst getMaster] getName] 1
  }
  set_placement_padding -masters [dict keys $masters] -left 2 -right 2
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {150 150}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters [dict keys $masters] -left 0 -right 0
}

# Pins beside a new cell can lose the access points that their old wires
# used: T6's first ECO route stopped on one (DRT-1231, an SI pin of a
# clamp-capture flop next to a hold buffer). Returns {count nets}: the
# number of cells named in old_names (a dict) within 0.5 um of a cell of
# insts, and the signal nets of those cells.
proc neighbour_nets {block insts old_names} {
  set bin 2000
  set margin 500
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $old_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set neighbours 0
  set nets [dict create]
  foreach inst $insts {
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
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
  }
  return [list $neighbours [dict keys $nets]]
}

# Pins of every net, to find the nets that an edit changes
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Names of the nets whose pins differ from old_pins (from net_pins)
proc edited_nets {old_pins} {
  set edited {}
  dict for {name pins} [net_pins] {
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $pins} {
      lappend edited $name
    }
  }
  return $edited
}

# Takes the wires off the named signal nets; returns how many had one
proc destroy_wires {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}
