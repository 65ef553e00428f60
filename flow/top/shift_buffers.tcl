# Shift-mode hold buffers of the top: report reading, the TAP's
# synchronizer stages, and the buffers at input ports and D pins

# Entries {NAME SLACK} of a slack report from shift_hold.tcl whose slack is
# under the target, in the report's order
proc slacks_under {report_file target} {
  set under {}
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name slack
    if {$slack < $target} {
      lappend under [list $name $slack]
    }
  }
  close $report
  return $under
}

# First stages of the TAP's synchronizers. The tie cells of the flops' set
# and reset pins are named after the flops, and have no D pin.
proc tap_sync_stages {block} {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match u_tap.*sync*.meta* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend stages $inst
    }
  }
  return $stages
}

# count BUFx2_ASAP7_75t_R buffers on the D pin of inst alone, named
# PREFIX_k with nets PREFIX_k_net
proc buffer_d_pin {inst count prefix} {
  set pin [get_pins [$inst getName]/D]
  for {set k 0} {$k < $count} {incr k} {
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${prefix}_$k -net_name ${prefix}_${k}_net
  }
}

# Shift-mode hold at the input ports, from the slacks that shift_hold.tcl
# wrote. Each port under the target gets a chain of buffers after its input
# buffer, which delays every load of that port alike, so the repair that
# follows in the flow's mode sees the new delay and guards setup. Returns
# the number of buffers added.
proc buffer_shift_ports {block report_file target prefix} {
  set cell BUFx2_ASAP7_75t_L
  # Delay of one such buffer at FF with one buffer of load, from T6's reports
  set cell_delay 12.0
  set ports 0
  set buffers 0
  foreach entry [slacks_under $report_file $target] {
    lassign $entry port slack
    set count [expr {int(ceil(($target - $slack) / $cell_delay))}]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set driver_box [$bterm getBBox]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set driver_box [$buffer getBBox]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    set x [expr {[$driver_box xMin] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[$driver_box yMin] / double([$block getDbUnitsPerMicron])}]
    for {set n 0} {$n < $count} {incr n} {
      # Given names: without them insert_buffer crashed in its name maker
      insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
        -buffer_name ${prefix}_${ports}_$n -net_name ${prefix}_${ports}_${n}_net
    }
    incr ports
    incr buffers $count
  }
  puts "shift: $buffers buffers on $ports input ports for shift-mode hold"
  return $buffers
}

# Shift-mode hold at the first stages of the TAP's synchronizers, from the
# report that shift_hold.tcl writes beside the ports' one: each stage under
# the target gets BUFx2_ASAP7_75t_R buffers on its D pin alone, as the tree
# stage's four (about 10 ps each at FF). Returns the number of buffers added.
proc buffer_sync_stages {block report_file target prefix} {
  set cell_delay 10.0
  set buffers 0
  set stages 0
  foreach entry [slacks_under $report_file $target] {
    lassign $entry name slack
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "buffer_sync_stages: no instance $name of $report_file"
    }
    set count [expr {int(ceil(($target - $slack) / $cell_delay))}]
    buffer_d_pin $inst $count ${prefix}_$stages
    incr stages
    incr buffers $count
  }
  puts "shift: $buffers buffers on $stages synchronizer stages for shift-mode hold"
  return $buffers
}
