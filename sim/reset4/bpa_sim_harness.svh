// bpa_top with clocks, regulator, AXI4-Lite host and output checks

  localparam logic [15:0] REG_PWR_CTRL    = 16'h0004;
  localparam logic [15:0] REG_PWR_STATUS  = 16'h0008;
  localparam logic [15:0] REG_BIST_CTRL   = 16'h0018;
  localparam logic [15:0] REG_BIST_STATUS = 16'h001C;
  localparam logic [15:0] REG_RD_STATUS   = 16'h0020;

  localparam logic [15:0] CH_CTRL     = 16'h00;
  localparam logic [15:0] CH_STATUS   = 16'h04;
  localparam logic [15:0] CH_CFG_RUN  = 16'h08;
  localparam logic [15:0] CH_CFG_SIZE = 16'h0C;
  localparam logic [15:0] CH_THR_HI   = 16'h10;
  localparam logic [15:0] CH_THR_LO   = 16'h14;
  localparam logic [15:0] CH_IGNORED  = 16'h20;
  localparam logic [15:0] CH_COEF     = 16'h40;

  localparam int PWR_OFF = 0;
  localparam int PWR_ON = 3;

  localparam int MAX_REPORTS = 12;

  // Clocks: clk_cfg is clk_core divided by two and edge-aligned, tck is unrelated
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;
  longint cycle = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    forever begin
      #0.444;
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #0.445;
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #10.0;
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Ports
  logic [15:0] smp_i [4];
  logic [15:0] smp_q [4];
  logic        smp_vld [4];
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready;
  logic        res_tlast;
  logic [1:0]  res_tid;
  logic [15:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [15:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        axi_irq;
  logic        trig_ext;
  logic        trig_slot;
  logic        pwr_ba_req;
  logic        pwr_ba_good;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  bpa_top dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .smp0_i      (smp_i[0]),
    .smp0_q      (smp_q[0]),
    .smp0_vld    (smp_vld[0]),
    .smp1_i      (smp_i[1]),
    .smp1_q      (smp_q[1]),
    .smp1_vld    (smp_vld[1]),
    .smp2_i      (smp_i[2]),
    .smp2_q      (smp_q[2]),
    .smp2_vld    (smp_vld[2]),
    .smp3_i      (smp_i[3]),
    .smp3_q      (smp_q[3]),
    .smp3_vld    (smp_vld[3]),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tlast   (res_tlast),
    .res_tid     (res_tid),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_irq     (axi_irq),
    .trig_ext    (trig_ext),
    .trig_slot   (trig_slot),
    .pwr_ba_req  (pwr_ba_req),
    .pwr_ba_good (pwr_ba_good),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Errors
  int errors = 0;

  // Each check shows its first few failures and counts the rest
  task automatic error(input string text, input bit show = 1'b1);
    errors++;
    if (show)
      $display("ERROR %0t (cycle %0d): %s", $realtime, cycle, text);
  endtask

  // Quiet inputs; the resets are left to the test
  initial begin
    for (int n = 0; n < 4; n++) begin
      smp_i[n] = '0;
      smp_q[n] = '0;
      smp_vld[n] = 1'b0;
    end
    res_tready = 1'b1;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    trig_ext = 1'b0;
    trig_slot = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Resets at their minimum lengths, asserted off the clock edges
  task automatic core_reset;
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    repeat (16) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset;
    @(posedge clk_cfg);
    #0.2;
    rst_cfg_n = 1'b0;
    repeat (8) @(posedge clk_cfg);
    #0.2;
    rst_cfg_n = 1'b1;
  endtask

  task automatic tap_reset;
    @(posedge tck);
    #1.0;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #1.0;
    trst_n = 1'b1;
  endtask

  // Regulator: pwr_ba_good follows pwr_ba_req after a delay, off the clock
  // edges. A lost rail stays off until the request has fallen.
  int  rail_up_delay = 24;
  int  rail_down_delay = 12;
  bit  rail_lost = 1'b0;
  int  req_high = 0;
  int  req_low = 0;

  initial begin
    pwr_ba_good = 1'bx;
    #0.3;
    pwr_ba_good = 1'b0;
  end

  always @(posedge clk_core) begin
    if (pwr_ba_req === 1'b1) begin
      req_high++;
      req_low = 0;
    end else begin
      req_low++;
      req_high = 0;
      rail_lost = 1'b0;
    end
    #0.3;
    if (rail_lost)
      pwr_ba_good = 1'b0;
    else if (req_high >= rail_up_delay)
      pwr_ba_good = 1'b1;
    else if (req_low >= rail_down_delay)
      pwr_ba_good = 1'b0;
  end

  task automatic lose_rail;
    @(posedge clk_core);
    #0.3;
    rail_lost = 1'b1;
    pwr_ba_good = 1'b0;
  endtask

  // AXI4-Lite host. Inputs are driven 100 ps after a clk_cfg edge and the
  // outputs are sampled at the edge.
  int axi_timeout = 2000;

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
    #0.1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int waited;
    bit aw_done;
    bit w_done;
    cfg_cycles(1);
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      aw_done = aw_done || (axi_awready === 1'b1);
      w_done = w_done || (axi_wready === 1'b1);
      #0.1;
      if (aw_done)
        axi_awvalid = 1'b0;
      if (w_done)
        axi_wvalid = 1'b0;
      if (++waited > axi_timeout) begin
        error($sformatf("AXI write 0x%04h not accepted", addr));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
    axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (++waited > axi_timeout) begin
        error($sformatf("AXI write 0x%04h without response", addr));
        break;
      end
    end while (axi_bvalid !== 1'b1);
    resp = axi_bresp;
    #0.1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    cfg_cycles(1);
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (++waited > axi_timeout) begin
        error($sformatf("AXI read 0x%04h not accepted", addr));
        break;
      end
    end while (axi_arready !== 1'b1);
    #0.1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (++waited > axi_timeout) begin
        error($sformatf("AXI read 0x%04h without response", addr));
        break;
      end
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    resp = axi_rresp;
    #0.1;
    axi_rready = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== 2'b00)
      error($sformatf("write 0x%04h = 0x%08h: response %b, expected OKAY", addr, data, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== 2'b00)
      error($sformatf("read 0x%04h: response %b, expected OKAY", addr, resp));
  endtask

  function automatic logic [15:0] channel_reg(input int channel, input logic [15:0] offset);
    return 16'h1000 * (channel + 1) + offset;
  endfunction

  // Power sequencer
  task automatic wait_power_state(input int state, input int limit);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(REG_PWR_STATUS, status);
      if (++reads > limit) begin
        error($sformatf("PWR_STATUS state %0d expected, seen 0x%08h", state, status));
        return;
      end
    end while (status[2:0] !== state[2:0]);
  endtask

  task automatic power_up;
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_power_state(PWR_ON, 200);
  endtask

  task automatic power_down;
    reg_write(REG_PWR_CTRL, 32'h2);
    wait_power_state(PWR_OFF, 200);
  endtask

  // Partition outputs, per the port list of bpa_part
`define BPA_CHECK_PART(n, p) \
      check_port($sformatf("u_part%0d.pb_ack", n), p.pb_ack, 1); \
      check_port($sformatf("u_part%0d.pb_err", n), p.pb_err, 1); \
      check_port($sformatf("u_part%0d.pb_rdata", n), p.pb_rdata, 32); \
      check_port($sformatf("u_part%0d.rd_sum", n), p.rd_sum, 32); \
      check_port($sformatf("u_part%0d.bist_fail", n), p.bist_fail, 4); \
      check_port($sformatf("u_part%0d.st_state", n), p.st_state, 2); \
      check_port($sformatf("u_part%0d.st_bursts", n), p.st_bursts, 9); \
      check_port($sformatf("u_part%0d.st_nbins_m1", n), p.st_nbins_m1, 10); \
      check_port($sformatf("u_part%0d.st_overrun", n), p.st_overrun, 1); \
      check_port($sformatf("u_part%0d.st_mask_fail", n), p.st_mask_fail, 1); \
      check_port($sformatf("u_part%0d.st_fail_burst", n), p.st_fail_burst, 8); \
      check_port($sformatf("u_part%0d.st_fail_bin", n), p.st_fail_bin, 10); \
      check_port($sformatf("u_part%0d.st_above", n), p.st_above, 11); \
      check_port($sformatf("u_part%0d.st_below", n), p.st_below, 11); \
      check_port($sformatf("u_part%0d.st_ignored", n), p.st_ignored, 16);

  // Output checks at the end of every clk_core cycle. scan_out is left out,
  // because in functional mode it shows the last flop of each chain.
  bit check_core = 1'b0;
  bit check_cfg = 1'b0;
  bit check_tap = 1'b0;
  bit check_data = 1'b0;
  bit check_parts = 1'b0;

  // All three resets from an unknown start, together, then the checks of the
  // three clock domains' ports on. In a netlist run with random flop start
  // values (BPA_START_TOP), the reset pins start at levels drawn from the same
  // seed instead of X: a synchronizer's flops would carry an X from the pin
  // into the reset nets at the first clk_core edges, and gates that reconverge
  // on a known value in silicon keep it through the reset (u_readout.bin[4]
  // takes QN AND NOT QN in reset).
  task automatic reset_from_unknown;
`ifdef BPA_START_TOP
    int pin_seed;
    pin_seed = 1;
    void'($value$plusargs("seed=%d", pin_seed));
    {rst_core_n, rst_cfg_n, trst_n} = 3'($random(pin_seed));
`else
    rst_core_n = 1'bx;
    rst_cfg_n = 1'bx;
    trst_n = 1'bx;
`endif
    #0.5;
    fork
      core_reset();
      cfg_reset();
      tap_reset();
    join
    check_core = 1'b1;
    check_cfg = 1'b1;
    check_tap = 1'b1;
  endtask

  int port_failures = 0;

  task automatic check_port(input string name, input logic [63:0] value, input int width);
    string text;
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    if ($isunknown(value & mask)) begin
      port_failures++;
      text = "";
      for (int b = width - 1; b >= 0; b--)
        text = {text, $sformatf("%b", value[b])};
      error($sformatf("%s expected 0 or 1, seen %0d'b%s", name, width, text), port_failures <= MAX_REPORTS);
    end
  endtask

  always @(negedge clk_core) begin
    if (check_core) begin
      check_port("res_tvalid", res_tvalid, 1);
      check_port("res_tlast", res_tlast, 1);
      check_port("res_tid", res_tid, 2);
      check_port("pwr_ba_req", pwr_ba_req, 1);
    end
    if (check_cfg) begin
      check_port("axi_awready", axi_awready, 1);
      check_port("axi_wready", axi_wready, 1);
      check_port("axi_bvalid", axi_bvalid, 1);
      check_port("axi_bresp", axi_bresp, 2);
      check_port("axi_arready", axi_arready, 1);
      check_port("axi_rvalid", axi_rvalid, 1);
      check_port("axi_rresp", axi_rresp, 2);
      check_port("axi_irq", axi_irq, 1);
    end
    if (check_tap)
      check_port("tdo", tdo, 1);
    if (check_data) begin
      check_port("res_tdata", res_tdata, 64);
      check_port("axi_rdata", axi_rdata, 32);
    end
    if (check_parts) begin
      `BPA_CHECK_PART(0, `BPA_PART0(dut))
      `BPA_CHECK_PART(1, `BPA_PART1(dut))
      `BPA_CHECK_PART(2, `BPA_PART2(dut))
      `BPA_CHECK_PART(3, `BPA_PART3(dut))
    end
  end
