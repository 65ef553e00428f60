# Slack of the routed top in one sign-off mode and one corner, on its
# extracted parasitics. One corner a session, because with both loaded
# clk_cfg's generated latency mixes them.

source flow/common/platform.tcl
source flow/common/clock.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
read_kit_corner_libs {fakeram_256x64} $corner
read_liberty $::env(PART_LIB_[string toupper $corner])
read_db $::env(TOP_DIR)/final.odb
read_built_sdc bpa_top $corner
read_spef $::env(TOP_DIR)/final.spef

set report [open $::env(TOP_DIR)/reports/final_timing_${mode}_$corner.txt w]
puts $report [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
puts [exec cat $::env(TOP_DIR)/reports/final_timing_${mode}_$corner.txt]

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(TOP_DIR)/reports/final_setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(TOP_DIR)/reports/final_hold_${mode}_$corner.rpt
