# Nets from partition outputs to their clamps
# Each must hold the partition pin and its clamp alone. A repair buffer there
# would sit on VDD_AON with a floating input while VDD_BA is off, so these
# nets are kept from every repair, and hold delay goes after the clamp.
proc protect_clamp_nets {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bpa_part"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      [$iterm getNet] setDoNotTouch 1
      incr count
    }
  }
  puts "clamp nets: $count kept from repair"
}
