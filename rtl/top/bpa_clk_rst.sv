// Test clock muxes, reset synchronizers and the top's clock gates
module bpa_clk_rst (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       tck,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       trst_n,
  input  logic [3:0] part_clk_en,
  input  logic       sample_clk_en,
  output logic       core_clk,
  output logic       cfg_clk,
  output logic       core_rst_n,
  output logic       cfg_rst_n,
  output logic       tap_rst_n,
  output logic [3:0] part_clk,
  output logic       sample_clk
);

  // Test clock selection
  bpa_clk_mux u_core_mux (
    .clk_func  (clk_core),
    .clk_test  (tck),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  bpa_clk_mux u_cfg_mux (
    .clk_func  (clk_cfg),
    .clk_test  (tck),
    .test_mode (test_mode),
    .clk_out   (cfg_clk)
  );

  // Reset synchronizers. The clk_core reset is asserted as well as released
  // through its two flops, so core_rst_n is a clk_core register: the clk_core
  // logic and the register file, which takes it as data on clk_cfg, see the
  // reset at the same clk_core edge. Its flops have no reset of their own.
  bpa_sync2 u_core_rst (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_rst_n)
  );

  bpa_reset_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (cfg_rst_n)
  );

  bpa_reset_sync u_tap_rst (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .rst_out_n (tap_rst_n)
  );

  // Partition clock gates
  for (genvar n = 0; n < 4; n++) begin : g_part_gate
    bpa_icg u_icg (
      .clk         (core_clk),
      .enable      (part_clk_en[n]),
      .test_enable (test_mode),
      .gclk        (part_clk[n])
    );
  end

  // Sample register gate
  bpa_icg u_sample_icg (
    .clk         (core_clk),
    .enable      (sample_clk_en),
    .test_enable (test_mode),
    .gclk        (sample_clk)
  );

endmodule
