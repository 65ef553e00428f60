# Top floorplan: four partitions in a row at the south, the spine along the north edge

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(PART_LEF)
source $::env(TOP_FLOW)/libs.tcl
read_verilog $::env(TOP_NETLIST)
link_design bpa_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hard macros by master
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "bpa_part"} {
    lappend partitions $inst
  } elseif {[string match fakeram_256x64 $master]} {
    lappend srams $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  error "expected 4 partitions and 2 ping-pong SRAMs, found [llength $partitions] and [llength $srams]"
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Die from the partition's own size
set part_master [[lindex $partitions 0] getMaster]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
# The channel is the widest up to 10 um that keeps every partition origin on
# both the site grid and the M5 track grid. Off the track grid, the router
# found no access point for some partition pins of u_part1 and u_part2.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    set site_width [$site getWidth]
  }
}
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set step [expr {$site_width * $m5_pitch / [gcd $site_width $m5_pitch]}]
if {$part_width % $step} {
  error "partition width [expr {$part_width / double($dbu)}] um is off the $step dbu grid"
}
set channel [expr {(10 * $dbu / $step) * $step}]
set die_width [expr {4 * $part_width + 3 * $channel}]
set die_height [expr {$die_width / 2}]

# Core is the whole die, but rows only run in the spine
set um [expr {1.0 / $dbu}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]] \
  -core_area [list 0 0 [expr {$die_width * $um}] [expr {$die_height * $um}]]
source $platform/openRoad/make_tracks.tcl

# The first spine row stands two rows above the partitions, so that its rail clears their edge
set row_height 270
set spine_gap 540
set core_bottom [expr {(($part_height + $spine_gap + $row_height - 1) / $row_height) * $row_height}]
set core_top [expr {$die_height - $spine_gap}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $core_bottom || [$box yMax] > $core_top} {
    odb::dbRow_destroy $row
  }
}
set core_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]

# Partitions west to east, ports up against the spine
set x 0
foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation $x 0
  $inst setPlacementStatus FIRM
  set x [expr {$x + $part_width + $channel}]
}

# Channels are for routing only
for {set k 1} {$k < 4} {incr k} {
  set left [expr {$k * ($part_width + $channel) - $channel}]
  odb::dbBlockage_create $block $left 0 [expr {$left + $channel}] $part_height
}

# Ping-pong pair at the die centre, pins facing each other across a logic channel
set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set pin_channel [expr {20 * $dbu}]
set pin_width [[[$sram_master findMTerm {addr_in[0]}] getBBox] dx]

# The SRAM's pins are M4 squares on one edge, their centres 0.012 um plus a
# whole number of M4 pitches above its origin, as the M4 tracks stand above
# the die's. So an origin on a whole number of pitches puts every pin's
# centre on a track. In T5 they sat half a wire width off.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set rows [expr {($core_top - $core_bottom) / $row_height}]
set sram_y [expr {$core_bottom + ($rows * $row_height - $sram_height) / 2}]
set sram_y [expr {(($sram_y + $m4_pitch / 2) / $m4_pitch) * $m4_pitch}]
set centre [expr {$die_width / 2}]

# The east SRAM's pins stand on the vertical track grids exactly as the west
# one's did on the site grid, which every pin could be reached on. Off that
# phase by a quarter M3 pitch, detailed routing found no path into six of
# them (DRT-0255).
set m3_pitch [[[ord::get_db_tech] findLayer M3] getPitch]
set track_period [expr {$m3_pitch * $m5_pitch / [gcd $m3_pitch $m5_pitch]}]
set west_x [expr {(($centre - $pin_channel / 2 - $sram_width) / 54) * 54}]
set phase [expr {($west_x + $sram_width - $pin_width) % $track_period}]

# Each pin column keeps 1.2 um from the spine's M5 straps. In T5 a VSS strap
# lay on the west SRAM's pin column and a VDD_AON one beside it, and 374
# violations that the router left there involved its pins.
source $::env(TOP_FLOW)/straps.tcl
proc um_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set strap_pitch [um_dbu [dict get $m5_straps pitch]]
set strap_low [um_dbu [dict get $m5_straps offset]]
set strap_high [expr {$strap_low + [um_dbu [expr {2 * [dict get $m5_straps width] + [dict get $m5_straps spacing]}]]}]
set strap_clearance [um_dbu 1.2]
proc clear_of_straps {pin_low pin_high} {
  global strap_pitch strap_low strap_high strap_clearance
  set base [expr {($pin_low / $strap_pitch - 1) * $strap_pitch}]
  for {set k 0} {$k < 3} {incr k} {
    set low [expr {$base + $k * $strap_pitch + $strap_low - $strap_clearance}]
    set high [expr {$base + $k * $strap_pitch + $strap_high + $strap_clearance}]
    if {$pin_high > $low && $pin_low < $high} {
      return 0
    }
  }
  return 1
}

# From its nominal place each pin column moves by whole track periods to the
# nearest clear place, east or west. That moved both toward the channel's
# centre, off some of u_part1's and u_part2's pins below them.
proc nearest_clear {pin_low pin_width period} {
  for {set k 0} {$k < 100} {incr k} {
    foreach x [list [expr {$pin_low - $k * $period}] [expr {$pin_low + $k * $period}]] {
      if {[clear_of_straps $x [expr {$x + $pin_width}]]} {
        return $x
      }
    }
  }
  error "no place clear of the M5 straps near [expr {$pin_low / 1000.0}] um"
}
set west_pin [expr {$west_x + $sram_width - $pin_width}]
set west_x [expr {[nearest_clear $west_pin $pin_width $track_period] + $pin_width - $sram_width}]
set east_x [expr {$centre + $pin_channel / 2}]
set east_x [expr {$east_x + ($phase - $east_x) % $track_period}]
set east_x [nearest_clear $east_x $pin_width $track_period]
set west [lindex $srams 0]
$west setOrient MY
$west setLocation $west_x $sram_y
$west setPlacementStatus FIRM
set east [lindex $srams 1]
$east setOrient R0
$east setLocation $east_x $sram_y
$east setPlacementStatus FIRM
puts [format "floorplan: SRAM pin columns at x %.3f and %.3f um, origin y %.3f um" \
  [expr {($west_x + $sram_width) / double($dbu)}] [expr {$east_x / double($dbu)}] [expr {$sram_y / double($dbu)}]]

# Rows around the SRAMs, taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f um, rows %d" \
  [expr {$die_width * $um}] [expr {$die_height * $um}] [expr {$part_width * $um}] [expr {$part_height * $um}] \
  [expr {($die_height - $part_height) * $um}] $rows]

# Scan flops for the top's own two chains, stitched after global placement.
# The TAP stays out: it runs the chains' test on tck's own tree. So does the
# clk_core reset synchronizer, whose flops have no reset and would otherwise
# be swapped: in test mode it still carries rst_core_n to the clk_core logic.
source flow/common/scan.tcl
swap_scan_flops scan_en {u_tap.* u_clk_rst.u_core_rst.*}

write_db $::env(TOP_DIR)/floorplan.odb
