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

# Hold margin between clocks, for the hold repair of the global-route
# stage, set after the SDC is read for the fast corner. Its estimate misses
# the routed trees and wires: on T8's layout the extracted clk_core
# registers came 11 ps earlier at FF than the global-route estimate and the
# clk_cfg registers 9 ps later, T8's worst clk_core to clk_cfg path lost
# 40 ps of hold from the estimate to extraction, and release 1.0's ECO
# round 1 repaired 175 endpoints. The
# stage therefore sees that pair's hold with the SDC's 8 ps of uncertainty
# plus the margin. The tree stage does not take it: there it added 1,063
# hold buffers, and on the routed database setup was 3.2 ps and hold 1.6 ps
# worse than with the margin at global route alone (release 1.1 trials x2
# and x5). Sign-off reads the SDC alone.
proc set_flow_hold_margins {{margin 30}} {
  set_clock_uncertainty -hold [expr {8 + $margin}] -from [get_clocks clk_core] -to [get_clocks clk_cfg]
}
