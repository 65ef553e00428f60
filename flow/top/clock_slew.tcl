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
# The registers over the target on one leaf net get a buffer of their own,
# placed at their centre, so that the long wire from the leaf's driver ends
# in one input. The partitions' clock pins are left to the tree stage, which
# balances them against the partitions' insertion delay. Returns the added
# buffers' names.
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

proc buffer_clock_leaves {target buffer_cell prefix} {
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
    dict lappend loads [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  set added {}
  dict for {net names} $loads {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $names]
    set buffer ${prefix}_[llength $added]
    insert_buffer -net $net -load_pins [get_pins $names] -buffer_cell $buffer_cell \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    [$block findNet ${buffer}_net] setSigType CLOCK
    lappend added $buffer
    puts $out "  $net: $count registers on $buffer ($buffer_cell)"
  }
  set over [clock_pins_over $target]
  puts $out "after: [llength $over] pins over (before legalization and routing)"
  foreach entry $over {
    puts $out [format "  %s %.1f" {*}$entry]
  }
  close $out
  puts "clock slew: [llength $added] leaf buffers added, [llength $over] pins left over $target ps"
  return $added
}
