{
 "top": "bpa_top",
 "files": [
  "build/rel12/rtl/common/bpa_pkg.sv",
  "build/rel12/rtl/common/bpa_clamp.sv",
  "build/rel12/rtl/common/bpa_clk_mux.sv",
  "build/rel12/rtl/common/bpa_icg.sv",
  "build/rel12/rtl/common/bpa_reset_sync.sv",
  "build/rel12/rtl/common/bpa_sram_256x128.sv",
  "build/rel12/rtl/common/bpa_sram_256x64.sv",
  "build/rel12/rtl/common/bpa_sram_64x28.sv",
  "build/rel12/rtl/common/bpa_sync2.sv",
  "build/rel12/rtl/part/bpa_bin_integrator.sv",
  "build/rel12/rtl/part/bpa_bist_collar.sv",
  "build/rel12/rtl/part/bpa_history.sv",
  "build/rel12/rtl/part/bpa_part.sv",
  "build/rel12/rtl/part/bpa_part_bus.sv",
  "build/rel12/rtl/part/bpa_part_ctrl.sv",
  "build/rel12/rtl/part/bpa_part_input.sv",
  "build/rel12/rtl/part/bpa_part_store.sv",
  "build/rel12/rtl/part/bpa_power_det.sv",
  "build/rel12/rtl/part/bpa_rrc_filter.sv",
  "build/rel12/rtl/top/bpa_axi_slave.sv",
  "build/rel12/rtl/top/bpa_clamp_bank.sv",
  "build/rel12/rtl/top/bpa_clk_rst.sv",
  "build/rel12/rtl/top/bpa_command.sv",
  "build/rel12/rtl/top/bpa_db_conv.sv",
  "build/rel12/rtl/top/bpa_divider.sv",
  "build/rel12/rtl/top/bpa_log2_table.sv",
  "build/rel12/rtl/top/bpa_mbist.sv",
  "build/rel12/rtl/top/bpa_pb_master.sv",
  "build/rel12/rtl/top/bpa_pingpong.sv",
  "build/rel12/rtl/top/bpa_readout.sv",
  "build/rel12/rtl/top/bpa_regfile.sv",
  "build/rel12/rtl/top/bpa_sample_regs.sv",
  "build/rel12/rtl/top/bpa_seq.sv",
  "build/rel12/rtl/top/bpa_stream_out.sv",
  "build/rel12/rtl/top/bpa_tap.sv",
  "build/rel12/rtl/top/bpa_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "clk_cfg",
   "period_ns": 1.7778,
   "target_ns": 1.7778
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bpa_top_tb",
  "files": [
   "tb/top/bpa_tb_axi.sv",
   "tb/top/bpa_tb_regulator.sv",
   "tb/top/bpa_tb_stream.sv",
   "tb/top/bpa_tb_tap.sv",
   "tb/top/bpa_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/top"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stream",
   "+test=power",
   "+test=config",
   "+test=bist",
   "+test=tap",
   "+test=regmap",
   "+test=resets",
   "+test=transfers",
   "+test=reset_alone +verilator+rand+reset+2 +verilator+seed+140",
   "+test=reset_together +verilator+rand+reset+2 +verilator+seed+231",
   "+test=races"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/bpa_model.py",
 "macros": [
  "bpa_part",
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/bpa_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_readout_cycles_per_bin",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
