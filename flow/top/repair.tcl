# Electrical repair of every net, test_mode's too. The flow's SDC holds
# test_mode at 0, and repair_design then leaves the nets that it feeds as
# they are: at T5's global route the clock gates' SE pins and the clock
# muxes' selects had up to 0.59 ns of slew against 0.32. A trial repair on
# that database with test_mode free buffered them all.
proc repair_design_all {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}
