# Channel partition bpa_part: targets of the specification at this level.
kind = "block"
kit = "asap7"

# Planned size 25,000 cells; ceiling at twice the estimate
cells = 50000

[limits]
# 3% of nominal at 1.25 times the peak load is 2.4% at the peak load;
# the partition's share, from its own M6 pins, is 0.3% (the top's is 2.1%)
ir_drop_pct = 0.3

# Functional clock on the partition's clk port
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Scan shift clock on the same port
[[timing.clock]]
name = ["tck"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM loads for IR, estimated
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_64x28 = 0.8 }

# One complex sample every two cycles, sustained
[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

# Outline at 53% utilization, fixed at RTL freeze: synthesized cells and the
# four SRAMs over 0.53, width rounded up to 40 sites and height to rows,
# 84.24 x 136.62 um
[[goal]]
figure = "die_area_um2"
max = 11510.0
