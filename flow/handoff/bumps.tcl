#!/usr/bin/env tclsh
# Bump map for the package, with each bump's rail from the power intent

lassign $argv bump_file upf_file pin_list output_file
if {$output_file eq ""} {
  puts stderr "usage: bumps.tcl BUMPS_CSV UPF PIN_LIST OUTPUT_CSV"
  exit 2
}
source [file join [file dirname [info script]] upf.tcl]

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

set rails [upf::rails [upf::read_file $upf_file]]

# Die from the pin list of the final database
set die {}
set channel [open $pin_list]
while {[gets $channel line] >= 0} {
  if {[regexp {^die (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  }
}
close $channel
if {![llength $die]} {
  puts "FAIL  $pin_list has no die line"
  exit 1
}
lassign $die die_x0 die_y0 die_x1 die_y1

# The flow's bump map: bump,x_um,y_um,net
set channel [open $bump_file]
set header [split [string trim [gets $channel]] ,]
set columns {}
foreach name {bump x_um y_um net} {
  set index [lsearch -exact $header $name]
  if {$index < 0} {
    puts "FAIL  $bump_file has no column $name (header: [join $header ,])"
    exit 1
  }
  lappend columns $index
}
set bumps {}
set number 1
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  set fields [split $line ,]
  lassign [lmap index $columns {string trim [lindex $fields $index]}] name x y net
  if {$name eq "" || ![string is double -strict $x] || ![string is double -strict $y] || $net eq ""} {
    fail "$bump_file line $number not read: $line"
    continue
  }
  if {[dict exists $bumps $name]} {
    fail "bump $name is listed twice"
  }
  if {![dict exists $rails $net]} {
    fail "bump $name: net $net is no supply of the power intent ([join [dict keys $rails] {, }])"
    continue
  }
  if {$x < $die_x0 || $x > $die_x1 || $y < $die_y0 || $y > $die_y1} {
    fail "bump $name at ($x, $y) um lies outside the die"
  }
  dict set bumps $name [list [expr {$x - $die_x0}] [expr {$y - $die_y0}] $net [dict get $rails $net]]
}
close $channel
if {![dict size $bumps]} {
  fail "$bump_file lists no bumps"
}

# Coordinates from the die's lower left corner
set output [open $output_file w]
puts $output "bump,x_um,y_um,net,rail"
set counts {}
dict for {name bump} $bumps {
  lassign $bump x y net rail
  puts $output [format "%s,%.3f,%.3f,%s,%s" $name $x $y $net $rail]
  dict incr counts "$net ($rail)"
}
close $output
dict for {rail count} $counts {
  puts "      $rail: $count bumps"
}
exit [expr {$failures > 0}]
