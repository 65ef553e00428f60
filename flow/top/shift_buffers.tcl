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
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line port slack
    if {$slack >= $target} continue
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
  close $report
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
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name slack
    if {$slack >= $target} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "buffer_sync_stages: no instance $name of $report_file"
    }
    set pin [get_pins [$inst getName]/D]
    set count [expr {int(ceil(($target - $slack) / $cell_delay))}]
    for {set n 0} {$n < $count} {incr n} {
      set net [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -net $net -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name ${prefix}_${stages}_$n -net_name ${prefix}_${stages}_${n}_net
    }
    incr stages
    incr buffers $count
  }
  close $report
  puts "shift: $buffers buffers on $stages synchronizer stages for shift-mode hold"
  return $buffers
}
