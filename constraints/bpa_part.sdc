# Channel partition bpa_part, by mode (units ps, fF)

source /opt/signoff/sdc.tcl

# The flow reads this file without a mode. It then times clk_core with
# scan_en free, so the chain paths get hold repair along with the function.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "bpa_part.sdc: unknown mode $mode"
}

# Port groups
set core_inputs [get_ports {rst_n smp_* trig_* ctl_* pb_req pb_write pb_sum pb_addr* pb_wdata* \
                            rd_en rd_addr* bist_en bist_we bist_rd bist_addr* bist_bg bist_exp bist_clr \
                            scan_en scan_in*}]
set core_outputs [get_ports {pb_ack pb_err pb_rdata* rd_sum* bist_fail* scan_out*}]
set cfg_inputs [get_ports cfg_*]
set status_outputs [get_ports st_*]

# Clock on clk
if {$mode eq "shift"} {
  create_clock -name tck -period 20000 [get_ports clk]
  set main_clock tck
} else {
  create_clock -name clk_core -period 888.9 [get_ports clk]
  set main_clock clk_core
}
set period [get_property [get_clocks $main_clock] period]

# Register file clock, virtual
if {$mode ne "shift"} {
  create_clock -name clk_cfg -period 1777.8 -waveform {0 888.9}
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan enable is held in the two sign-off modes.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Boundary electrical
# The top delivers its signals to the partition's input pins within the
# boundary slew budget, and the partition's timing views carry it as each
# input's max_transition for the top's repair. The flow times the inputs'
# late paths with that slew and their early paths from a BUFx4, the sharper
# edge, which binds for hold. The sign-off modes drive every input from the
# BUFx4 that the sign-off's port table names. Drivers are left out of the
# session that writes timing views, because write_timing_model adds the
# driver's delay to every arc.
set ::boundary_slew 200
set view [expr {[info exists ::timing_view] && $::timing_view}]
if {$mode eq "flow"} {
  set_input_transition -max $::boundary_slew [all_inputs -no_clocks]
  if {!$view} {
    set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  }
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets
# Each side of a partition port gets 55% of the period outside the
# partition, counted from the mean clock arrival at the registers.
set outside [expr {0.55 * $period}]
set core_reference [at_mean_arrival $main_clock]

# clk_cfg is clk_core divided by two outside the partition, with edges
# aligned. It reaches no register here, so it is given the mean insertion
# delay of clk_core as latency. A session with several corners must name one
# in latency_corner.
if {$mode eq "shift"} {
  set cfg_reference $core_reference
} else {
  set latency_corner [expr {[info exists ::latency_corner] ? $::latency_corner : ""}]
  set_clock_latency [mean_clock_arrival clk_core {*}$latency_corner] [get_clocks clk_cfg]
  set cfg_reference [list -clock clk_cfg]
}

# Samples, triggers, commands, partition bus, readout, BIST, scan
set_input_delay {*}$core_reference -max $outside $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $outside $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Configuration and status, read and written by the clk_cfg register file
set_input_delay {*}$cfg_reference -max $outside $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set_output_delay {*}$cfg_reference -max $outside $status_outputs
set_output_delay {*}$cfg_reference -min 0 $status_outputs

# scan_en changes only between shift and capture at tck's 20 ns period, and
# its setup is signed off in shift mode. In the flow's own mode it is not
# held, so its setup at the clk_core period is cut to keep the flow from
# buffering a false 489 ps budget into every flop. Its hold stays timed.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}
