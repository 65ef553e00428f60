#!/usr/bin/env tclsh
# Power intent against the final netlist with its supply connections

lassign $argv upf_file netlist_file
if {$netlist_file eq ""} {
  puts stderr "usage: check_upf.tcl UPF NETLIST"
  exit 2
}
source [file join [file dirname [info script]] upf.tcl]

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}
proc pass {message} {
  puts "OK    $message"
}

# Power intent
set model [upf::read_file $upf_file]
foreach problem [dict get $model problems] {
  lassign $problem line message
  fail "$upf_file line $line: $message"
}
set top [dict get $model top]
if {$top eq ""} {
  fail "$upf_file has no set_design_top"
}

set supplies [dict keys [dict get $model nets]]
dict for {name entry} [dict get $model sets] {
  if {![dict exists $entry functions]} {
    fail "supply set $name has no functions"
    continue
  }
  dict for {role net} [dict get $entry functions] {
    if {$net ni $supplies} {
      fail "supply set $name: $role net $net is not a supply net of the UPF"
    }
  }
}
dict for {net entry} [dict get $model connections] {
  lassign $entry ports
  if {$net ni $supplies} {
    fail "connect_supply_net: $net is not a supply net of the UPF"
  }
  foreach port $ports {
    if {![dict exists $model ports $port]} {
      fail "connect_supply_net $net: $port is not a supply port of the UPF"
    }
  }
}

# Ports, nets, instances and the nets on each instance's pins
proc plain {name} {
  string trim [string trimleft $name \\]
}
set identifier {(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)}
set connection {\.(\w+)\(\s*((?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|[^()]*))\s*\)}
set ports {}
set nets {}
set instances {}
set module ""
set header 0
set instance ""
set channel [open $netlist_file]
set number 0
while {[gets $channel text] >= 0} {
  incr number
  set text [string trimright $text]
  if {$header} {
    if {[string match {*);} $text]} { set header 0 }
    continue
  }
  if {[regexp "^module $identifier" $text -> name]} {
    set module [plain $name]
    set header [expr {![string match {*);} $text]}]
    continue
  }
  if {$module ne $top} continue
  if {$instance ne ""} {
    foreach {- pin net} [regexp -all -inline $connection $text] {
      dict lappend instances $instance [list $pin [plain $net]]
    }
    if {[string match {*);} $text]} { set instance "" }
    continue
  }
  if {[regexp "^\\s*(input|output|inout)\\s+(\\\[\\d+:\\d+\\\]\\s+)?$identifier\\s*;$" $text -> direction range name]} {
    dict set ports [plain $name] $direction
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "[plain $name]\[$bit\]" $direction
      }
    }
  } elseif {[regexp "^\\s*wire\\s+(\\\[\\d+:\\d+\\\]\\s+)?$identifier\\s*;$" $text -> range name]} {
    dict set nets [plain $name] $number
  } elseif {[regexp "^\\s*$identifier\\s+$identifier\\s*\\((.*)$" $text -> cell name rest]} {
    set instance [plain $name]
    dict set instances $instance {}
    foreach {- pin net} [regexp -all -inline $connection $rest] {
      dict lappend instances $instance [list $pin [plain $net]]
    }
    if {[string match {*);} $text]} { set instance "" }
  } elseif {[regexp {^\s*assign\s} $text] || [regexp {^\s*endmodule\s*$} $text] || [string trim $text] eq ""} {
    if {[string match *endmodule* $text]} { set module "" }
  } else {
    fail "$netlist_file line $number not read: $text"
    exit 1
  }
}
close $channel
if {![dict size $instances]} {
  fail "$netlist_file has no module $top with instances"
  exit 1
}
puts "      $netlist_file: module $top, [dict size $ports] port bits, [dict size $nets] nets, [dict size $instances] instances"

proc is_net {name} {
  expr {[dict exists $::nets $name] || [dict exists $::ports $name]}
}

# Supplies
foreach port [dict keys [dict get $model ports]] {
  if {[dict exists $ports $port]} {
    pass "supply port $port is a port of $top"
  } elseif {[dict exists $nets $port]} {
    pass "supply port $port is a net of $top (the netlist declares its supplies as nets)"
  } else {
    fail "supply port $port matches no port or net of $top"
  }
}
foreach net $supplies {
  if {[is_net $net]} {
    pass "supply net $net"
  } else {
    fail "supply net $net matches no net of $top"
  }
}

# Domain elements and the supplies on their pins
set handles [dict get $model handles]
dict for {domain entry} [dict get $model domains] {
  set primary ""
  if {[dict exists $handles $domain primary]} {
    set primary [lindex [dict get $handles $domain primary] 0]
  } elseif {[dict exists $entry primary]} {
    set primary [dict get $entry primary]
  }
  if {$primary eq "" || ![dict exists $model sets $primary functions]} {
    fail "domain $domain has no primary supply set with functions"
    set rails {}
  } else {
    set rails [dict values [dict get $model sets $primary functions]]
  }
  if {[dict get $entry scope]} {
    pass "domain $domain includes the scope $top"
  }
  foreach element [dict get $entry elements] {
    if {![dict exists $instances $element]} {
      fail "domain $domain: element $element matches no instance of $top"
      continue
    }
    set supplied {}
    foreach connection [dict get $instances $element] {
      lassign $connection pin net
      if {$net in $supplies} {
        lappend supplied "$pin=$net"
        if {$net ni $rails} {
          fail "domain $domain: element $element has $pin on $net, outside supply set $primary ([join $rails {, }])"
        }
      }
    }
    if {![llength $supplied]} {
      fail "domain $domain: element $element has no pin on a supply net"
    } else {
      pass "domain $domain: element $element ([join $supplied {, }])"
    }
  }
}

# Isolation
dict for {name entry} [dict get $model isolation] {
  set domain [expr {[dict exists $entry -domain] ? [dict get $entry -domain] : ""}]
  if {![dict exists $model domains $domain]} {
    fail "isolation $name: domain '$domain' is not a domain of the UPF"
  }
  if {[dict exists $entry -isolation_supply_set] && ![dict exists $model sets [dict get $entry -isolation_supply_set]]} {
    fail "isolation $name: supply set [dict get $entry -isolation_supply_set] is not a supply set of the UPF"
  }
  if {[dict exists $entry -elements]} {
    foreach element [dict get $entry -elements] {
      if {![dict exists $instances $element]} {
        fail "isolation $name: element $element matches no instance of $top"
      }
    }
  }
  if {![dict exists $entry -isolation_signal]} {
    fail "isolation $name has no isolation signal"
    continue
  }
  foreach signal [dict get $entry -isolation_signal] {
    if {[is_net $signal]} {
      pass "isolation $name: signal $signal"
      continue
    }
    # Nets of the same scope and leaf name, for the message
    set quoted [string map {[ \\[ ] \\] * \\* ? \\?} $signal]
    set scope [lindex [split $quoted .] 0]
    set leaf [lindex [split $quoted .] end]
    set similar [lsearch -all -inline -glob [dict keys $nets] "$scope.*.$leaf"]
    set hint [expr {[llength $similar] ? "; nets of that scope and leaf name: [join [lrange $similar 0 3] {, }]" : ""}]
    fail "isolation $name: signal $signal matches no net of $top$hint"
  }
}

puts [expr {$failures ? "UPF CHECK FAIL ($failures)" : "UPF CHECK PASS"}]
exit [expr {$failures > 0}]
