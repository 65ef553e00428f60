# Bongo-BPA top, modes func, baoff and shift (ps, fF)

source /opt/signoff/sdc.tcl

# The flow reads this file without a mode. It then times the functional
# clocks with scan_en free, so the chain paths get hold repair along with the
# function.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func baoff shift flow}} {
  error "bpa_top.sdc: unknown mode $mode"
}
set functional [expr {$mode in {func baoff flow}}]

# Clocks
set core_period 888.9
set cfg_period 1777.8
set tck_period 20000.0
if {$functional} {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
}
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The ping-pong SRAM has a typical view only, so it gets twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Mode: test_mode and scan_en are static in each sign-off mode; the flow
# holds test_mode only
if {$functional} {
  set_case_analysis 0 [get_ports test_mode]
  if {$mode ne "flow"} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# With VDD_BA off every clamp-enable flop holds 1, which closes the clamps on
# all partition outputs. The flops have an inverted output, so we set that one to 0.
if {$mode eq "baoff"} {
  foreach pin [get_pins -of_objects [get_cells *clamp_en*] -filter "direction == output"] {
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
  }
}

# Loads and drivers at the ports
set_load 2.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

if {$functional} {
  set core [at_mean_arrival clk_core]
  set cfg [at_mean_arrival clk_cfg]

  # Capture hub: samples and the stream's ready come from the hub's flops
  set hub_inputs [get_ports {smp* res_tready}]
  set_input_delay {*}$core -max 355 $hub_inputs
  set_input_delay {*}$core -min 0 $hub_inputs
  set hub_outputs [get_ports {res_tdata* res_tvalid res_tlast res_tid*}]
  set_output_delay {*}$core -max 400 $hub_outputs
  set_output_delay {*}$core -min 0 $hub_outputs

  # Triggers
  set_input_delay {*}$core -max 445 [get_ports trig_*]
  set_input_delay {*}$core -min 0 [get_ports trig_*]

  # AXI4-Lite fabric
  set axi_inputs [get_ports axi_* -filter "direction == input"]
  set axi_outputs [get_ports axi_* -filter "direction == output"]
  set_input_delay {*}$cfg -max 960 $axi_inputs
  set_input_delay {*}$cfg -min 0 $axi_inputs
  set_output_delay {*}$cfg -max 960 $axi_outputs
  set_output_delay {*}$cfg -min 0 $axi_outputs

  # Regulator request: the regulator is asynchronous, so we only keep the flop
  # in reach of the pin with half a period
  set_output_delay {*}$core -max [expr {$core_period / 2}] [get_ports pwr_ba_req]
  set_output_delay {*}$core -min 0 [get_ports pwr_ba_req]

  # In the functional modes scan_out shows the last flop of each chain, which
  # nobody reads there. Only the shift mode times these pins.
  set_false_path -from [get_clocks {clk_core clk_cfg}] -to [get_ports scan_out*]

  # Likewise scan_in reaches only scan inputs, which scan_en = 0 deselects.
  # The wire to the partitions' chains is still bounded, as a crossing from
  # tck: the tester's 40% of tck after tck's mean arrival at its registers,
  # from which the input delay below counts, plus one clk_core period, and no
  # hold check. In T6 tck's arrival was 681 ps at SS after the tree, and a
  # bound without it was missed by 54 ps.
  if {[info exists ::latency_corner]} {
    set tck_arrival [mean_clock_arrival tck $::latency_corner]
  } else {
    set tck_arrival [mean_clock_arrival tck]
  }
  set_max_delay [expr {0.4 * $tck_period + $tck_arrival + $core_period}] -ignore_clock_latency \
    -from [get_ports scan_in*] -to [get_clocks {clk_core clk_cfg}]
  set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {clk_core clk_cfg}]

  # The TAP crosses to clk_core and back through two-flop synchronizers. We
  # bound each crossing to one clk_core period and take hold off.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
} else {
  # Shift: every register runs on tck, so every data port is timed against it
  set tap [at_mean_arrival tck]
  set shift_inputs [get_ports {smp* res_tready trig_* axi_*} -filter "direction == input"]
  set_input_delay {*}$tap -max [expr {0.4 * $tck_period}] $shift_inputs
  set_input_delay {*}$tap -min 0 $shift_inputs
  set shift_outputs [get_ports {res_* axi_*} -filter "direction == output"]
  set_output_delay {*}$tap -max [expr {0.4 * $tck_period}] $shift_outputs
  set_output_delay {*}$tap -min 0 $shift_outputs
}

# Test access port and scan chains, 40% of the tck period outside on inputs
# and scan outputs. tdo leaves on the falling edge, so it has half a period
# before the chip's next rising edge, and the chip keeps half of that.
set tap [at_mean_arrival tck]
set test_inputs [get_ports {tms tdi scan_in*}]
set_input_delay {*}$tap -max [expr {0.4 * $tck_period}] $test_inputs
set_input_delay {*}$tap -min 0 $test_inputs
set_output_delay {*}$tap -max [expr {0.4 * $tck_period}] [get_ports scan_out*]
set_output_delay {*}$tap -min 0 [get_ports scan_out*]
set_output_delay {*}$tap -max [expr {0.25 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# pwr_ba_good is asynchronous. It feeds a two-flop synchronizer and the clamp
# enables' asynchronous set, so we bound its wire to one clk_core period and take hold off.
set_max_delay $core_period -ignore_clock_latency -from [get_ports pwr_ba_good]
set_false_path -hold -from [get_ports pwr_ba_good]

# rst_cfg_n and trst_n assert asynchronously and release through a
# synchronizer of their own domain; rst_core_n enters its synchronizer's first
# flop as data, in both directions. Each gets one period of that clock and no
# hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
