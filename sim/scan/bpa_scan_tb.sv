// Scan shift through every chain of the partition or top netlist
`timescale 1ns / 1ps

module bpa_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  localparam int PATTERNS = 2;
  localparam real TCK_HALF = 10.0;

  // Bits of each pattern. Every bit passes through every flop of its chain,
  // so the patterns need not be as long as the chains.
  int bits;

  // Chain table from chains.py: chain, length, inversion
  int  length [CHAINS];
  bit  invert [CHAINS];
  int  longest;
  int  cycles;

  // Results by chain and pattern
  int  compared [CHAINS][PATTERNS];
  int  mismatches [CHAINS][PATTERNS];
  int  unknown [CHAINS][PATTERNS];
  int  first_error [CHAINS][PATTERNS];

  logic              tck = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic trst_n = 1'b0;
  wire  pwr_ba_req;
  int   request_low = 0;

  // The functional clocks run on, and the test clock muxes must keep them out
  initial
    forever begin
      #0.444;
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #0.445;
      clk_core = 1'b0;
    end

  bpa_top dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .smp0_i      ('0),
    .smp0_q      ('0),
    .smp0_vld    (1'b0),
    .smp1_i      ('0),
    .smp1_q      ('0),
    .smp1_vld    (1'b0),
    .smp2_i      ('0),
    .smp2_q      ('0),
    .smp2_vld    (1'b0),
    .smp3_i      ('0),
    .smp3_q      ('0),
    .smp3_vld    (1'b0),
    .res_tdata   (),
    .res_tvalid  (),
    .res_tready  (1'b1),
    .res_tlast   (),
    .res_tid     (),
    .axi_awaddr  ('0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b1),
    .axi_araddr  ('0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (1'b1),
    .axi_irq     (),
    .trig_ext    (1'b0),
    .trig_slot   (1'b0),
    .pwr_ba_req  (pwr_ba_req),
    .pwr_ba_good (1'b1),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .tck         (tck),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (),
    .trst_n      (trst_n),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  logic rst_n = 1'b0;

  bpa_part dut (
    .clk            (tck),
    .rst_n          (rst_n),
    .smp_i          ('0),
    .smp_q          ('0),
    .smp_vld        (1'b0),
    .trig_ext       (1'b0),
    .trig_slot      (1'b0),
    .cfg_coef       ('0),
    .cfg_thr_hi     ('0),
    .cfg_thr_lo     ('0),
    .cfg_pretrig    ('0),
    .cfg_log2len    ('0),
    .cfg_nbins_m1   ('0),
    .cfg_nbursts_m1 ('0),
    .cfg_trig_sel   ('0),
    .ctl_arm        (1'b0),
    .ctl_abort      (1'b0),
    .ctl_trig       (1'b0),
    .ctl_release    (1'b0),
    .pb_req         (1'b0),
    .pb_write       (1'b0),
    .pb_sum         (1'b0),
    .pb_addr        ('0),
    .pb_wdata       ('0),
    .pb_ack         (),
    .pb_err         (),
    .pb_rdata       (),
    .rd_en          (1'b0),
    .rd_addr        ('0),
    .rd_sum         (),
    .bist_en        (1'b0),
    .bist_we        (1'b0),
    .bist_rd        (1'b0),
    .bist_addr      ('0),
    .bist_bg        (1'b0),
    .bist_exp       (1'b0),
    .bist_clr       (1'b0),
    .bist_fail      (),
    .st_state       (),
    .st_bursts      (),
    .st_nbins_m1    (),
    .st_overrun     (),
    .st_mask_fail   (),
    .st_fail_burst  (),
    .st_fail_bin    (),
    .st_above       (),
    .st_below       (),
    .st_ignored     (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Bit i of the stream into every chain: 0101, then 0011
  function automatic bit stream_bit(int index);
    if (index < bits)
      return index % 2;
    return ((index - bits) / 2) % 2;
  endfunction

  function automatic string pattern_name(int pattern);
    string name;

    name = pattern == 0 ? "0101" : "0011";
    return name;
  endfunction

  function automatic string polarity(int chain);
    string name;

    if (invert[chain])
      name = "inverting";
    else
      name = "non-inverting";
    return name;
  endfunction

  task automatic tck_cycles(int count);
    repeat (count) begin
      #TCK_HALF tck = 1'b1;
      #TCK_HALF tck = 1'b0;
    end
  endtask

  // Chain table
  task automatic read_chains();
    string path;
    int    handle;
    int    chain;
    int    chain_length;
    int    chain_invert;
    int    rows;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains= table");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    rows = 0;
    while ($fscanf(handle, "%d %d %d", chain, chain_length, chain_invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1)
        $fatal(1, "bad row in %s: %0d %0d %0d", path, chain, chain_length, chain_invert);
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
      rows++;
    end
    $fclose(handle);
    if (rows != CHAINS)
      $fatal(1, "%s has %0d chains, the netlist has %0d scan ports", path, rows, CHAINS);
    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (length[k] > longest)
        longest = length[k];
  endtask

  // Shift: scan_out must show the bit that went in length cycles earlier,
  // inverted where the chain inverts
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        int  index;
        int  pattern;
        bit  expected;

        index = cycle - length[k];
        if (index >= 0 && index < PATTERNS * bits) begin
          pattern = index / bits;
          expected = stream_bit(index) ^ invert[k];
          compared[k][pattern]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k][pattern] == 0)
              first_error[k][pattern] = cycle;
            mismatches[k][pattern]++;
            if ($isunknown(scan_out[k]))
              unknown[k][pattern]++;
          end
        end
        scan_in[k] = stream_bit(cycle);
      end
`ifdef SCAN_TOP
      if (pwr_ba_req !== 1'b1)
        request_low++;
`endif
      tck_cycles(1);
    end
  endtask

  initial begin
    int failures;

    read_chains();
    if (!$value$plusargs("bits=%d", bits) || bits < 4)
      $fatal(1, "no +bits= pattern length");
    cycles = longest + PATTERNS * bits;

    // Test mode with VDD_BA on, every reset held for 16 tck cycles and
    // released, then shift
`ifdef SCAN_TOP
    tck_cycles(16);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;
`else
    tck_cycles(16);
    rst_n = 1'b1;
`endif
    tck_cycles(4);
    scan_en = 1'b1;
    tck_cycles(2);
    shift();

    // Report
    failures = 0;
    for (int k = 0; k < CHAINS; k++)
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        bit pass;

        pass = mismatches[k][pattern] == 0 && compared[k][pattern] == bits;
        if (!pass)
          failures++;
        if (mismatches[k][pattern] == 0)
          $display("SCAN chain %0d length %0d %s pattern %s bits %0d %s", k, length[k],
                   polarity(k), pattern_name(pattern),
                   compared[k][pattern], pass ? "PASS" : "FAIL");
        else
          $display("SCAN chain %0d length %0d %s pattern %s bits %0d FAIL: %0d wrong (%0d unknown), first in shift cycle %0d",
                   k, length[k], polarity(k), pattern_name(pattern),
                   compared[k][pattern], mismatches[k][pattern], unknown[k][pattern],
                   first_error[k][pattern]);
      end
`ifdef SCAN_TOP
    if (request_low != 0) begin
      failures++;
      $display("SCAN pwr_ba_req FAIL: not high in %0d of %0d shift cycles", request_low, cycles);
    end else
      $display("SCAN pwr_ba_req PASS: high in all %0d shift cycles", cycles);
`endif
    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
