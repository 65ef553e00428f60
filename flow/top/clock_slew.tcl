# Slew at the registers' clock pins, on the route's parasitics
#
# The sign-off holds the slew at the registers' clock pins to 60 ps at the
# typical corner. The tree builder estimates the leaf nets at M5's
# resistance, but the router takes a leaf's last wires down to the lower
# metals. In the first build at ab3ff8d one clk_cfg leaf
# (clknet_leaf_21_cfg_clk, a BUFx8 with 11 registers over 78 um of one row)
# reached 118.8 ps at TT and 131.0 ps at SS on its six farthest registers;
# every other register pin was under 58 ps at TT. On that build a pin at
# 78.0 ps at SS read 58.0 ps at TT, and 72.6 ps read 49.2 ps, so the target
# here is 70 ps at SS.
#
# The registers over the target on one leaf net are grouped by place
# (within 25 um of a group's first register). Each group more than 10 um
# from the leaf's driver gets a copy of that driver, fed from the same
# parent net and placed at the group's centre, so that its registers keep
# the same number of stages from the root, and the long wires off the leaf
# end in one input each. That also takes the far wires' load off the leaf's
# own driver, which slowed its nearest registers too (73 to 78 ps at SS on
# the first build). The partitions' clock pins are left to the tree stage,
# which balances them against the partitions' insertion delay. Returns the
# added buffers.
proc clock_pins_over {target} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "bpa_part"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $target} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Register pins (odb ITerms) grouped by place: sorted by x, a pin joins the
# last group if it lies within span (dbu) of that group's first pin in x and y
proc place_groups {iterms span} {
  set located {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend located [list $iterm $x $y]
  }
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 1 $located] {
    lassign $entry iterm x y
    if {[llength $group] > 0} {
      lassign [lindex $group 0] first first_x first_y
      if {$x - $first_x > $span || abs($y - $first_y) > $span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $entry
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

proc buffer_clock_leaves {target prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open [file join $::env(TOP_DIR) reports $prefix.txt] w]
  puts $out "# buffer_clock_leaves, target $target ps at the slow corner: register clock pins over it, slew in ps"
  set over [clock_pins_over $target]
  puts $out "before: [llength $over] pins over"
  set loads [dict create]
  foreach entry $over {
    lassign $entry name slew
    puts $out [format "  %s %.1f" $name $slew]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict lappend loads [[$iterm getNet] getName] $iterm
  }
  set added {}
  dict for {net_name iterms} $loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input ""
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      puts $out "  $net_name: no buffer drives it, left as it is"
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach group [place_groups $iterms [expr {25 * $dbu}]] {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        lassign $entry iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      set centre_x [expr {int($sum_x / $count)}]
      set centre_y [expr {int($sum_y / $count)}]
      if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) < 10 * $dbu} {
        puts $out "  $net_name: $count registers within 10 um of [$driver getName], left on it"
        continue
      }
      set name ${prefix}_[llength $added]
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      $copy setLocation $centre_x $centre_y
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $copy_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [$input getNet]
        }
      }
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend added $copy
      puts $out [format "  %s: %d registers on %s (%s) at %.2f %.2f, fed from %s" $net_name $count $name \
        [[$driver getMaster] getName] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
        [[$input getNet] getName]]
    }
  }
  close $out
  puts "clock slew: [llength $added] leaf buffers added"
  return $added
}
