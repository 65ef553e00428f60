# Stronger drivers for the pins over a slew target, on extracted parasitics
# (called by the ECO stage).
#
# T6 with its first ECO missed the sign-off's 0.32 ns slew limit at SS on
# 29 pins, worst 0.389 ns at a buffer's output: the buffers of the spine's
# long nets to all four partitions (84 fF each) and a few gates on them.
# The global route's repair had kept 15% slew margin on its own estimate,
# which the extracted wires exceeded. Each driver of a standard cell's pin
# over the target takes the next larger cell of its function and threshold
# voltage, and the check repeats, since a larger input loads the net before
# it. The wires stay as they are; the caller routes the sized cells' nets
# again. The target is a slew of the pins themselves, not a limit set on
# the design: set_max_transition on the design would also put a limit on
# the partitions' and SRAMs' pins, which the sign-off does not check.
#
# A pin over the target more than reach from its driver is bound by its
# wire, which no driver size mends: its net's far loads get a buffer_cell of
# their own halfway out (split_far_loads). So does the net of a driver with
# no larger cell (a scan flop, whose larger sizes are not used, or a
# BUFx24). target is in the SDC's time
# unit (ps). Writes reports/eco_slew.txt and returns the sized instances
# (database objects); the added buffers are new instances, which the
# caller finds by name.
#
# With boundary given (ps), the partitions' input pins are checked against
# it too: the sign-off holds them to the boundary slew budget that the
# partition's views carry. T8's first ECO round left three of them over
# 0.2 ns (u_part3/pb_wdata[29] 0.2066 ns), since this check read standard
# cells only. prefix names the added buffers and the report.
proc slew_over {target {boundary ""}} {
  set over {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
      set limit $target
      set pins [get_pins -of_objects $cell]
    } elseif {$master eq "bpa_part" && $boundary ne ""} {
      set limit $boundary
      set pins [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      continue
    }
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# A pin's place in database units, {x y}, or "" for a port
proc slew_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return ""
  }
  return [list $x $y]
}

# A net's far loads get a buffer of their own. The buffer stands at the
# midpoint of the driver's pin and of the farthest pin over the target, and
# takes every load of the net that is nearer to that point than to the
# driver (Manhattan distance between pins). Returns the buffer's name.
#
# Release 1.1's second clone: net3841's BUFx12 drove 27 loads between 17
# and 52 um from it, and two OR5 inputs 99 um away, at 307 ps. Sizing it up
# to BUFx24 left them at 303 ps, since the wire's resistance set their slew,
# and a BUFx4f then put at the driver's place took the whole net: sign-off
# read 358 ps there, with the new net unextracted in the round's own check.
proc split_far_loads {net driver far_pin buffer_cell buffer out} {
  lassign [slew_pin_xy $driver] dx dy
  lassign [slew_pin_xy $far_pin] fx fy
  set mx [expr {($dx + $fx) / 2}]
  set my [expr {($dy + $fy) / 2}]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set xy [slew_pin_xy $pin]
    if {$xy eq ""} continue
    lassign $xy x y
    if {abs($x - $mx) + abs($y - $my) < abs($x - $dx) + abs($y - $dy)} {
      lappend loads $pin
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins $loads \
    -location [list [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]] \
    -buffer_name $buffer -net_name ${buffer}_net
  puts $out [format "  %s: %s at %.1f %.1f um takes %d of its loads, farthest %s %.1f um from %s" \
    [get_full_name $net] $buffer [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] [llength $loads] \
    [get_full_name $far_pin] [expr {(abs($fx - $dx) + abs($fy - $dy)) / double($dbu)}] [get_full_name $driver]]
}

# reach (um): a pin over the target this far from its driver is wire-bound,
# and its net is split (split_far_loads) before its driver is sized. A
# driver with no larger cell splits its net too.
proc upsize_slew_drivers {target dont_use buffer_cell {boundary ""} {prefix eco_slew} {reach 60}} {
  set split [dict create]
  set added {}
  set out [open [file join $::env(TOP_DIR) reports $prefix.txt] w]
  puts $out "# upsize_slew_drivers, target $target ps, partition inputs $boundary ps, reach $reach um: pins over the target, worst slew in ps, per round"
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sized [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set over [slew_over $target $boundary]
    puts $out "round $round: [llength $over] pins over"
    # Driver cell -> {net driver-pin farthest-over-pin distance}
    set drivers [dict create]
    foreach entry $over {
      lassign $entry name slew
      puts $out [format "  %s %.1f" $name $slew]
      set pin [get_pins $name]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set found 0
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set found 1
        set cell_name [get_full_name [get_cells -of_objects $driver]]
        set distance 0
        set from [slew_pin_xy $driver]
        set to [slew_pin_xy $pin]
        if {$from ne "" && $to ne ""} {
          set distance [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
        }
        if {![dict exists $drivers $cell_name] || $distance > [lindex [dict get $drivers $cell_name] 3]} {
          dict set drivers $cell_name [list $net $driver $pin $distance]
        }
      }
      if {!$found} {
        puts $out "  $name: driven by a port, left as it is"
      }
    }
    if {[dict size $drivers] == 0} break
    set changed 0
    dict for {name far} $drivers {
      lassign $far net driver far_pin distance
      set net_name [get_full_name $net]
      set cell [get_cells $name]
      set lib_cell [get_lib_cells -of_objects $cell]
      set cell_name [get_name $lib_cell]
      if {![regexp {_ASAP7_75t_(\w+)$} $cell_name -> vt]} continue
      # A tie cell's net is split at placement, and sizing one crashed the
      # resizer (T6's route, whose one TIEHI drove 118 pins)
      if {[string match TIE* $cell_name]} continue
      if {$distance > $reach && ![dict exists $split $net_name]} {
        set buffer ${prefix}_[expr {[llength $added] + 1}]
        dict set split $net_name 1
        split_far_loads $net $driver $far_pin $buffer_cell $buffer $out
        lappend added $buffer
        incr changed
        continue
      }
      set area [get_property $lib_cell area]
      set best ""
      # Equivalent cells within the cell's own library (one per threshold
      # voltage and function group)
      sta::make_equiv_cells [get_property $lib_cell library]
      foreach candidate [sta::find_equiv_cells $lib_cell] {
        set candidate_name [get_name $candidate]
        if {![string match *_ASAP7_75t_$vt $candidate_name]} continue
        set skip 0
        foreach pattern $dont_use {
          if {[string match $pattern $candidate_name]} {
            set skip 1
          }
        }
        set candidate_area [get_property $candidate area]
        if {$skip || $candidate_area <= $area} continue
        if {$best eq "" || $candidate_area < [lindex $best 1]} {
          set best [list $candidate $candidate_area]
        }
      }
      if {$best eq ""} {
        # No larger cell (or none allowed, as for the scan flops): a buffer
        # takes the loads of the net's far half
        if {[dict exists $split $net_name]} continue
        set buffer ${prefix}_[expr {[llength $added] + 1}]
        dict set split $net_name 1
        puts $out "  $name ($cell_name): no larger cell"
        split_far_loads $net $driver $far_pin $buffer_cell $buffer $out
        lappend added $buffer
        incr changed
        continue
      }
      replace_cell $cell [lindex $best 0]
      dict set sized $name [sta::sta_to_db_inst $cell]
      incr changed
      puts $out "  $name: $cell_name -> [get_name [lindex $best 0]]"
    }
    if {$changed == 0} break
  }
  set over [slew_over $target $boundary]
  puts $out "after: [llength $over] pins over (the added buffers' nets have no parasitics until the next extraction)"
  foreach entry $over {
    puts $out [format "  %s %.1f" {*}$entry]
  }
  close $out
  puts "upsize: [dict size $sized] cells sized, [llength $added] buffers added, [llength $over] pins left over the targets"
  return [dict values $sized]
}

# Input ports behind a pin over the slew target, by name. Their slew is
# their wire's: there is nothing to size.
proc slew_ports_over {target} {
  set ports [dict create]
  foreach entry [slew_over $target] {
    set net [get_nets -quiet -of_objects [get_pins [lindex $entry 0]]]
    if {$net eq ""} continue
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      dict set ports [get_full_name $port] 1
    }
  }
  return [dict keys $ports]
}

# Guides for a south pin's net straight up its pin's M7 column to its load.
#
# T6's global route took axi_awaddr[8] from its south pin along the die
# edge's free strip into the channel between u_part0 and u_part1 and up the
# channel on M3, 138 um of the thinnest vertical layer, where the pins
# beside it went up their own columns on M7. Its input buffer then saw
# 0.37 ns of slew at SS. The net's guides are replaced by one M7 column of
# routing cells from the pin to the row of its load, M6 along that row to
# the load's cell, and every layer in the load's cell, and its wire is
# taken off for the detailed router. Call after the global route, which
# would write its own guides over these.
proc guide_port_column {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "upsize.tcl: $port has [llength $loads] loads, expected its input buffer alone"
  }
  set pin ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        set pin $box
      }
    }
  }
  if {$pin eq ""} {
    error "upsize.tcl: $port has no M7 pin"
  }
  # The routing cells of the pin and of the load, from the net's guides
  set load_box [[lindex $loads 0] getBBox]
  set pin_cell ""
  set load_cell ""
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box dx] > [$box dy] * 2 || [$box dy] > [$box dx] * 2} continue
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] <= [$pin xMin] && [$box xMax] >= [$pin xMax] && [$box yMin] <= [$pin yMin] && [$box yMax] >= [$pin yMin]} {
      set pin_cell $cell
    }
    set lx [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set ly [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    if {[$box xMin] <= $lx && [$box xMax] >= $lx && [$box yMin] <= $ly && [$box yMax] >= $ly} {
      set load_cell $cell
    }
  }
  if {$pin_cell eq "" || $load_cell eq ""} {
    error "upsize.tcl: no routing cell of $port's pin or load among its guides"
  }
  lassign $pin_cell px0 py0 px1 py1
  lassign $load_cell lx0 ly0 lx1 ly1
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set tech [ord::get_db_tech]
  set guides [list [list M7 $px0 $py0 $px1 $ly1] \
    [list M6 [expr {min($px0, $lx0)}] $ly0 [expr {max($px1, $lx1)}] $ly1]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend guides [list $layer $lx0 $ly0 $lx1 $ly1]
  }
  foreach guide $guides {
    lassign $guide name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "upsize: %s guided up its M7 column at x %.3f um to its load at y %.3f um" $port \
    [expr {([$pin xMin] + [$pin xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] [expr {$ly0 / double([$block getDbUnitsPerMicron])}]]
}
