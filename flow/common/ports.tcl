# Port buffers shared by both levels

# Every data input gets a buffer of its own next to the pin, and the net
# from the pin to it is kept from repair. The top's wire then ends on one
# small input at the boundary, and the hold buffers that repair adds come
# after the port buffer. Loads behind an unbuffered pin had up to 0.63 ns of
# slew in flat timing, where the top's wire is in front of them. Only
# instance pins are moved, because insert_buffer crashed here and a port
# moved to another net leaves the timer with a stale pin.
proc buffer_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffered 0
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND CLOCK}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set name [regsub -all {[\[\]]} [$term getName] _]
    set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
    set buffered_net [odb::dbNet_create $block "port_buffer_${name}_net"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    lassign [$term getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr buffered
  }
  puts "Ports: $buffered inputs buffered"
}
