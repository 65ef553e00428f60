# Hold slack of each input port in the shift mode, for the stage that
# buffers the ports. A session of its own, because the flow's repair runs in
# the flow's mode, which times the functional clocks only. In shift the
# tester's inputs count from tck's mean arrival, and the clk_cfg registers
# get tck later than that mean (T6: 75 ps at FF), so the AXI ports miss hold
# there and not in func. Reads SHIFT_DB with SHIFT_SPEF, or with placement
# parasitics if SHIFT_SPEF is empty, and writes SHIFT_REPORT.

source flow/common/platform.tcl
source flow/common/clock.tcl

read_db $::env(SHIFT_DB)
source $::env(TOP_FLOW)/libs.tcl
set_kit_rc
if {$::env(SHIFT_SPEF) ne ""} {
  read_spef -corner slow $::env(SHIFT_SPEF)
  read_spef -corner fast $::env(SHIFT_SPEF)
} else {
  estimate_parasitics -placement
}
set ::SIGNOFF_MODE shift
read_built_sdc bpa_top fast
# With test_mode held at 1 the clock gates' test enable is 1, and OpenSTA
# then passes no edge through them, which leaves the sample registers and
# the partitions untimed here while the sign-off times them (T6: smp2_q and
# smp3_q miss hold in shift at FF). With test_mode and scan_en free, tck
# still reaches every register through the test clock muxes (shift creates
# no other clock), and both inputs of each scan flop are timed: a superset
# of the shift mode's paths.
unset_case_analysis [get_ports {test_mode scan_en}]

set out [open $::env(SHIFT_REPORT) w]
puts $out "# port, worst hold slack in ps in the shift mode (both corners), from shift_hold.tcl"
set count 0
foreach port [get_ports * -filter "direction == input"] {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} continue
  set slack [get_property [lindex $paths 0] slack]
  puts $out [format "%s %.1f" [get_full_name $port] $slack]
  incr count
}
close $out

# The first stages of the TAP's synchronizers, which capture from registers
# on the other trees: the tree stage gives each four buffers on its input
# (cts.tcl), and in release 1.1's run one still missed hold in shift at FF
# by 2.6 ps (u_tap.u_req_sync.meta) on the routed top. Their slacks go to a
# report of their own beside the ports', for the ECO (shift_buffers.tcl).
set sync_out [open [file rootname $::env(SHIFT_REPORT)]_sync.txt w]
puts $sync_out "# instance, worst hold slack in ps at its D pin in the shift mode, from shift_hold.tcl"
source $::env(TOP_FLOW)/shift_buffers.tcl
set stages 0
foreach inst [tap_sync_stages [ord::get_db_block]] {
  set paths [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} continue
  puts $sync_out [format "%s %.1f" [$inst getName] [get_property [lindex $paths 0] slack]]
  incr stages
}
close $sync_out
puts [format "shift_hold: %d ports and %d synchronizer stages timed, worst hold %.1f ps" $count $stages \
  [sta::worst_slack -min]]
