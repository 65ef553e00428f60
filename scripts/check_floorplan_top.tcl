# Floorplan targets of the top, on a placed or floorplanned database

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0
set checks 0

source scripts/check_items.tcl

# Die and partitions
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bpa_part"} continue
  set inst
}]]
check "die 2:1" [expr {abs([$die dx] - 2 * [$die dy]) <= 2}] "[um [$die dx]] x [um [$die dy]] um"
check "four partitions" [expr {[llength $partitions] == 4}] "[llength $partitions] found"
set part_height [[[lindex $partitions 0] getMaster] getHeight]
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  check "[$inst getName] at the south edge, R0" \
    [expr {[$box yMin] == 0 && [$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient] [$inst getPlacementStatus]"
  if {$previous ne ""} {
    set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
    check "channel [$previous getName] to [$inst getName] at most 10 um" [expr {$gap > 0 && $gap <= 10 * $dbu}] "[um $gap] um"
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= [[$previous getBBox] xMax] && [$area xMax] >= [$box xMin] \
          && [$area yMin] <= 0 && [$area yMax] >= $part_height} {
        set covered 1
      }
    }
    check "channel [$previous getName] to [$inst getName] has a hard placement blockage" $covered "none found"
  }
  set previous $inst
}
check "partitions west to east" [expr {[lsort -integer [lmap inst $partitions {[$inst getBBox] xMin}]] eq [lmap inst $partitions {[$inst getBBox] xMin}]}] "order differs"
check "outer partitions at the east and west edges" \
  [expr {[[[lindex $partitions 0] getBBox] xMin] == 0 && [[[lindex $partitions end] getBBox] xMax] == [$die xMax]}] "not flush"

# Spine and ping-pong SRAMs
set spine [expr {[$die yMax] - $part_height}]
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set inst
}]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
check "spine holds the SRAMs" [expr {$spine >= $sram_height + 4 * $dbu}] "spine [um $spine] um, SRAM [um $sram_height] um"
set centre [expr {[$die xMax] / 2}]
set left [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set right [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
check "ping-pong pair in the spine at the centre" \
  [expr {[llength $srams] == 2 && abs(($left + $right) / 2 - $centre) <= 2 * $dbu \
    && [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]] >= $part_height}] \
  "x [um $left] to [um $right]"
foreach inst $srams {
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set faces_centre [expr {$pins_east == ([[$inst getBBox] xMax] <= $centre)}]
  check "[$inst getName] pins face the pair's logic channel" $faces_centre "[$inst getOrient]"
}

# Standard cells only in the spine
set misplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {[[$inst getBBox] yMin] < $part_height} {
    lappend misplaced [$inst getName]
  }
}
check "standard cells only in the spine" [expr {[llength $misplaced] == 0}] "[llength $misplaced] below it, e.g. [lindex $misplaced 0]"

# Pin sides and order
proc pin_order {side} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[[$port getNet] isSpecial]} continue
    set box [$port getBBox]
    if {$side eq "north" && [$box yMax] == [[[ord::get_db_block] getDieArea] yMax]} {
      lappend found [list [$box xMin] [$port getName] [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]]
    }
    if {$side eq "south" && [$box yMin] == 0} {
      lappend found [list [$box xMin] [$port getName] [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]]
    }
  }
  return [lsort -integer -index 0 $found]
}
set north [pin_order north]
set south [pin_order south]
set north_names [lmap pin $north {lindex $pin 1}]
set south_names [lmap pin $south {lindex $pin 1}]
set expected {}
foreach n {0 1 2 3} {
  lappend expected smp${n}_vld
}
for {set b 0} {$b < 16} {incr b} {
  foreach n {0 1 2 3} {
    lappend expected "smp${n}_i\[$b\]"
  }
}
check "north edge starts with the valids and the I bits in the hub's order" \
  [expr {[lrange $north_names 0 67] eq $expected}] "[lrange $north_names 0 5] ..."
set expected {}
for {set b 0} {$b < 16} {incr b} {
  foreach n {0 1 2 3} {
    lappend expected "smp${n}_q\[$b\]"
  }
}
check "north edge ends with the Q bits in the same order" [expr {[lrange $north_names end-63 end] eq $expected}] "[lrange $north_names end-5 end]"
set stream [lrange $north 68 end-64]
set stream_names [lmap pin $stream {lindex $pin 1}]
check "result stream between clk_core and clk_cfg" \
  [expr {[lindex $stream_names 0] eq "clk_core" && [lindex $stream_names end] eq "clk_cfg" \
    && [llength [lsearch -all -not -glob [lrange $stream_names 1 end-1] res_*]] == 0}] "[lindex $stream_names 0] ... [lindex $stream_names end]"
set middle [expr {([lindex $stream 0 0] + [lindex $stream end 0]) / 2}]
check "result stream centred on the die" [expr {abs($middle - $centre) <= 2 * $dbu}] "centre at [um $middle] um"
set axi [lmap pin $south {if {![string match axi_* [lindex $pin 1]]} continue; set pin}]
set axi_middle [expr {([lindex $axi 0 0] + [lindex $axi end 0]) / 2}]
check "AXI at the centre of the south edge" \
  [expr {[llength $axi] == [llength [lsearch -all -glob $south_names axi_*]] && abs($axi_middle - $centre) <= 2 * $dbu \
    && [llength [lsearch -all -not -glob [lrange $south_names [lsearch -exact $south_names [lindex $axi 0 1]] [lsearch -exact $south_names [lindex $axi end 1]]] axi_*]] == 0}] \
  "centre at [um $axi_middle] um"
set others [lsearch -all -inline -not -glob $south_names axi_*]
set wanted {trig_ext trig_slot pwr_ba_req pwr_ba_good rst_core_n rst_cfg_n tck tms tdi tdo trst_n test_mode scan_en}
check "triggers, power handshake, resets and test on the south edge" \
  [expr {[llength [lmap name $wanted {if {$name in $others} continue; set name}]] == 0 \
    && [llength [lsearch -all -glob $others scan_*]] == 21}] "south holds $others"
check "every signal port on the north or south edge" \
  [expr {[llength $north] + [llength $south] == [llength [lmap port [$block getBTerms] {if {[[$port getNet] isSpecial]} continue; set port}]]}] \
  "[llength $north] north, [llength $south] south"
set layers [lsort -unique [concat [lmap pin $north {lindex $pin 2}] [lmap pin $south {lindex $pin 2}]]]
check "pins on M7 or below" [expr {[llength [lsearch -all -inline -regexp $layers {^M[89]$|^Pad$}]] == 0}] "layers $layers"
check "south pins on M7, above the partitions' layers" [expr {[lsort -unique [lmap pin $south {lindex $pin 2}]] eq "M7"}] "south layers [lsort -unique [lmap pin $south {lindex $pin 2}]]"

# Pin access: no supply shape on a pin's layer within 0.25 um of its column
# over 20 um from the edge, and no end of a supply shape on the layer below
# within 0.25 um of the pin and 1 um past it, from where the router leaves
# the pin sideways
proc supply_boxes {layer} {
  set boxes {}
  set block [ord::get_db_block]
  foreach name {VDD_AON VDD_BA VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer box
        if {[$shape_layer getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $boxes
}
set reach [expr {round(0.25 * $dbu)}]
set band [expr {round(20 * $dbu)}]
set past [expr {round(1.0 * $dbu)}]
set shapes [dict create]
set blocked_pins {}
foreach pin [concat $north $south] {
  set port [$block findBTerm [lindex $pin 1]]
  set box [$port getBBox]
  set layer [lindex $pin 2]
  set below M[expr {[string range $layer 1 end] - 1}]
  foreach name [list $layer $below] {
    if {![dict exists $shapes $name]} {
      dict set shapes $name [supply_boxes $name]
    }
  }
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  if {[$box yMin] == 0} {
    lassign [list 0 $band 0 [expr {[$box yMax] + $past}]] y0 y1 end_y0 end_y1
  } else {
    lassign [list [expr {[$die yMax] - $band}] [$die yMax] [expr {[$box yMin] - $past}] [$die yMax]] y0 y1 end_y0 end_y1
  }
  foreach shape [dict get $shapes $layer] {
    lassign $shape sx0 sy0 sx1 sy1 owner
    if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
      lappend blocked_pins "[$port getName] ($owner on $layer)"
    }
  }
  foreach shape [dict get $shapes $below] {
    lassign $shape sx0 sy0 sx1 sy1 owner
    if {$sy0 >= $end_y1 || $sy1 <= $end_y0} continue
    if {($sx0 > $x0 && $sx0 < $x1) || ($sx1 > $x0 && $sx1 < $x1)} {
      lappend blocked_pins "[$port getName] (end of $owner on $below)"
    }
  }
}
check "pin access clear of supply shapes" [expr {[llength $blocked_pins] == 0}] \
  "[llength $blocked_pins]: [join [lrange $blocked_pins 0 9] {, }]"

# Supplies: VDD_BA only over the partitions, VDD_AON only over the spine, M9 no wider than 2 um
foreach inst [$block getInsts] {
  set vdd [$inst findITerm VDD]
  if {$vdd eq "NULL" || [$vdd getNet] eq "NULL"} continue
  set want [expr {[[$inst getMaster] getName] eq "bpa_part" ? "VDD_BA" : "VDD_AON"}]
  if {[[$vdd getNet] getName] ne $want} {
    check "[$inst getName] VDD on $want" 0 "on [[$vdd getNet] getName]"
  }
}
set wrong {}
set wide {}
foreach name {VDD_AON VDD_BA VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {$name eq "VDD_AON" && [$box yMin] < $part_height} {
        lappend wrong "VDD_AON at y [um [$box yMin]]"
      }
      if {$name eq "VDD_BA" && [$box yMax] > $part_height} {
        lappend wrong "VDD_BA at y [um [$box yMax]]"
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && min([$box getDX], [$box getDY]) > 2 * $dbu} {
        lappend wide "$name [um [$box xMin]]"
      }
    }
  }
}
check "VDD split at the spine edge" [expr {[llength $wrong] == 0}] "[llength $wrong] shapes, e.g. [lindex $wrong 0]"
check "M9 shapes at most 2 um wide" [expr {[llength $wide] == 0}] "[lindex $wide 0]"

# Bumps: no footprint over a channel, the planned count on each rail, every bump fed
set sites {}
set table [open $::env(TOP_DIR)/bumps.csv]
gets $table
while {[gets $table line] >= 0} {
  lappend sites [split $line ,]
}
close $table
set over {}
foreach site $sites {
  lassign $site name x y net
  for {set k 1} {$k < [llength $partitions]} {incr k} {
    set low [expr {[[[lindex $partitions [expr {$k - 1}]] getBBox] xMax] / $dbu}]
    set high [expr {[[[lindex $partitions $k] getBBox] xMin] / $dbu}]
    if {$x + 8 > $low && $x - 8 < $high && $y - 8 < $part_height / $dbu} {
      lappend over $name
    }
  }
}
check "no bump footprint over a channel" [expr {[llength $over] == 0}] $over
set spine_row [expr {($part_height / $dbu + [$die yMax] / $dbu) / 2}]
set aon [llength [lmap site $sites {if {[lindex $site 3] ne "VDD_AON" || abs([lindex $site 2] - $spine_row) > 0.01} continue; set site}]]
check "4 VDD_AON bumps on the spine row" [expr {$aon == 4 && [llength [lsearch -all -index 3 $sites VDD_AON]] == 4}] "$aon"
foreach inst $partitions {
  set box [$inst getBBox]
  set count [llength [lmap site $sites {
    lassign $site name x y net
    if {$net ne "VDD_BA" || $x * $dbu < [$box xMin] || $x * $dbu > [$box xMax]} continue
    set site
  }]]
  check "3 VDD_BA bumps over [$inst getName]" [expr {$count == 3}] "$count"
}
set points {}
set fragment [open $::env(TOP_DIR)/power_sources.toml]
foreach line [split [read $fragment] \n] {
  if {[regexp {^(\w+) = \[} $line -> net]} continue
  if {[regexp {\["M9", ([\d.]+), ([\d.]+)\]} $line -> px py]} {
    lappend points [list $net $px $py]
  }
}
close $fragment
set unfed {}
foreach site $sites {
  lassign $site name x y net
  set fed 0
  foreach point $points {
    lassign $point on px py
    if {$on eq $net && abs($px - $x) <= 8 && abs($py - $y) <= 8} {
      set fed 1
    }
  }
  if {!$fed} {
    lappend unfed $name
  }
}
check "every bump has feed points under it" [expr {[llength $unfed] == 0}] $unfed

puts "$checks checks, $failures failed"
if {$failures} {
  exit 1
}
