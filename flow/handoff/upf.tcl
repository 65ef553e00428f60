# UPF reader for the hand-off checks
#
# Each command runs in a safe interpreter that knows only the UPF commands
# below, so an unknown command or option is listed as a problem and never
# skipped. A bare name such as g_channel[0].pass runs [0] as a Tcl command, as
# in any Tcl-based UPF reader. Such a command is listed and then read again
# with its brackets as text, so that its names are still checked.

namespace eval upf {
  variable model
  variable line 0
  variable commands {
    upf_version set_design_top create_power_domain create_supply_port create_supply_net
    connect_supply_net create_supply_set associate_supply_set add_power_state set_isolation
    set_level_shifter
  }
}

# Options of one command: spec maps each option to value, list (may repeat) or flag
proc upf::options {command arguments spec positionals} {
  set found {}
  set names {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {![string match -* $word]} {
      lappend names $word
      continue
    }
    if {![dict exists $spec $word]} {
      error "$command: unknown option $word"
    }
    set kind [dict get $spec $word]
    if {$kind eq "flag"} {
      dict set found $word 1
      continue
    }
    if {$index + 1 >= [llength $arguments]} {
      error "$command: $word needs a value"
    }
    set value [lindex $arguments [incr index]]
    if {$kind eq "list"} {
      dict lappend found $word $value
    } else {
      dict set found $word $value
    }
  }
  if {[llength $names] != $positionals} {
    error "$command: expected $positionals name(s), got [llength $names] ([join $names])"
  }
  return [list $names $found]
}

proc upf::record {path value} {
  variable model
  dict set model {*}$path $value
}

proc upf::upf_version {args} {
  lassign [options upf_version $args {} 1] names
  record version [lindex $names 0]
}

proc upf::set_design_top {args} {
  lassign [options set_design_top $args {} 1] names
  record top [lindex $names 0]
}

proc upf::create_power_domain {args} {
  lassign [options create_power_domain $args {-elements value -include_scope flag -supply list -update flag} 1] names found
  set name [lindex $names 0]
  record [list domains $name elements] [expr {[dict exists $found -elements] ? [dict get $found -elements] : {}}]
  record [list domains $name scope] [dict exists $found -include_scope]
  record [list domains $name line] $::upf::line
  if {[dict exists $found -supply]} {
    foreach entry [dict get $found -supply] {
      lassign $entry handle supply_set
      record [list domains $name $handle] $supply_set
    }
  }
}

proc upf::create_supply_port {args} {
  lassign [options create_supply_port $args {-direction value -domain value} 1] names found
  record [list ports [lindex $names 0]] $::upf::line
}

proc upf::create_supply_net {args} {
  lassign [options create_supply_net $args {-domain value -resolve value -reuse flag} 1] names
  record [list nets [lindex $names 0]] $::upf::line
}

proc upf::connect_supply_net {args} {
  lassign [options connect_supply_net $args {-ports value -pins value} 1] names found
  set ports [expr {[dict exists $found -ports] ? [dict get $found -ports] : {}}]
  record [list connections [lindex $names 0]] [list $ports $::upf::line]
}

proc upf::create_supply_set {args} {
  lassign [options create_supply_set $args {-function list -update flag} 1] names found
  set name [lindex $names 0]
  record [list sets $name line] $::upf::line
  if {[dict exists $found -function]} {
    foreach function [dict get $found -function] {
      lassign $function role net
      record [list sets $name functions $role] $net
    }
  }
}

proc upf::associate_supply_set {args} {
  lassign [options associate_supply_set $args {-handle value} 1] names found
  if {![regexp {^([^.]+)\.(\w+)$} [dict get $found -handle] -> domain handle]} {
    error "associate_supply_set: handle [dict get $found -handle] is not DOMAIN.HANDLE"
  }
  record [list handles $domain $handle] [list [lindex $names 0] $::upf::line]
}

# A state is given as -state {NAME options} or as -state NAME {options}
proc upf::add_power_state {args} {
  set object [lindex $args 0]
  set rest [lrange $args 1 end]
  while {[llength $rest]} {
    set rest [lassign $rest option]
    switch -- $option {
      -supply - -domain - -update - -complete {}
      -state {
        set rest [lassign $rest state]
        set body [lrange $state 1 end]
        set state [lindex $state 0]
        if {![llength $body] && [llength $rest] && [string match -* [lindex $rest 0 0]] && [llength [lindex $rest 0]] > 1} {
          set rest [lassign $rest body]
        }
        set spec {-supply_expr value -logic_expr value -power_expr value -simstate value -legal flag -illegal flag}
        lassign [options "add_power_state $object -state $state" $body $spec 0] names found
        record [list states $object $state] [expr {[dict exists $found -supply_expr] ? [dict get $found -supply_expr] : {}}]
      }
      default {
        error "add_power_state: unknown option or argument $option"
      }
    }
  }
}

proc upf::set_isolation {args} {
  set spec {-domain value -elements value -applies_to value -isolation_supply_set value -clamp_value value
            -isolation_signal value -isolation_sense value -location value -source value -sink value
            -isolation_power_net value -isolation_ground_net value -no_isolation flag -diff_supply_only value -update flag}
  lassign [options set_isolation $args $spec 1] names found
  dict set found line $::upf::line
  record [list isolation [lindex $names 0]] $found
}

proc upf::set_level_shifter {args} {
  set spec {-domain value -elements value -applies_to value -rule value -location value -threshold value
            -no_shift flag -source value -sink value -update flag}
  lassign [options set_level_shifter $args $spec 1] names found
  dict set found line $::upf::line
  record [list shifters [lindex $names 0]] $found
}

# Read a file into upf::model and return it
proc upf::read_file {path} {
  variable model
  variable line
  variable commands
  set model [dict create top {} domains {} ports {} nets {} connections {} sets {} handles {} states {} \
    isolation {} shifters {} problems {}]
  set reader [interp create -safe]
  foreach command $commands {
    interp alias $reader $command {} ::upf::$command
  }

  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set text ""
  set first 0
  set number 0
  foreach source $lines {
    incr number
    if {$text eq ""} {
      set first $number
    }
    append text $source \n
    if {![info complete $text]} continue
    set line $first
    if {[catch {$reader eval $text} message]} {
      # Once more with bracketed words kept as text, for UPF commands only
      if {[regexp {^\s*(\S+)} $text -> word] && $word in $commands && [string match {invalid command name*} $message]} {
        $reader eval {proc unknown {args} {return "\[[join $args]\]"}}
        if {[catch {$reader eval $text} again]} {
          dict lappend model problems [list $first "$word: $message, and as text: $again"]
        } else {
          dict lappend model problems [list $first "$word: $message, from a bracketed name outside braces (read again as text)"]
        }
        $reader eval {rename unknown {}}
      } else {
        dict lappend model problems [list $first $message]
      }
    }
    set text ""
  }
  if {[string trim $text] ne ""} {
    dict lappend model problems [list $first "command not complete at the end of the file"]
  }
  interp delete $reader
  return $model
}

# Role of each supply net: ground, or power that is switched (OFF in some
# state of its supply set) or always on
proc upf::rails {model} {
  set rails {}
  dict for {supply_set entry} [dict get $model sets] {
    if {![dict exists $entry functions]} continue
    dict for {role net} [dict get $entry functions] {
      if {$role eq "ground"} {
        dict set rails $net ground
        continue
      }
      set switched 0
      if {[dict exists $model states $supply_set]} {
        dict for {state expression} [dict get $model states $supply_set] {
          if {[regexp [format {(^|[^\w])%s\s*==\s*`\{\s*OFF} $role] $expression]} {
            set switched 1
          }
        }
      }
      if {![dict exists $rails $net] || $switched} {
        dict set rails $net [expr {$switched ? "switched" : "always-on"}]
      }
    }
  }
  return $rails
}
