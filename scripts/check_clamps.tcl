# Isolation clamps on the partition outputs, on the top's database

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/bpa_top/final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set checks 0

source scripts/check_items.tcl

# Offenders in a detail, the first few by name
proc listed {items} {
  set shown [join [lrange $items 0 7] ", "]
  if {[llength $items] > 8} {
    append shown ", and [expr {[llength $items] - 8}] more"
  }
  return $shown
}

# A clamp is the kit AND2 or OR2 cell of a bpa_clamp wrapper, so both its
# master and its instance name must match.
proc is_clamp {inst} {
  return [expr {[regexp {^(AND2|OR2)x\d+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]
    && [regexp {u_clamp[./]u_(and|or)$} [$inst getName]]}]
}

# The VDD net of a cell. An unconnected pin takes the global connections that
# match it, which must then agree on one net.
proc supply {inst} {
  set iterm [$inst findITerm VDD]
  if {$iterm eq "NULL"} {
    return "no VDD pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    return [[$iterm getNet] getName]
  }
  set nets {}
  foreach rule [[ord::get_db_block] getGlobalConnects] {
    if {![regexp -- [$rule getInstPattern] [$inst getName]] || ![regexp -- [$rule getPinPattern] VDD]} continue
    if {[$rule getRegion] ne "NULL"} {
      set inside 0
      set location [$inst getLocation]
      foreach box [[$rule getRegion] getBoundaries] {
        if {[$box xMin] <= [lindex $location 0] && [lindex $location 0] < [$box xMax]
            && [$box yMin] <= [lindex $location 1] && [lindex $location 1] < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} continue
    }
    lappend nets [[$rule getNet] getName]
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  return "open, global connections to [join $nets { and }]"
}

# Partitions and the spine
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bpa_part"} continue
  set inst
}]]
check "four partitions" [expr {[llength $partitions] == 4}] "[llength $partitions] instances of bpa_part"
if {[llength $partitions] == 0} {
  puts "$checks checks, $failures failed in $database"
  exit 1
}
set spine_edge [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
puts "spine above y = [um $spine_edge] um, the partitions' top edge"
puts "every output pin of bpa_part is counted, scan_out included, and none is exempt"

foreach part $partitions {
  set name [$part getName]

  # Each output net: the partition's pin and one clamp input, nothing else
  set outputs 0
  set unclamped {}
  set clamps {}
  foreach iterm [$part getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unclamped "$pin unconnected"
      continue
    }
    set loads {}
    set others {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set inst [$load getInst]
      if {[$load isInputSignal] && [is_clamp $inst]} {
        lappend loads $load
      } else {
        lappend others "[$inst getName]/[[$load getMTerm] getName] ([[$inst getMaster] getName])"
      }
    }
    foreach port [$net getBTerms] {
      lappend others "port [$port getName]"
    }
    if {[llength $loads] == 1 && [llength $others] == 0} {
      lappend clamps [list $pin [lindex $loads 0]]
    } elseif {[llength $loads] == 0 && [llength $others] == 0} {
      lappend unclamped "$pin has no load"
    } elseif {[llength $loads] == 0} {
      lappend unclamped "$pin reaches [join $others {, }]"
    } elseif {[llength $others] == 0} {
      lappend unclamped "$pin reaches [llength $loads] clamps"
    } else {
      lappend unclamped "$pin reaches a clamp and [join $others {, }]"
    }
  }
  puts "$name: [llength $clamps] of $outputs outputs drive one clamp and nothing else"
  check "$name outputs drive one clamp each and nothing else" [expr {$outputs > 0 && [llength $unclamped] == 0}] \
    "[llength $unclamped] of $outputs outputs: [listed $unclamped]"

  # Supply, placement and enable of each clamp
  set off_rail {}
  set outside {}
  set enables {}
  foreach entry $clamps {
    lassign $entry pin data
    set clamp [$data getInst]
    set label "$pin at [$clamp getName]"
    set rail [supply $clamp]
    if {$rail ne "VDD_AON"} {
      lappend off_rail "$label VDD: $rail"
    }
    if {![$clamp isPlaced]} {
      lappend outside "$label not placed"
    } elseif {[[$clamp getBBox] yMin] < $spine_edge} {
      lappend outside "$label at y [um [[$clamp getBBox] yMin]] um"
    }

    # The enable must come from a cell on VDD_AON or from a top port, never
    # from a partition.
    foreach input [$clamp getITerms] {
      if {$input eq $data || ![$input isInputSignal]} continue
      set net [$input getNet]
      if {$net eq "NULL"} {
        lappend enables "$label enable unconnected"
        continue
      }
      set drivers [llength [$net getBTerms]]
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        incr drivers
        set source [$driver getInst]
        set rail [expr {[[$source getMaster] getName] eq "bpa_part" ? "partition [$source getName]" : [supply $source]}]
        if {$rail ne "VDD_AON"} {
          lappend enables "$label enable from [$source getName] on $rail"
        }
      }
      if {$drivers == 0} {
        lappend enables "$label enable [$net getName] undriven"
      }
    }
  }
  check "$name clamps on VDD_AON" [expr {[llength $clamps] > 0 && [llength $off_rail] == 0}] \
    "[llength $off_rail] of [llength $clamps] clamps: [listed $off_rail]"
  check "$name clamps in the spine" [expr {[llength $clamps] > 0 && [llength $outside] == 0}] \
    "[llength $outside] of [llength $clamps] clamps: [listed $outside]"
  check "$name clamp enables from VDD_AON" [expr {[llength $clamps] > 0 && [llength $enables] == 0}] \
    "[llength $enables] of [llength $clamps] clamps: [listed $enables]"
}

puts "$checks checks, $failures failed in $database"
if {$failures} {
  exit 1
}
