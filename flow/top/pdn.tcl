# Top power grid: VDD_AON over the spine, VDD_BA over the partitions, one VSS

read_db $::env(TOP_DIR)/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bpa_part"} continue
  set inst
}]
set part_height [[[lindex $partitions 0] getMaster] getHeight]
set spine_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]

# Supply nets. The partitions join VDD_AON only while pdngen draws, see the split below.
add_global_connection -net VDD_AON -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS

# Keep the spine's M5 and M6 straps out of the channels while pdngen draws
set part_width [[[lindex $partitions 0] getMaster] getWidth]
set keepouts {}
foreach inst $partitions {
  set box [$inst getBBox]
  set right [$box xMax]
  if {$right >= [[$block getDieArea] xMax]} continue
  foreach layer {M5 M6} {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $right 0 [expr {$right + 10 * $dbu}] $part_height]
  }
}

# Strap sizes, set by the floorplan IR run
set m7_width 0.544
set m7_pitch 10.0
set m8_width 1.6
set m8_pitch 10.0
set m9_width 1.6
set m9_pitch 5.0

# M9 pairs centred on the bump columns, so that every bump sits over straps of both rails.
# pdngen takes an offset to the first strap's centre.
set bump_pitch 50.0
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set columns [expr {int(($die_width - 16.0) / $bump_pitch) + 1}]
set column0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_offset [expr {fmod($column0 - $m9_pitch / 4, $m9_pitch)}]

# M8 pairs placed so that the spine edge falls midway between two straps
set edge [expr {$part_height / double($dbu)}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m8_offset [expr {fmod($edge - $m8_pitch / 4, $m8_pitch)}]

# Grid of the whole die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source $::env(TOP_FLOW)/straps.tcl
add_pdn_stripe -grid top -layer M5 -width [dict get $m5_straps width] -spacing [dict get $m5_straps spacing] \
  -pitch [dict get $m5_straps pitch] -offset [dict get $m5_straps offset]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 1.0 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions take the M7 straps on their M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bpa_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs take the spine's M5 straps on their M4 pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen -dont_add_pins

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Ping-pong SRAM area, see grid.tcl. The band is wider than the 2 um
# placement halo, so that no strap ends inside a halo.
source $::env(TOP_FLOW)/grid.tcl
set sram_strap_clearance 3.0
set sram_strap_end_margin 0.3
clear_sram_area $block $sram_strap_clearance $sram_strap_end_margin

# Split: everything of VDD_AON south of the spine edge goes to VDD_BA, and the
# M7 and M9 straps that cross the edge are cut with a gap up to the first row.
set vdd_aon [$block findNet VDD_AON]
set vdd_ba [odb::dbNet_create $block VDD_BA]
$vdd_ba setSpecial
$vdd_ba setSigType POWER
set ba_wire [odb::dbSWire_create $vdd_ba ROUTED]
set moved 0
set cut 0
foreach swire [$vdd_aon getSWires] {
  foreach box [$swire getWires] {
    set type [$box getWireShapeType]
    if {[$box isVia]} {
      if {[$box yMax] > $part_height} continue
      if {[$box getTechVia] ne "NULL"} {
        odb::dbSBox_create $ba_wire [$box getTechVia] {*}[$box getViaXY] $type
      } else {
        odb::dbSBox_create $ba_wire [$box getBlockVia] {*}[$box getViaXY] $type
      }
      odb::dbSBox_destroy $box
      incr moved
      continue
    }
    if {[$box yMin] >= $part_height} continue
    set layer [$box getTechLayer]
    if {[$box yMax] <= $part_height} {
      odb::dbSBox_create $ba_wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type
      odb::dbSBox_destroy $box
      incr moved
      continue
    }
    odb::dbSBox_create $ba_wire $layer [$box xMin] [$box yMin] [$box xMax] $part_height $type
    odb::dbSBox_create $swire $layer [$box xMin] $spine_bottom [$box xMax] [$box yMax] $type
    odb::dbSBox_destroy $box
    incr cut
  }
}
puts "split: $moved shapes moved to VDD_BA, $cut straps cut at the spine edge"

# Partitions on VDD_BA from here on
set others "^(?!([join [lmap inst $partitions {$inst getName}] |])$).*"
clear_global_connect
add_global_connection -net VDD_AON -inst_pattern $others -pin_pattern {^VDD$} -power
add_global_connection -net VDD_BA -inst_pattern {^u_part} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
foreach inst $partitions {
  [$inst findITerm VDD] connect $vdd_ba
}
global_connect

# Static drop: a second M8 strap of each rail, and M7 feed straps into the
# partitions' middles (grid.tcl, feed.tcl)
source $::env(TOP_FLOW)/feed.tcl
add_second_m8 $block
add_partition_feeds $block 1.5

write_db $::env(TOP_DIR)/pdn.odb
foreach net {VDD_AON VDD_BA VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $::env(TOP_DIR)/pdn.odb
