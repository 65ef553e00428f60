# Flat timing of the top with each partition's own netlist and parasitics, one mode and corner a session (OpenSTA)

set started [clock seconds]
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_netlist $::env(FLAT_PART_NETLIST)
set part_spef $::env(FLAT_PART_SPEF)
set reports $::env(FLAT_REPORTS)
set label $::env(FLAT_LABEL)
set partitions {u_part0 u_part1 u_part2 u_part3}

# Inputs
set required [list $top_netlist $part_netlist $part_spef constraints/bpa_top.sdc]
if {$top_spef ne ""} {
  lappend required $top_spef
}
foreach file_name $required {
  if {![file exists $file_name]} {
    error "flat timing: missing input $file_name"
  }
}
if {$mode ni {func baoff shift}} {
  error "flat timing: SIGNOFF_MODE must be func, baoff or shift, not $mode"
}
if {$corner ni {slow fast}} {
  error "flat timing: CORNER must be slow or fast, not $corner"
}
if {$top_spef eq ""} {
  set label "$label, no top SPEF"
  puts "flat timing: no top SPEF, so the top's nets have no parasitics. This run is not the flat result."
}
file mkdir $reports
set base $reports/${mode}_$corner

# Libraries
# OpenSTA names this command suppress_msg
proc suppress_message {tool id} {
  suppress_msg $id
}
source flow/common/platform.tcl
set srams {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
read_kit_corner_libs $srams $corner

# Netlists
read_verilog $part_netlist
read_verilog $top_netlist
link_design -no_black_boxes bpa_top
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} {
    error "flat timing: $top_netlist has no instance $partition"
  }
}

# Parasitics
# The SDC takes its port references from the clock arrivals as it is read,
# so the parasitics come first. The top's SPEF must be read before the
# partitions'. OpenSTA adds a partition's side of each boundary net to the
# network that the top's SPEF gave that net, whereas a SPEF read without -path
# replaces the network, so reading the top's again would drop the partitions'
# side of every boundary net.
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach partition $partitions {
  read_spef -path $partition $part_spef
}

# Drivers without parasitics, less those that drive nothing (the tree's
# dummy clock loads and unused inputs). Any other stops the run, except in a
# run without the top's SPEF, where the top's drivers and the top's side of
# the boundary nets have none.
report_parasitic_annotation -report_unannotated > ${base}_annotation.rpt
set channel [open ${base}_annotation.rpt]
set annotation [split [read $channel] "\n"]
close $channel
set unannotated 0
set partial 0
set listing ""
set missing {}
foreach line $annotation {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set listing [expr {$partially eq "" ? "unannotated" : "partial"}]
    continue
  }
  # Loads of a partly annotated driver are listed under it, further indented
  set name [string trim $line]
  if {$name eq "" || $listing eq "" || [string match "  *" $line]} continue
  set net ""
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } elseif {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
  if {$listing eq "partial"} {
    incr partial
  } else {
    incr unannotated
  }
  if {$top_spef ne "" || ($listing eq "unannotated" && [regexp {^u_part[0-3]/} $name])} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "flat timing: [llength $missing] loaded drivers have no parasitics, such as [lindex $missing 0] (see ${base}_annotation.rpt)"
}

# Clock gates in test mode
# OpenSTA passes only the falling clock edge through an ICG whose SE is held
# at 1, which leaves every register behind it untimed in shift mode. We hold
# such an SE at 0, which passes both edges with the same arc delays, and
# disable the enable checks, which SE at 1 removes in the circuit.
set released {}
proc release_test_gates {} {
  global released
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    if {[get_full_name $gate] in $released || [sta::pin_sim_logic_value $test_enable] ne "1"} continue
    set_case_analysis 0 $test_enable
    set_disable_timing -from CLK -to ENA $gate
    lappend released [get_full_name $gate]
  }
}

# Port references
# The top's sign-off counts port budgets from the mean clock arrival at the
# top's own registers, because it times the partitions by their views and
# leaves macros out. The SDC sources sdc.tcl afresh, so we wrap its register
# list as it is sourced to keep the same registers here. The clock gates are
# released first, so the registers behind them count too.
rename source tcl_source
proc source {args} {
  set result [uplevel 1 [list tcl_source {*}$args]]
  if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      release_test_gates
      set found {}
      dict for {clock pins} [all_latencies [concat $skip $::srams]] {
        dict for {pin corners} $pins {
          if {![regexp {^u_part[0-3]/} [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}

# Constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/bpa_top.sdc
release_test_gates
set_propagated_clock [all_clocks]

# The top's SDC doubles the derate of its own SRAM only. The partition's SRAMs
# also have a typical view alone, and the partition's SDC gives them 10%, so
# we keep that here.
set part_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $part_srams
set_timing_derate -late -cell_delay 1.10 $part_srams

# Mean clock arrival at the top's own registers and at the partitions'
set arrivals {}
dict for {clock pins} [::clock_arrival::all_latencies $srams] {
  dict for {pin corners} $pins {
    set region [expr {[regexp {^u_part[0-3]/} [get_full_name $pin]] ? "partitions" : "top"}]
    dict lappend arrivals "${clock}_$region" [lindex [dict values $corners] 0]
  }
}

# Slack by endpoint, for the whole chip and for each partition's own endpoints
set regions [concat top $partitions]
foreach region $regions {
  foreach side {setup hold} {
    dict set worst $region $side 1e30
    dict set total $region $side 0.0
    dict set failing $region $side 0
  }
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set region top
  regexp {^(u_part[0-3])/} $name -> region
  foreach side {setup hold} property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$slack < [dict get $worst $region $side]} {
      dict set worst $region $side $slack
    }
    if {$slack < 0} {
      dict set total $region $side [expr {[dict get $total $region $side] + $slack}]
      dict set failing $region $side [expr {[dict get $failing $region $side] + 1}]
    }
  }
}

# Figures
set figures [open $base.txt w]
puts $figures "run $label"
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "top_netlist $top_netlist"
puts $figures "top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $figures "part_netlist $part_netlist"
puts $figures "part_spef $part_spef"
foreach side {setup hold} delay {max min} {
  puts $figures [format "%s_wns_ps %.1f" $side [sta::worst_slack -$delay]]
  puts $figures [format "%s_tns_ps %.1f" $side [sta::total_negative_slack -$delay]]
  puts $figures [format "%s_violations %d" $side [sta::endpoint_violation_count $delay]]
  foreach region $regions {
    set slack [dict get $worst $region $side]
    puts $figures [format "%s_wns_%s_ps %s" $side $region [expr {$slack > 1e20 ? "none" : [format %.1f $slack]}]]
    puts $figures [format "%s_tns_%s_ps %.1f" $side $region [dict get $total $region $side]]
    puts $figures [format "%s_violations_%s %d" $side $region [dict get $failing $region $side]]
  }
}
puts $figures "unannotated_drivers $unannotated"
puts $figures "partially_unannotated_drivers $partial"
puts $figures "endpoints [llength [sta::endpoints]]"
puts $figures "released_clock_gates [llength $released]"
dict for {key times} $arrivals {
  puts $figures [format "clock_mean_%s_ps %.1f" $key [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $figures "reference_pin_$clock $pin"
}

check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > ${base}_check.rpt
set channel [open ${base}_check.rpt]
set problems [regexp -all -inline -line {^Warning: There (?:is|are) \d+ .*$} [read $channel]]
close $channel
set unconstrained 0
foreach problem $problems {
  regexp {(\d+) unconstrained endpoint} $problem -> unconstrained
}
puts $figures "unconstrained_endpoints $unconstrained"
puts $figures "check_setup [expr {[llength $problems] ? [join $problems { }] : "clean"}]"

# Slew against the libraries' limit on every pin, flat. Neither level's own
# run checks a partition's input pins with the top's wires in front of
# them: the partition's Liberty view sets no limit on its pins, and the
# partition's run drives its inputs from a BUFx4 with no wire.
report_check_types -max_slew -violators > ${base}_slew.rpt
set over {}
set channel [open ${base}_slew.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin slew]} {
    dict set over $pin $slew
  }
}
close $channel
set inside [llength [lsearch -all -regexp [dict keys $over] {^u_part[0-3]/}]]
puts $figures "slew_violations [dict size $over]"
puts $figures "slew_violations_in_partitions $inside"
if {[dict size $over]} {
  set sorted [lsort -real -decreasing -stride 2 -index 1 $over]
  puts $figures [format "slew_worst_ps %.1f" [lindex $sorted 1]]
  puts $figures "slew_worst_pin [lindex $sorted 0]"
}
if {[llength $released]} {
  set channel [open ${base}_check.rpt a]
  puts $channel "SE held at 0 on [llength $released] clock gates: [join $released {, }]"
  close $channel
}
close $figures

# Five worst paths of each kind, with their clock paths
set options {-format full_clock_expanded -digits 1 -fields {capacitance slew fanout}}
sta::parse_report_path_options report_checks options full 0
foreach side {setup hold} delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
  sta::redirect_file_begin ${base}_$side.rpt
  sta::report_line "Flat timing, $label: $mode mode, $corner corner, five worst $side paths"
  sta::report_path_ends [lrange $ends 0 4]
  sta::redirect_file_end
}

set figures [open $base.txt a]
puts $figures "seconds [expr {[clock seconds] - $started}]"
close $figures
set figures [open $base.txt]
puts [read $figures]
close $figures
