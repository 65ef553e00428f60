#!/usr/bin/env tclsh
# Pin order of the top by edge, from the pin list of its final database

lassign $argv pin_list order_file
if {$order_file eq ""} {
  puts stderr "usage: pins.tcl PIN_LIST PIN_ORDER_CSV"
  exit 2
}

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

# Pin list
set die {}
set pins {}
set types {}
set input [open $pin_list]
set number 0
while {[gets $input line] >= 0} {
  incr number
  if {[regexp {^die (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name direction type layer xl yl xh yh]} {
    if {[dict exists $pins $name]} {
      fail "$name has more than one pin shape"
    }
    dict set pins $name [list $direction $layer $xl $yl $xh $yh]
    dict set types $name $type
  } else {
    puts "FAIL  $pin_list line $number not read: $line"
    exit 1
  }
}
close $input
if {![llength $die] || ![dict size $pins]} {
  puts "FAIL  $pin_list has no die line or no pins"
  exit 1
}
lassign $die die_x0 die_y0 die_x1 die_y1

# Edges: north and south run west to east, east and west south to north
set edges {north {} east {} south {} west {}}
dict for {name pin} $pins {
  lassign $pin direction layer xl yl xh yh
  if {[dict get $types $name] in {power ground}} continue
  set x [expr {($xl + $xh) / 2}]
  set y [expr {($yl + $yh) / 2}]
  if {$yh == $die_y1} {
    dict lappend edges north [list $x $name]
  } elseif {$yl == $die_y0} {
    dict lappend edges south [list $x $name]
  } elseif {$xh == $die_x1} {
    dict lappend edges east [list $y $name]
  } elseif {$xl == $die_x0} {
    dict lappend edges west [list $y $name]
  } else {
    fail "$name is on no die edge ($x, $y um)"
  }
}
dict for {edge list} $edges {
  dict set edges $edge [lmap entry [lsort -real -index 0 $list] {lindex $entry 1}]
}

# The capture hub's order, west to east, as the interface specification gives it
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set hub {}
foreach channel {0 1 2 3} {
  lappend hub smp${channel}_vld
}
for {set bit 0} {$bit < 16} {incr bit} {
  foreach channel {0 1 2 3} {
    lappend hub "smp${channel}_i\[$bit\]"
  }
}
lappend hub clk_core {*}[bits res_tdata 64] {*}[bits res_tid 2] res_tlast res_tvalid res_tready clk_cfg
for {set bit 0} {$bit < 16} {incr bit} {
  foreach channel {0 1 2 3} {
    lappend hub "smp${channel}_q\[$bit\]"
  }
}

set north [dict get $edges north]
if {$north eq $hub} {
  puts "OK    north edge: [llength $north] pins in the capture hub's order"
} else {
  for {set index 0} {$index < max([llength $north], [llength $hub])} {incr index} {
    if {[lindex $north $index] ne [lindex $hub $index]} break
  }
  set found [lindex $north $index]
  set wanted [lindex $hub $index]
  fail "north edge position [expr {$index + 1}]: [expr {$found eq {} ? {no pin} : $found}] where the hub's order has [expr {$wanted eq {} ? {no pin} : $wanted}]"
}

# Pin order table, positions from 1 on each edge
set output [open $order_file w]
puts $output "edge,position,pin,direction,layer,x_um,y_um"
foreach edge {north east south west} {
  set position 0
  foreach name [dict get $edges $edge] {
    lassign [dict get $pins $name] direction layer xl yl xh yh
    puts $output [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr position] $name $direction $layer \
      [expr {($xl + $xh) / 2 - $die_x0}] [expr {($yl + $yh) / 2 - $die_y0}]]
  }
  puts "      $edge edge: $position pins"
}
close $output

exit [expr {$failures > 0}]
