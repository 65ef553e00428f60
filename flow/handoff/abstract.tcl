# Hand-off abstract, netlist with supplies and pin list of one level

source flow/common/platform.tcl

set level $::env(LEVEL)
set out $::env(HANDOFF_LEVEL_DIR)
read_db $::env(LEVEL_DIR)/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Taps and fillers are left out as in the level's final netlist. The
# partition's taps are the L flavour, the top's the R flavour.
set taps [dict get {bpa_part TAPCELL_ASAP7_75t_L bpa_top TAPCELL_ASAP7_75t_R} $level]
write_verilog -include_pwr_gnd -remove_cells [concat [kit_fillers] $taps] $out/${level}_pg.v

# Abstract and pin list of the top. The partition's abstract comes from its
# own final stage.
if {$level eq "bpa_top"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # Pins for the pin order, in um
  set die [$block getDieArea]
  set dump [open $::env(HANDOFF_PINS) w]
  puts $dump [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
    if {![llength $boxes]} {
      error "port [$bterm getName] has no pin shape"
    }
    foreach box $boxes {
      puts $dump "pin [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] $box"
    }
  }
  close $dump
}
