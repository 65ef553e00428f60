# Reset-domain crossings on the top's netlist, functional mode

# A signal that a reset changes asynchronously is the reset port itself, or
# the output of a register that such a signal clears or sets through an
# asynchronous pin. It may reach only registers of the reset's own clock, and
# the first stage (meta) of a synchronizer of another clock. get_fanout stops
# at asynchronous pins, so we carry on from those registers' outputs.

source flow/common/platform.tcl
source flow/common/clock.tcl
source scripts/check_items.tcl
set failures 0
set checks 0

read_kit_corner_libs {fakeram_256x64} slow
read_liberty $::env(PART_LIB_SLOW)
if {[info exists ::env(CHECK_NETLIST)]} {
  read_kit_lefs {fakeram_256x64}
  read_lef $::env(PART_LEF)
  read_verilog $::env(CHECK_NETLIST)
  link_design bpa_top
} else {
  read_db $::env(CHECK_DB)
}
set ::SIGNOFF_MODE func
read_built_sdc bpa_top slow

# Capture clocks of an endpoint, from the paths that end there
proc endpoint_clocks {pin} {
  set clocks {}
  foreach path [find_timing_paths -to $pin -path_delay min_max -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock ne "" && [get_name $clock] ni $clocks} {
      lappend clocks [get_name $clock]
    }
  }
  return $clocks
}

# Offenders in a detail, the first few by name
proc listed {items} {
  set shown [join [lrange $items 0 5] ", "]
  if {[llength $items] > 6} {
    append shown ", and [expr {[llength $items] - 6}] more"
  }
  return $shown
}

set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

foreach {port domain} {rst_core_n clk_core rst_cfg_n clk_cfg trst_n tck} {
  set endpoints {}
  set cleared {}
  set sources [get_ports $port]
  while {[llength $sources] > 0} {
    set next {}
    foreach pin [get_fanout -from $sources -endpoints_only -flat] {
      set name [get_full_name $pin]
      if {![dict exists $async_pins $name]} {
        lappend endpoints $pin
        continue
      }
      set register [get_cells -of_objects $pin]
      if {[get_full_name $register] in $cleared} continue
      lappend cleared [get_full_name $register]
      lappend next {*}[get_pins -of_objects $register -filter "direction == output"]
    }
    set sources $next
  }
  set foreign {}
  set unclocked {}
  set own 0
  set synchronizers 0
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set clocks [endpoint_clocks $pin]
    if {$clocks eq {}} {
      lappend unclocked $name
    } elseif {$clocks eq [list $domain]} {
      incr own
    } elseif {[regexp {\.meta(\$[^/]*)?/D$} $name]} {
      incr synchronizers
    } else {
      lappend foreign "$name ([join $clocks { }])"
    }
  }
  puts "$port: [llength $cleared] registers cleared or set asynchronously, [llength $endpoints] endpoints beyond them, $own on $domain, $synchronizers synchronizer first stages"
  check "$port reaches endpoints" [expr {[llength $endpoints] > 0}] "no endpoint in its fanout"
  check "$port changes no register of another clock asynchronously" [expr {[llength $foreign] == 0}] \
    "[llength $foreign] endpoints: [listed $foreign]"
  check "$port reaches only clocked endpoints" [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] endpoints without a capture clock: [listed $unclocked]"
}

puts "reset domains: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
