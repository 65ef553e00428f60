# Sample registers' clock on the routed top
#
# The sign-off holds every register on a clk_core port path within 5% of the
# period (44.4 ps) of the clock's mean arrival, at every corner. The tree
# stage sizes the sample gate's delay chain on placement estimates, and in
# release 1.3's first run the routed tree left the 140 sample registers up
# to 52.1 ps ahead of the mean at SS. Here the tree buffers behind the gate
# take their RVT twin, which has the same footprint and pins, so no wire
# changes. They are swapped a tree level at a time from the gate outwards,
# until the earliest sample register leads the mean by no more than the
# target. Hold into the sample registers' scan inputs (+24.1 ps at SS in
# shift mode in that run) bounds what may be added.
source flow/common/platform.tcl
source flow/common/clock.tcl
source $::env(TOP_FLOW)/clock.tcl

read_db $::env(TOP_DIR)/eco2.odb
source $::env(TOP_FLOW)/libs.tcl
set block [ord::get_db_block]

# Parasitics of the routed wires, which the swaps keep. They are extracted
# in a session of their own (eco_extract.tcl), because extraction drops the
# router's patches from the database that this stage writes.
read_spef $::env(TOP_DIR)/skew.spef
read_built_sdc bpa_top slow

set target_ps 40.0
set bound_ps 22.0
set gate [$block findInst u_clk_rst.u_sample_icg.u_icg]
set sinks [gate_sinks $gate]

# Rising arrival at a clock pin at SS, in ps, the mean of its early and
# late arrival. On release 1.3's first run this read the sign-off's figure
# for the earliest sample register to 0.1 ps (459.1), where the late arrival
# read 489.3 and the early one 428.9.
proc arrival {pin} {
  set times {}
  foreach kind {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $kind]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [expr {([lindex $times 0] + [lindex $times end]) / 2.0}]
}

proc sample_lead {sinks} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set earliest {}
  foreach pin $sinks {
    set time [arrival $pin]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  return [list [expr {[mean_clock_arrival clk_core slow] - $earliest}] $earliest]
}

lassign [sample_lead $sinks] lead start
puts [format "skew: %d sample registers, earliest %.1f ps, %.1f ps ahead of clk_core's mean" \
  [llength $sinks] $start $lead]

# Tree levels below the gate
set level [list [[$gate findITerm GCLK] getNet]]
set swapped 0
while {$lead > $target_ps && [llength $level]} {
  set next {}
  set cells {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      lappend cells $inst
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  foreach inst $cells {
    set twin [regsub {_L$} [[$inst getMaster] getName] _R]
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && $twin ne [[$inst getMaster] getName]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  lassign [sample_lead $sinks] lead earliest
  puts [format "skew: %d cells on RVT, earliest %.1f ps, %.1f ps ahead" $swapped $earliest $lead]
  if {$earliest - $start > $bound_ps} {
    error [format "port_skew.tcl: %.1f ps added, over the %.1f ps bound" [expr {$earliest - $start}] $bound_ps]
  }
  set level $next
}

write_db $::env(TOP_DIR)/skew.odb
