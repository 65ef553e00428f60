# Clock helpers of the top: partition clock pins, tree roots and delay chains

# Cells of a built tree below a net, through buffers and inverters
proc tree_cells {net} {
  set cells {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      if {$inst in $cells} continue
      lappend cells $inst
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $cells
}

# Tree buffers below a net that drive register clock pins
proc tree_leaves {net} {
  set leaves {}
  foreach inst [tree_cells $net] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
        break
      }
    }
  }
  if {![llength $leaves]} {
    error "no leaf buffer below [$net getName]"
  }
  return $leaves
}

# Each detached pin gets a copy of the nearest leaf buffer, on that leaf's
# input net, so it sees the registers' insertion delay without loading them
proc attach_to_leaf {detached leaves} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {
      lassign [$leaf getLocation] x y
      list [expr {abs(double($x) - $pin_x) + abs(double($y) - $pin_y)}] $leaf
    }]] 0 1]
    set name "clkbuf_[regsub -all {[.\[\]\\]} $inst_name _]"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "clock: $inst_name/$pin_name on [$buffer getName], beside [$nearest getName]"
  }
}

# Insertion delay of the partition's registers by corner, from its views
proc partition_insertion {} {
  set file_name $::env(PART_INSERTION)
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach corner {slow fast} {
    if {![regexp "$corner\\D*(\[\\d.\]+)" $text -> value]} {
      error "$file_name has no $corner insertion delay"
    }
    dict set insertion $corner $value
  }
  return $insertion
}

# Clock gates of the partitions, by name
proc partition_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *g_part_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bpa_part"} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lateness of each partition clock pin against its target, mean arrival of
# clk_core's registers less the partition's insertion delay, in ps
proc partition_lateness {insertion corner} {
  set lateness {}
  set mean [mean_clock_arrival clk_core $corner]
  sta::worst_slack_cmd max
  foreach inst [partitions] {
    set arrival [dict get [clock_pin_arrivals [get_pins [$inst getName]/clk]] $corner]
    dict set lateness [$inst getName] [expr {$arrival - ($mean - [dict get $insertion $corner])}]
  }
  return $lateness
}

proc report_partition_clocks {insertion} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_core $corner]
    set line [format "clock: %s registers %.1f ps, partition pins late by" $corner $mean]
    dict for {name late} [partition_lateness $insertion $corner] {
      append line [format " %s %.1f" $name $late]
    }
    puts $line
  }
}

# One buffer at a time on the load side of a net, until the probe, a command
# that gives an arrival at the slow corner, reads the delay more
proc delay_chain {net loads delay master prefix probe} {
  set block [ord::get_db_block]
  set start [{*}$probe]
  set count 0
  while {[{*}$probe] - $start < $delay - 8} {
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $master \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    set net [$block findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]]
    estimate_parasitics -placement
    incr count
    if {$count > 40} {
      error "delay_chain: no end on [$net getName]"
    }
  }
  puts [format "clock: %d x %s, %.1f ps on %s" $count $master [expr {[{*}$probe] - $start}] $prefix]
}

proc register_arrival {clock} {
  return [mean_clock_arrival $clock slow]
}

proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  return [dict get [clock_pin_arrivals $pin] slow]
}

# Loads of a tree's root net, as STA pins, except the instances given
proc root_loads {net except} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $except} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $loads
}

# The register tree, which the tree builder hangs on core_clk_regs, is
# delayed ahead of its root buffer until the latest partition pin is on time, then each earlier one gets a delay chain of its own
proc balance_partition_clocks {insertion} {
  set block [ord::get_db_block]
  set latest [tcl::mathfunc::max {*}[dict values [partition_lateness $insertion slow]]]
  if {$latest > 10} {
    set root ""
    foreach iterm [[$block findNet core_clk_regs] getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getInst]
      }
    }
    set feed [[$root findITerm A] getNet]
    delay_chain $feed [list [get_pins [$root getName]/A]] $latest BUFx4_ASAP7_75t_L core_clk_delay \
      {register_arrival clk_core}
  }
  dict for {name late} [partition_lateness $insertion slow] {
    if {$late < -10} {
      set pin [get_pins $name/clk]
      set net [[[$block findInst $name] findITerm clk] getNet]
      delay_chain $net [list $pin] [expr {-$late}] BUFx4_ASAP7_75t_L [regsub -all {\W} $name _]_clk_delay \
        [list pin_arrival $pin]
    }
  }
}

# A second clock's registers at the first one's mean arrival, by a delay
# chain ahead of its root buffer
proc balance_divided_clock {clock reference} {
  set block [ord::get_db_block]
  set early [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow]}]
  puts [format "clock: %s registers %.1f ps ahead of %s" $clock $early $reference]
  if {$early > 10} {
    set root [[[$block findBTerm $clock] getNet] getName]
    set mux_output ""
    foreach iterm [[$block findNet $root] getITerms] {
      set mux [$iterm getInst]
      if {[string match AO22* [[$mux getMaster] getName]]} {
        set mux_output [[$mux findITerm Y] getNet]
      }
    }
    delay_chain $mux_output [root_loads $mux_output {}] $early BUFx4_ASAP7_75t_L ${clock}_delay \
      [list register_arrival $clock]
    puts [format "clock: %s registers now %.1f ps ahead of %s" $clock \
      [expr {[mean_clock_arrival $reference slow] - [mean_clock_arrival $clock slow]}] $reference]
  }
}

# Insertion delay, skew and worst clock-pin slew of each clock's registers,
# by corner, in ps. Arrivals are the sign-off tool's, midway between early
# and late, so partitions and SRAMs are left out as they are there.
proc report_clock_arrivals {file_name} {
  set report [open $file_name w]
  puts $report [format "%-9s %-6s %9s %8s %8s %8s %8s %8s" clock corner registers min_ps mean_ps max_ps skew_ps slew_ps]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    set slews {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $times {
      set worst_slew 0.0
      dict for {pin corners} $pins {
        set vertex [lindex [$pin vertices] 0]
        set worst_slew [expr {max($worst_slew, [$vertex slew rise max] * 1e12)}]
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%-9s %-6s %9d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
        $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] $worst_slew]
    }
  }
  close $report
  puts [exec cat $file_name]
}

# Register clock pins below a clock gate, through the tree's buffers
proc gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach current [concat [list $net] [lmap inst [tree_cells $net] {[$inst findITerm Y] getNet}]] {
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
  }
  return $pins
}

proc mean_pin_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [clock_pin_arrivals $pin] slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tree builder hangs the top's own clock gates on the root net, ahead of
# the register tree's delay chain, so each gets a chain of its own up to the
# registers' mean arrival
proc balance_top_gates {clock} {
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in [partition_gates]} continue
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} continue
    set early [expr {[mean_clock_arrival $clock slow] - [mean_pin_arrival $sinks]}]
    puts [format "clock: %s registers %.1f ps ahead of %s" [$gate getName] $early $clock]
    if {$early > 10} {
      set pin [get_pins [$gate getName]/CLK]
      delay_chain [[$gate findITerm CLK] getNet] [list $pin] $early BUFx4_ASAP7_75t_L \
        [regsub -all {\W} [$gate getName] _]_delay [list mean_pin_arrival $sinks]
    }
  }
}

# Register clock pins below a tree net that see the clock's rising edge, so
# the TAP's falling-edge tdo flop is left out
proc rising_sinks {net} {
  set pins {}
  foreach current [concat [list $net] [lmap inst [tree_cells $net] {[$inst findITerm Y] getNet}]] {
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      if {[dict exists [clock_pin_arrivals $pin] slow]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# In shift mode every register runs on tck, the TAP's on tck's own tree and
# all others through the test clock muxes and the delayed trees behind them.
# The TAP's tree, which the tree builder hangs on tck_regs, therefore gets a
# chain ahead of its root buffer up to the others' mean arrival in that mode.
# The chain costs nothing in the functional modes, where tck meets the other
# clocks only through synchronizers.
#
# The SDC can't be read again in another mode in the same session, so the
# others' arrival in shift mode is taken from the functional one: clk_core's
# mean arrival plus the lead of clk_core over tck at the mux inputs.
proc balance_test_clock {} {
  set block [ord::get_db_block]
  set tap_net [$block findNet tck_regs]
  set root ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getInst]
    }
  }

  set mux u_clk_rst.u_core_mux.u_mux
  set lead [expr {[pin_arrival [get_pins $mux/B1]] - [pin_arrival [get_pins $mux/A1]]}]
  set target [expr {[mean_clock_arrival clk_core slow] + $lead}]
  set tap_pins [rising_sinks $tap_net]
  set early [expr {$target - [mean_pin_arrival $tap_pins]}]
  puts [format "clock: shift mode, %d TAP registers %.1f ps ahead of the others (tck %.1f ps later at the mux)" \
    [llength $tap_pins] $early $lead]
  if {$early > 10} {
    set feed [[$root findITerm A] getNet]
    delay_chain $feed [list [get_pins [$root getName]/A]] $early BUFx4_ASAP7_75t_L tck_delay \
      [list mean_pin_arrival $tap_pins]
    puts [format "clock: shift mode, TAP registers now %.1f ps ahead" [expr {$target - [mean_pin_arrival $tap_pins]}]]
  }
}
