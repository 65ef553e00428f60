# Top level bpa_top with four hardened partitions. make bench-top-1.2 gives
# another design file, which names release 1.2's RTL.
include = "signoff/bpa_top.limits.toml"
design = "$design"

[vars]
design = "designs/bpa_top.json"

[files]
synth = "build/bpa_top/synth.v"
odb = "build/bpa_top/final.odb"
gds = "build/bpa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpa_top.sdc"]

[[mode]]
name = "baoff"
sdc = ["constraints/bpa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpa_top.sdc"]

# Ports that the specification leaves open, budgeted in the top's SDC
[[timing.port]]
name = ["res_tready"]
modes = ["func", "baoff"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["pwr_ba_req"]
modes = ["func", "baoff"]
output_ns = [0.0, 0.4445]

[[timing.port]]
name = ["smp*", "res_*", "trig_*", "axi_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["tms", "tdi", "scan_in*"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Power over the workload run's peak phase alone: four channels capturing
# one-sample bins at the full sample rate while the readout streams. Each
# rail is fed only at the M9 straps under its own bumps, three points a
# strap (the bump's y and 6 um either side), as written by the top flow's
# bump script from the bump map.
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[power.sources]
VDD_AON = [
  ["M9", 2.134, 154.002],
  ["M9", 2.134, 160.002],
  ["M9", 2.134, 166.002],
  ["M9", 7.134, 154.002],
  ["M9", 7.134, 160.002],
  ["M9", 7.134, 166.002],
  ["M9", 12.134, 154.002],
  ["M9", 12.134, 160.002],
  ["M9", 12.134, 166.002],
  ["M9", 102.134, 154.002],
  ["M9", 102.134, 160.002],
  ["M9", 102.134, 166.002],
  ["M9", 107.134, 154.002],
  ["M9", 107.134, 160.002],
  ["M9", 107.134, 166.002],
  ["M9", 112.134, 154.002],
  ["M9", 112.134, 160.002],
  ["M9", 112.134, 166.002],
  ["M9", 202.134, 154.002],
  ["M9", 202.134, 160.002],
  ["M9", 202.134, 166.002],
  ["M9", 207.134, 154.002],
  ["M9", 207.134, 160.002],
  ["M9", 207.134, 166.002],
  ["M9", 212.134, 154.002],
  ["M9", 212.134, 160.002],
  ["M9", 212.134, 166.002],
  ["M9", 302.134, 154.002],
  ["M9", 302.134, 160.002],
  ["M9", 302.134, 166.002],
  ["M9", 307.134, 154.002],
  ["M9", 307.134, 160.002],
  ["M9", 307.134, 166.002],
  ["M9", 312.134, 154.002],
  ["M9", 312.134, 160.002],
  ["M9", 312.134, 166.002],
]
VSS = [
  ["M9", 64.634, 154.002],
  ["M9", 64.634, 160.002],
  ["M9", 64.634, 166.002],
  ["M9", 59.634, 154.002],
  ["M9", 59.634, 160.002],
  ["M9", 59.634, 166.002],
  ["M9", 54.634, 154.002],
  ["M9", 54.634, 160.002],
  ["M9", 54.634, 166.002],
  ["M9", 164.634, 154.002],
  ["M9", 164.634, 160.002],
  ["M9", 164.634, 166.002],
  ["M9", 159.634, 154.002],
  ["M9", 159.634, 160.002],
  ["M9", 159.634, 166.002],
  ["M9", 154.634, 154.002],
  ["M9", 154.634, 160.002],
  ["M9", 154.634, 166.002],
  ["M9", 264.634, 154.002],
  ["M9", 264.634, 160.002],
  ["M9", 264.634, 166.002],
  ["M9", 259.634, 154.002],
  ["M9", 259.634, 160.002],
  ["M9", 259.634, 166.002],
  ["M9", 254.634, 154.002],
  ["M9", 254.634, 160.002],
  ["M9", 254.634, 166.002],
  ["M9", 364.634, 154.002],
  ["M9", 364.634, 160.002],
  ["M9", 364.634, 166.002],
  ["M9", 359.634, 154.002],
  ["M9", 359.634, 160.002],
  ["M9", 359.634, 166.002],
  ["M9", 354.634, 154.002],
  ["M9", 354.634, 160.002],
  ["M9", 354.634, 166.002],
  ["M9", 14.634, 104.002],
  ["M9", 14.634, 110.002],
  ["M9", 14.634, 116.002],
  ["M9", 9.634, 104.002],
  ["M9", 9.634, 110.002],
  ["M9", 9.634, 116.002],
  ["M9", 4.634, 104.002],
  ["M9", 4.634, 110.002],
  ["M9", 4.634, 116.002],
  ["M9", 114.634, 104.002],
  ["M9", 114.634, 110.002],
  ["M9", 114.634, 116.002],
  ["M9", 109.634, 104.002],
  ["M9", 109.634, 110.002],
  ["M9", 109.634, 116.002],
  ["M9", 104.634, 104.002],
  ["M9", 104.634, 110.002],
  ["M9", 104.634, 116.002],
  ["M9", 214.634, 104.002],
  ["M9", 214.634, 110.002],
  ["M9", 214.634, 116.002],
  ["M9", 209.634, 104.002],
  ["M9", 209.634, 110.002],
  ["M9", 209.634, 116.002],
  ["M9", 204.634, 104.002],
  ["M9", 204.634, 110.002],
  ["M9", 204.634, 116.002],
  ["M9", 314.634, 104.002],
  ["M9", 314.634, 110.002],
  ["M9", 314.634, 116.002],
  ["M9", 309.634, 104.002],
  ["M9", 309.634, 110.002],
  ["M9", 309.634, 116.002],
  ["M9", 304.634, 104.002],
  ["M9", 304.634, 110.002],
  ["M9", 304.634, 116.002],
  ["M9", 64.634, 54.002],
  ["M9", 64.634, 60.002],
  ["M9", 64.634, 66.002],
  ["M9", 59.634, 54.002],
  ["M9", 59.634, 60.002],
  ["M9", 59.634, 66.002],
  ["M9", 54.634, 54.002],
  ["M9", 54.634, 60.002],
  ["M9", 54.634, 66.002],
  ["M9", 164.634, 54.002],
  ["M9", 164.634, 60.002],
  ["M9", 164.634, 66.002],
  ["M9", 159.634, 54.002],
  ["M9", 159.634, 60.002],
  ["M9", 159.634, 66.002],
  ["M9", 154.634, 54.002],
  ["M9", 154.634, 60.002],
  ["M9", 154.634, 66.002],
  ["M9", 264.634, 54.002],
  ["M9", 264.634, 60.002],
  ["M9", 264.634, 66.002],
  ["M9", 259.634, 54.002],
  ["M9", 259.634, 60.002],
  ["M9", 259.634, 66.002],
  ["M9", 254.634, 54.002],
  ["M9", 254.634, 60.002],
  ["M9", 254.634, 66.002],
  ["M9", 364.634, 54.002],
  ["M9", 364.634, 60.002],
  ["M9", 364.634, 66.002],
  ["M9", 359.634, 54.002],
  ["M9", 359.634, 60.002],
  ["M9", 359.634, 66.002],
  ["M9", 354.634, 54.002],
  ["M9", 354.634, 60.002],
  ["M9", 354.634, 66.002],
  ["M9", 14.634, 10.002],
  ["M9", 14.634, 16.002],
  ["M9", 9.634, 10.002],
  ["M9", 9.634, 16.002],
  ["M9", 4.634, 10.002],
  ["M9", 4.634, 16.002],
  ["M9", 114.634, 10.002],
  ["M9", 114.634, 16.002],
  ["M9", 109.634, 10.002],
  ["M9", 109.634, 16.002],
  ["M9", 104.634, 10.002],
  ["M9", 104.634, 16.002],
  ["M9", 214.634, 10.002],
  ["M9", 214.634, 16.002],
  ["M9", 209.634, 10.002],
  ["M9", 209.634, 16.002],
  ["M9", 204.634, 10.002],
  ["M9", 204.634, 16.002],
  ["M9", 314.634, 10.002],
  ["M9", 314.634, 16.002],
  ["M9", 309.634, 10.002],
  ["M9", 309.634, 16.002],
  ["M9", 304.634, 10.002],
  ["M9", 304.634, 16.002],
]
VDD_BA = [
  ["M9", 52.134, 104.002],
  ["M9", 52.134, 110.002],
  ["M9", 52.134, 116.002],
  ["M9", 57.134, 104.002],
  ["M9", 57.134, 110.002],
  ["M9", 57.134, 116.002],
  ["M9", 62.134, 104.002],
  ["M9", 62.134, 110.002],
  ["M9", 62.134, 116.002],
  ["M9", 152.134, 104.002],
  ["M9", 152.134, 110.002],
  ["M9", 152.134, 116.002],
  ["M9", 157.134, 104.002],
  ["M9", 157.134, 110.002],
  ["M9", 157.134, 116.002],
  ["M9", 162.134, 104.002],
  ["M9", 162.134, 110.002],
  ["M9", 162.134, 116.002],
  ["M9", 252.134, 104.002],
  ["M9", 252.134, 110.002],
  ["M9", 252.134, 116.002],
  ["M9", 257.134, 104.002],
  ["M9", 257.134, 110.002],
  ["M9", 257.134, 116.002],
  ["M9", 262.134, 104.002],
  ["M9", 262.134, 110.002],
  ["M9", 262.134, 116.002],
  ["M9", 352.134, 104.002],
  ["M9", 352.134, 110.002],
  ["M9", 352.134, 116.002],
  ["M9", 357.134, 104.002],
  ["M9", 357.134, 110.002],
  ["M9", 357.134, 116.002],
  ["M9", 362.134, 104.002],
  ["M9", 362.134, 110.002],
  ["M9", 362.134, 116.002],
  ["M9", 2.134, 54.002],
  ["M9", 2.134, 60.002],
  ["M9", 2.134, 66.002],
  ["M9", 7.134, 54.002],
  ["M9", 7.134, 60.002],
  ["M9", 7.134, 66.002],
  ["M9", 12.134, 54.002],
  ["M9", 12.134, 60.002],
  ["M9", 12.134, 66.002],
  ["M9", 102.134, 54.002],
  ["M9", 102.134, 60.002],
  ["M9", 102.134, 66.002],
  ["M9", 107.134, 54.002],
  ["M9", 107.134, 60.002],
  ["M9", 107.134, 66.002],
  ["M9", 112.134, 54.002],
  ["M9", 112.134, 60.002],
  ["M9", 112.134, 66.002],
  ["M9", 202.134, 54.002],
  ["M9", 202.134, 60.002],
  ["M9", 202.134, 66.002],
  ["M9", 207.134, 54.002],
  ["M9", 207.134, 60.002],
  ["M9", 207.134, 66.002],
  ["M9", 212.134, 54.002],
  ["M9", 212.134, 60.002],
  ["M9", 212.134, 66.002],
  ["M9", 302.134, 54.002],
  ["M9", 302.134, 60.002],
  ["M9", 302.134, 66.002],
  ["M9", 307.134, 54.002],
  ["M9", 307.134, 60.002],
  ["M9", 307.134, 66.002],
  ["M9", 312.134, 54.002],
  ["M9", 312.134, 60.002],
  ["M9", 312.134, 66.002],
  ["M9", 52.134, 4.002],
  ["M9", 52.134, 10.002],
  ["M9", 52.134, 16.002],
  ["M9", 57.134, 4.002],
  ["M9", 57.134, 10.002],
  ["M9", 57.134, 16.002],
  ["M9", 62.134, 4.002],
  ["M9", 62.134, 10.002],
  ["M9", 62.134, 16.002],
  ["M9", 152.134, 4.002],
  ["M9", 152.134, 10.002],
  ["M9", 152.134, 16.002],
  ["M9", 157.134, 4.002],
  ["M9", 157.134, 10.002],
  ["M9", 157.134, 16.002],
  ["M9", 162.134, 4.002],
  ["M9", 162.134, 10.002],
  ["M9", 162.134, 16.002],
  ["M9", 252.134, 4.002],
  ["M9", 252.134, 10.002],
  ["M9", 252.134, 16.002],
  ["M9", 257.134, 4.002],
  ["M9", 257.134, 10.002],
  ["M9", 257.134, 16.002],
  ["M9", 262.134, 4.002],
  ["M9", 262.134, 10.002],
  ["M9", 262.134, 16.002],
  ["M9", 352.134, 4.002],
  ["M9", 352.134, 10.002],
  ["M9", 352.134, 16.002],
  ["M9", 357.134, 4.002],
  ["M9", 357.134, 10.002],
  ["M9", 357.134, 16.002],
  ["M9", 362.134, 4.002],
  ["M9", 362.134, 10.002],
  ["M9", 362.134, 16.002],
]

# The top's own chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan_in/scan_out[9:8] carry the top's own two chains, stitched by location after global placement (scan_out[9:8] are tied low in the RTL); scan_out[7:0] show the partitions' clamped chain ends, which the partitions' own runs list as inserted; scan_en and test_mode hold the functional modes"

# Hardened channel partition, views from its own run
[[macro]]
name = "bpa_part"
lef = "build/bpa_part/views/bpa_part.lef"
gds = "build/bpa_part/final.gds"
lib = { slow = "build/bpa_part/views/bpa_part_slow.lib", fast = "build/bpa_part/views/bpa_part_fast.lib", typical = "build/bpa_part/views/bpa_part_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/models/fakeram7_64x28.v"]

# Clock-domain crossings of the top, each bit into its own two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["pwr_ba_good"]
to = ["u_seq.u_good_sync.meta"]
reason = "the regulator's power-good is asynchronous to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req"]
to = ["u_tap.u_req_sync.meta"]
reason = "the TAP's BIST start request is held on tck until the core's acknowledge comes back synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_ack"]
to = ["u_tap.u_ack_sync.meta"]
reason = "the core's acknowledge of the BIST start, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_clamps.data_q", "u_mbist.busy", "u_mbist.done", "u_mbist.untested", "u_pingpong.bist_fail"]
to = ["u_tap.g_status_sync[*].u_sync.meta"]
reason = "BIST status bits read through the TAP; each is static once the BIST run is done, which the TAP reads first"

# rst_core_n is asserted and released through its two-flop synchronizer; the
# other resets assert asynchronously and release through their own
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clk_rst.u_core_rst.meta"]
reason = "reset of the clk_core domain, taken only by the first flop of its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clk_rst.u_cfg_rst.meta", "u_clk_rst.u_cfg_rst.rst_out_n"]
reason = "reset of the clk_cfg domain"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_clk_rst.u_tap_rst.meta", "u_clk_rst.u_tap_rst.rst_out_n"]
reason = "reset of the TAP domain"

[[crossing]]
scheme = "other"
from = ["pwr_ba_good"]
to = ["u_seq.clamp_en"]
reason = "a falling power-good sets the clamp-enable flops asynchronously, so the clamps close while the rail is lost; the sequencer reads the flops only through g_clamp_sync"

# Scan paths, shifted only in shift mode, where every register runs on tck
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan_in reaches the partitions' chains, used only with scan_en high"

[[crossing]]
scheme = "other"
from = ["u_part*.scan_out", "u_regfile.cfg_coef[300]", "u_regfile.cfg_coef[301]", "u_seq.clamp_en"]
to = ["scan_out"]
reason = "scan_out carries the partitions' chain ends, the clamps' enables and the ends of the top's two chains, read only in shift mode; the stitch ends the top's chains on the two register-file coefficient bits that flow/top/chain_ends.txt names, which are static while the channels run, and sim-scan fails a netlist whose chains end elsewhere"

# AXI4-Lite byte offsets
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the slave decodes address bits 15 to 2 only"
