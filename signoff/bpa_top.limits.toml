# Top level bpa_top: targets of the specification at this level.
kind = "block"
kit = "asap7"

# Planned size 14,000 cells; ceiling at twice the estimate
cells = 28000

[limits]
# 3% of nominal at 1.25 times the peak load is 2.4% at the peak load;
# the top's share, from the bumps to the cells and partition pins, is 2.1%
ir_drop_pct = 2.1

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "baoff"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Divided from clk_core
[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "baoff"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

# TAP in every mode, scan shift in shift
[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# Sample buses from the capture hub
[[timing.port]]
name = ["smp*"]
modes = ["func", "baoff"]
input_ns = [0.0, 0.355]

# Result stream to the adjacent hub
[[timing.port]]
name = ["res_*"]
modes = ["func", "baoff"]
output_ns = [0.0, 0.4]

# AXI4-Lite on clk_cfg, fabric far
[[timing.port]]
name = ["axi_*"]
modes = ["func", "baoff"]
input_ns = [0.0, 0.96]
output_ns = [0.0, 0.96]

# External trigger and slot strobe
[[timing.port]]
name = ["trig_*"]
modes = ["func", "baoff"]
input_ns = [0.0, 0.445]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM loads for IR, estimated
[power]
macro_mw = { fakeram_256x64 = 2.5 }

# One readout bin per cycle, sustained
[[goal]]
figure = "bench_readout_cycles_per_bin"
max = 1.02

# Outline fixed at RTL freeze: four partitions of 84.24 um, three 9.936 um
# channels and a 2:1 die, 366.768 x 183.384 um
[[goal]]
figure = "die_area_um2"
max = 67260.0
