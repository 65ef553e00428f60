# Scan flop swap and chain stitching by location, shared by both levels

# ASAP7 scan flops have only QN, so every chain inverts at each stage. No
# scan flop has an asynchronous reset, so those flops are left unswapped.
# Flops whose names match a pattern in exclude stay out of the chains.
proc swap_scan_flops {scan_enable_port {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} continue
    set left_out 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} { set left_out 1 }
    }
    if {$left_out} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orientation
    $scan_flop setPlacementStatus $status
    incr swapped
  }
  puts "Scan: $swapped flops swapped, $kept left out by name"
  return $swapped
}

# Flops in stitching order for one chain: down the west strip and back up
# the east one, so both ends of the chain are at the north edge.
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  return [concat $down $up]
}

# Flops in stitching order for a wide, low region: out along its upper half
# and back along its lower half in narrow columns, each column walked in turn
# down and up, so both ends of the chain are at the region's east end.
proc snake_order {flops {column 4000}} {
  set ys [lsort -real [lmap entry $flops {lindex $entry 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set upper {}
  set lower {}
  foreach entry $flops {
    if {[lindex $entry 2] >= $middle} {
      lappend upper $entry
    } else {
      lappend lower $entry
    }
  }
  set order {}
  foreach half [list $upper $lower] direction {-decreasing -increasing} {
    set columns [dict create]
    foreach entry $half {
      dict lappend columns [expr {int([lindex $entry 1] / $column)}] $entry
    }
    set k 0
    foreach key [lsort -integer $direction [dict keys $columns]] {
      set sense [expr {$k % 2 ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -real $sense -index 2 [dict get $columns $key]]
      incr k
    }
  }
  return $order
}

# Net on a port, created if the netlist left the port unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $block $name]
  }
  return [$term getNet]
}

# Register name of a flop as the sign-off prints it: without the escapes
# and without the suffix that synthesis gives a register of its flop type
proc register_name {inst} {
  return [regsub {\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [string map {\\ {}} [$inst getName]] {}]
}

# Chain ends named in a file of lines 'CHAIN REGISTER' ('#' starts a
# comment), as a dict from chain to register name
proc read_chain_ends {path} {
  set ends [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 0]]} {
      error "read_chain_ends: $path: unreadable line '$line'"
    }
    dict set ends [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $ends
}

# One chain for each scan_in/scan_out bit from first on, over equal shares
# of the flops, split west to east, each in the order that the named
# procedure gives. A chain named in ends (a dict from chain to register
# name) ends on that register wherever it stands: it is taken out of the
# shares and stitched last, so the flop that drives the chain's scan_out is
# the named one in every build.
proc stitch_scan_chains {scan_in_port scan_out_port chains {first 0} {order chain_order} {ends {}}} {
  set block [ord::get_db_block]
  set end_chain [dict create]
  dict for {chain name} $ends {
    dict set end_chain $name $chain
  }
  set flops {}
  set end_flops [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [register_name $inst]
    if {[dict exists $end_chain $name]} {
      if {[dict exists $end_flops [dict get $end_chain $name]]} {
        error "stitch_scan_chains: two scan flops are named $name"
      }
      dict set end_flops [dict get $end_chain $name] $entry
      continue
    }
    lappend flops $entry
  }
  dict for {chain name} $ends {
    if {![dict exists $end_flops $chain]} {
      error "stitch_scan_chains: no scan flop $name for the end of chain $chain"
    }
  }
  set flops [lsort -real -index 1 $flops]
  set share [expr {int(ceil(double([llength $flops] + [dict size $end_flops]) / $chains))}]

  set lengths {}
  set start 0
  for {set k 0} {$k < $chains} {incr k} {
    set chain [expr {$first + $k}]
    set size [expr {[dict exists $end_flops $chain] ? $share - 1 : $share}]
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set ordered [$order $members]
    if {[dict exists $end_flops $chain]} {
      lappend members [dict get $end_flops $chain]
      lappend ordered [dict get $end_flops $chain]
      puts "Scan: chain $chain ends on [dict get $ends $chain]"
    }
    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach entry $ordered {
      set flop [lindex $entry 0]
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      }
      set previous [$qn getNet]
    }

    # The port's buffer leaves the tie and takes the chain's last QN. Only
    # iterm edits are used here, because moving a port to another net leaves
    # the timer with a stale pin.
    set port_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      set tie_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      error "stitch_scan_chains: $scan_out_port\[$chain\] is not driven by a buffer"
    }

    # A tie left without loads is removed
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    lappend lengths [llength $members]
  }
  puts "Scan: chains of [join $lengths {, }] flops"
  return $lengths
}
