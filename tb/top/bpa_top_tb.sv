`timescale 1ns/1ps

// Top-level testbench of bpa_top
module bpa_top_tb;

  // Register map
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_PWR_CTRL    = 16'h0004;
  localparam logic [15:0] REG_PWR_STATUS  = 16'h0008;
  localparam logic [15:0] REG_PWR_TIMEOUT = 16'h000C;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0014;
  localparam logic [15:0] REG_BIST_CTRL   = 16'h0018;
  localparam logic [15:0] REG_BIST_STATUS = 16'h001C;
  localparam logic [15:0] REG_RD_STATUS   = 16'h0020;

  localparam logic [15:0] CH_CTRL      = 16'h00;
  localparam logic [15:0] CH_STATUS    = 16'h04;
  localparam logic [15:0] CH_CFG_RUN   = 16'h08;
  localparam logic [15:0] CH_CFG_SIZE  = 16'h0C;
  localparam logic [15:0] CH_THR_HI    = 16'h10;
  localparam logic [15:0] CH_THR_LO    = 16'h14;
  localparam logic [15:0] CH_FAIL_INFO = 16'h18;
  localparam logic [15:0] CH_MASK_CNT  = 16'h1C;
  localparam logic [15:0] CH_IGNORED   = 16'h20;
  localparam logic [15:0] CH_COEF      = 16'h40;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Sequencer states in PWR_STATUS
  localparam int PWR_OFF      = 0;
  localparam int PWR_UP_WAIT  = 1;
  localparam int PWR_UP_RESET = 2;
  localparam int PWR_ON       = 3;

  localparam logic [31:0] IDCODE = 32'h1B9A_0001;
  localparam logic [31:0] ID_VALUE = 32'h4250_4101;

  // Plusargs. The test name is a plain vector because Icarus takes no
  // string in $value$plusargs.
  real         period_ns;
  logic [8*16-1:0] test;
  int          seed;

  // Clocks
  logic        clk_core;
  logic        clk_cfg;
  logic        tck;
  real         skew;
  longint      cycle = 0;

  // Ports
  logic [15:0] smp_i [0:3];
  logic [15:0] smp_q [0:3];
  logic        smp_vld [0:3];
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

  bpa_tb_axi u_axi (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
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
    .axi_rready  (axi_rready)
  );

  bpa_tb_stream u_stream (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .res_tid    (res_tid)
  );

  bpa_tb_regulator u_regulator (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pwr_ba_req  (pwr_ba_req),
    .pwr_ba_good (pwr_ba_good)
  );

  bpa_tb_tap u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .trst_n (trst_n)
  );

  // Clocks: clk_cfg toggles with every clk_core rising edge, in the same
  // step, so no delta race separates the two domains
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    skew = period_ns / 8.0;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // tck at 20 ns, at a phase unrelated to clk_core
  initial begin
    tck = 1'b0;
    #(3.217);
    forever begin
      #10.0;
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Errors and finish

  int          errors = 0;
  bit          judged = 0;

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  function automatic int total_errors();
    return errors + u_axi.errors + u_stream.errors + u_regulator.errors + u_tap.errors;
  endfunction

  task automatic finish_run;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk_core)
    if (total_errors() >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end

  task automatic group(input string name);
    $display("[%0t] %s (errors so far %0d)", $realtime, name, total_errors());
  endtask

  // Outputs with no valid qualifier are never unknown once reset has acted
  always @(negedge clk_core)
    if (judged) begin
      if ($isunknown(axi_irq))
        error("axi_irq unknown");
      if ($isunknown(pwr_ba_req))
        error("pwr_ba_req unknown");
      if (rst_core_n === 1'b1 && $isunknown(res_tvalid))
        error("res_tvalid unknown");
    end

  // ------------------------------------------------------------------
  // Time helpers

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(skew);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
    #(skew);
  endtask

  // ------------------------------------------------------------------
  // Register access

  function automatic logic [15:0] ch_reg(input int channel, input logic [15:0] offset);
    return 16'h1000 * (channel + 1) + offset;
  endfunction

  function automatic logic [15:0] mask_addr(input int channel, input int bin);
    return 16'h8000 + 16'h1000 * channel + 4 * bin;
  endfunction

  function automatic logic [15:0] sum_addr(input int channel, input int bin);
    return 16'hC000 + 16'h1000 * channel + 4 * bin;
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [1:0] expected = OKAY);
    u_axi.write(addr, data, expected);
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    u_axi.check(addr, expected, mask, OKAY, what);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    u_axi.read(data, addr, OKAY);
  endtask

  // ------------------------------------------------------------------
  // Interrupts

  logic [9:0]  irq_enable = '0;

  task automatic irq_set_enable(input logic [9:0] enable);
    irq_enable = enable;
    reg_write(REG_IRQ_ENABLE, {22'd0, enable});
  endtask

  // Each task is inlined at every call when Verilator builds the bench. The
  // longer helpers below therefore run in a process of their own, and the
  // task of the same name only hands the job over, to keep the code small.

  // Compares IRQ_STATUS under a mask and the irq level with the bits read
  task automatic irq_check_body(input logic [9:0] expected, input logic [9:0] care, input string what);
    logic [31:0] status;
    reg_read(REG_IRQ_STATUS, status);
    if ((status[9:0] & care) !== (expected & care))
      error($sformatf("IRQ_STATUS %s: expected 0x%03h seen 0x%03h (mask 0x%03h)",
                      what, expected & care, status[9:0] & care, care));
    if (status[31:10] !== 22'd0)
      error($sformatf("IRQ_STATUS reserved bits 0x%08h", status));
    cfg_wait(2);
    if (axi_irq !== |(status[9:0] & irq_enable))
      error($sformatf("axi_irq %s: expected %b seen %b (status 0x%03h enable 0x%03h)",
                      what, |(status[9:0] & irq_enable), axi_irq, status[9:0], irq_enable));
  endtask

  bit          irq_check_go = 0;
  logic [9:0]  irq_check_expected;
  logic [9:0]  irq_check_care;
  string       irq_check_what;

  initial forever begin
    wait (irq_check_go);
    irq_check_body(irq_check_expected, irq_check_care, irq_check_what);
    irq_check_go = 0;
  end

  task automatic irq_check(input logic [9:0] expected, input logic [9:0] care, input string what);
    wait (!irq_check_go);
    irq_check_expected = expected;
    irq_check_care = care;
    irq_check_what = what;
    irq_check_go = 1;
    wait (!irq_check_go);
  endtask

  task automatic irq_clear(input logic [9:0] bits);
    reg_write(REG_IRQ_STATUS, {22'd0, bits});
  endtask

  // ------------------------------------------------------------------
  // Power sequencer

  task automatic read_power(output logic [31:0] status);
    reg_read(REG_PWR_STATUS, status);
  endtask

  task automatic wait_power_state_body(input int state, input int limit, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_power(status);
      reads++;
      if (reads > limit) begin
        error($sformatf("%s: PWR_STATUS state expected %0d, still 0x%03h", what, state, status));
        return;
      end
    end while (status[2:0] !== state[2:0]);
  endtask

  bit          wait_power_state_go = 0;
  int          wait_power_state_state;
  int          wait_power_state_limit;
  string       wait_power_state_what;

  initial forever begin
    wait (wait_power_state_go);
    wait_power_state_body(wait_power_state_state, wait_power_state_limit, wait_power_state_what);
    wait_power_state_go = 0;
  end

  task automatic wait_power_state(input int state, input int limit, input string what);
    wait (!wait_power_state_go);
    wait_power_state_state = state;
    wait_power_state_limit = limit;
    wait_power_state_what = what;
    wait_power_state_go = 1;
    wait (!wait_power_state_go);
  endtask

  task automatic power_up_body(input string what = "power-up");
    logic [31:0] status;
    realtime request_time;
    reg_write(REG_PWR_CTRL, 32'h1);
    request_time = u_axi.b_time;
    wait_power_state(PWR_ON, 400, what);
    if (u_regulator.req_rise_time < u_axi.w_time || u_regulator.req_rise_time > request_time)
      error($sformatf("%s: pwr_ba_req rose at %0t, not between the write (%0t) and its response (%0t)",
                      what, u_regulator.req_rise_time, u_axi.w_time, request_time));
    read_power(status);
    if (status !== 32'h0000_0013)
      error($sformatf("%s: PWR_STATUS expected 0x00000013 seen 0x%08h", what, status));
    if (pwr_ba_req !== 1'b1 || pwr_ba_good !== 1'b1)
      error($sformatf("%s: req %b good %b in ON", what, pwr_ba_req, pwr_ba_good));
  endtask

  bit          power_up_go = 0;
  string       power_up_what;

  initial forever begin
    wait (power_up_go);
    power_up_body(power_up_what);
    power_up_go = 0;
  end

  task automatic power_up(input string what = "power-up");
    wait (!power_up_go);
    power_up_what = what;
    power_up_go = 1;
    wait (!power_up_go);
  endtask

  task automatic power_down_body(input string what = "power-down");
    logic [31:0] status;
    reg_write(REG_PWR_CTRL, 32'h2);
    wait_power_state(PWR_OFF, 400, what);
    if (pwr_ba_req !== 1'b0 || pwr_ba_good !== 1'b0)
      error($sformatf("%s: req %b good %b in OFF", what, pwr_ba_req, pwr_ba_good));
    if (u_regulator.good_fall_time > u_axi.r_time)
      error($sformatf("%s: OFF read at %0t before pwr_ba_good fell at %0t",
                      what, u_axi.r_time, u_regulator.good_fall_time));
    read_power(status);
    if (status !== 32'h0)
      error($sformatf("%s: PWR_STATUS expected 0x00000000 seen 0x%08h", what, status));
  endtask

  bit          power_down_go = 0;
  string       power_down_what;

  initial forever begin
    wait (power_down_go);
    power_down_body(power_down_what);
    power_down_go = 0;
  end

  task automatic power_down(input string what = "power-down");
    wait (!power_down_go);
    power_down_what = what;
    power_down_go = 1;
    wait (!power_down_go);
  endtask

  // ------------------------------------------------------------------
  // Cases from tests/cases/top

  localparam int ENTRIES = 4096;

  // Words of a channel in the case's configuration file
  localparam int W_USED = 0;
  localparam int W_CFG_RUN = 1;
  localparam int W_CFG_SIZE = 2;
  localparam int W_THR_HI = 3;
  localparam int W_THR_LO = 4;
  localparam int W_STATUS = 5;
  localparam int W_FAIL_INFO = 6;
  localparam int W_MASK_CNT = 7;
  localparam int W_IGNORED = 8;
  localparam int W_FRAME = 9;
  localparam int W_DATA_WORDS = 10;
  localparam int W_MASK = 11;
  localparam int W_SUM = 12;
  localparam int W_NBINS = 13;
  localparam int W_CAPTURE = 14;
  localparam int W_END = 15;
  localparam int W_COEF = 16;

  // Coefficients of the built filter, (NTAPS + 1) / 2
  int           ncoef;
  logic [31:0]  design_params [0:1];

  logic [31:0]  case_cfg [0:255];
  logic [159:0] case_smp [0:ENTRIES-1];
  logic [31:0]  case_mask [0:ENTRIES-1];
  logic [31:0]  case_sum [0:ENTRIES-1];

  task automatic load_case(input string name);
    $readmemh({"tests/cases/top/", name, "_cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/top/", name, "_smp.hex"}, case_smp);
    if (case_cfg[3] != 0)
      $readmemh({"tests/cases/top/", name, "_mask.hex"}, case_mask);
    if (case_cfg[4] != 0)
      $readmemh({"tests/cases/top/", name, "_sum.hex"}, case_sum);
    u_stream.load({"tests/cases/top/", name, "_frame.hex"});
    if ($isunknown(case_cfg[0]) || case_cfg[0] == 0)
      error($sformatf("case %s did not load", name));
  endtask

  function automatic logic [31:0] channel_word(input int channel, input int index);
    return case_cfg[32 + 32 * channel + index];
  endfunction

  function automatic bit channel_used(input int channel);
    logic [31:0] word;
    word = channel_word(channel, W_USED);
    return word[0];
  endfunction

  function automatic logic [3:0] used_channels();
    logic [3:0] used;
    for (int channel = 0; channel < 4; channel++)
      used[channel] = channel_used(channel);
    return used;
  endfunction

  function automatic int channel_bins(input int channel);
    return channel_word(channel, W_NBINS);
  endfunction

  // Entries of the timeline: first trigger taken, last sample captured
  function automatic int capture_entry(input int channel);
    return channel_word(channel, W_CAPTURE);
  endfunction

  function automatic int end_entry(input int channel);
    return channel_word(channel, W_END);
  endfunction

  task automatic configure_channel(input int channel, input bit with_mask = 1);
    reg_write(ch_reg(channel, CH_CFG_RUN), channel_word(channel, W_CFG_RUN));
    reg_write(ch_reg(channel, CH_CFG_SIZE), channel_word(channel, W_CFG_SIZE));
    reg_write(ch_reg(channel, CH_THR_HI), channel_word(channel, W_THR_HI));
    reg_write(ch_reg(channel, CH_THR_LO), channel_word(channel, W_THR_LO));
    for (int k = 0; k < ncoef; k++)
      reg_write(ch_reg(channel, CH_COEF + 4 * k), channel_word(channel, W_COEF + k));
    if (with_mask)
      write_mask(channel);
  endtask

  task automatic write_mask(input int channel);
    int start;
    start = channel_word(channel, W_MASK);
    for (int bin = 0; bin < channel_bins(channel); bin++)
      reg_write(mask_addr(channel, bin), case_mask[start + bin]);
  endtask

  task automatic check_mask(input int channel, input int step);
    int start;
    start = channel_word(channel, W_MASK);
    for (int bin = 0; bin < channel_bins(channel); bin += step)
      reg_check(mask_addr(channel, bin), case_mask[start + bin], 32'hFFFF_FFFF,
                $sformatf("mask lane ch%0d bin %0d", channel, bin));
  endtask

  task automatic check_sums(input int channel, input int step, input logic [1:0] expected_resp = OKAY);
    int start;
    logic [31:0] data;
    start = channel_word(channel, W_SUM);
    for (int bin = 0; bin < channel_bins(channel); bin += step) begin
      if (expected_resp == OKAY)
        reg_check(sum_addr(channel, bin), case_sum[start + bin], 32'hFFFF_FFFF,
                  $sformatf("sum ch%0d bin %0d", channel, bin));
      else
        u_axi.read(data, sum_addr(channel, bin), expected_resp);
    end
  endtask

  task automatic configure_case_body(input bit with_mask = 1);
    for (int channel = 0; channel < 4; channel++)
      if (channel_used(channel))
        configure_channel(channel, with_mask);
  endtask

  bit          configure_case_go = 0;
  bit          configure_case_with_mask;

  initial forever begin
    wait (configure_case_go);
    configure_case_body(configure_case_with_mask);
    configure_case_go = 0;
  end

  task automatic configure_case(input bit with_mask = 1);
    wait (!configure_case_go);
    configure_case_with_mask = with_mask;
    configure_case_go = 1;
    wait (!configure_case_go);
  endtask

  task automatic expect_frames(input int channel_mask = 15);
    for (int channel = 0; channel < 4; channel++)
      if (channel_used(channel) && channel_mask[channel])
        u_stream.expect_frame(channel, channel_word(channel, W_FRAME), channel_word(channel, W_DATA_WORDS));
  endtask

  task automatic check_channel_state(input int channel, input int state, input bit locked, input string what);
    reg_check(ch_reg(channel, CH_STATUS), {29'd0, locked, state[1:0]}, 32'h0000_0007,
              $sformatf("ch%0d STATUS %s", channel, what));
  endtask

  task automatic arm(input int channel, input logic [1:0] expected = OKAY);
    reg_write(ch_reg(channel, CH_CTRL), 32'h1, expected);
  endtask

  task automatic abort(input int channel);
    reg_write(ch_reg(channel, CH_CTRL), 32'h2);
  endtask

  // Arms every used channel of the case, then keeps the gap that lets the
  // commands reach the partitions before sample 0
  task automatic arm_case(input int channel_mask = 15);
    for (int channel = 0; channel < 4; channel++)
      if (channel_used(channel) && channel_mask[channel])
        arm(channel);
    for (int channel = 0; channel < 4; channel++)
      if (channel_used(channel) && channel_mask[channel])
        check_channel_state(channel, 1, 1, "after arming");
    core_wait(10);
  endtask

  task automatic check_results_body(input int channel);
    reg_check(ch_reg(channel, CH_STATUS), channel_word(channel, W_STATUS), 32'h01FF_001F,
              $sformatf("ch%0d STATUS after the run", channel));
    reg_check(ch_reg(channel, CH_FAIL_INFO), channel_word(channel, W_FAIL_INFO), 32'hFFFF_FFFF,
              $sformatf("ch%0d FAIL_INFO", channel));
    reg_check(ch_reg(channel, CH_MASK_CNT), channel_word(channel, W_MASK_CNT), 32'hFFFF_FFFF,
              $sformatf("ch%0d MASK_CNT", channel));
    reg_check(ch_reg(channel, CH_IGNORED), channel_word(channel, W_IGNORED), 32'hFFFF_FFFF,
              $sformatf("ch%0d IGNORED", channel));
  endtask

  bit          check_results_go = 0;
  int          check_results_channel;

  initial forever begin
    wait (check_results_go);
    check_results_body(check_results_channel);
    check_results_go = 0;
  end

  task automatic check_results(input int channel);
    wait (!check_results_go);
    check_results_channel = channel;
    check_results_go = 1;
    wait (!check_results_go);
  endtask

  task automatic check_case_results(input int channel_mask = 15);
    for (int channel = 0; channel < 4; channel++)
      if (channel_used(channel) && channel_mask[channel])
        check_results(channel);
  endtask

  // ------------------------------------------------------------------
  // Samples and triggers

  int          entry = 0;
  logic [3:0]  extra_pending = '0;

  task automatic drive_idle_inputs;
    for (int channel = 0; channel < 4; channel++) begin
      smp_vld[channel] = 1'b0;
      smp_i[channel] = '0;
      smp_q[channel] = '0;
    end
    trig_ext = 1'b0;
    trig_slot = 1'b0;
  endtask

  // One clock of the timeline. A pending extra valid goes in the first cycle
  // after its sample, and the design drops it as an overrun.
  task automatic drive_cycle(input logic [3:0] valid, input logic [127:0] data,
                             input logic ext, input logic slot);
    @(posedge clk_core);
    #(skew);
    for (int channel = 0; channel < 4; channel++) begin
      if (extra_pending[channel]) begin
        smp_vld[channel] = 1'b1;
        smp_i[channel] = ~smp_i[channel];
        smp_q[channel] = smp_q[channel] ^ 16'h5A5A;
      end else begin
        smp_vld[channel] = valid[channel];
        smp_i[channel] = data[32 * channel + 16 +: 16];
        smp_q[channel] = data[32 * channel +: 16];
      end
    end
    trig_ext = ext;
    trig_slot = slot;
    extra_pending = '0;
  endtask

  task automatic play_body(input int last);
    logic [159:0] word;
    logic [31:0] control;
    while (entry < last) begin
      word = case_smp[entry];
      control = word[159:128];

      // Soft trigger, kept clear of the samples on both sides
      if (control[11:8] != 0) begin
        drive_cycle('0, '0, 1'b0, 1'b0);
        for (int channel = 0; channel < 4; channel++)
          if (control[8 + channel])
            reg_write(ch_reg(channel, CH_CTRL), 32'h4);
        core_wait(10);
      end

      repeat (control[23:16])
        drive_cycle('0, '0, 1'b0, 1'b0);
      drive_cycle('0, '0, control[6], control[7]);
      drive_cycle(control[3:0], word[127:0], control[4], control[5]);
      extra_pending = control[15:12];
      entry++;
    end
    drive_cycle('0, '0, 1'b0, 1'b0);
  endtask

  bit          play_go = 0;
  int          play_last;

  initial forever begin
    wait (play_go);
    play_body(play_last);
    play_go = 0;
  end

  task automatic play_start(input int last);
    wait (!play_go);
    play_last = last;
    play_go = 1;
  endtask

  task automatic play_wait;
    wait (!play_go);
  endtask

  task automatic play(input int last);
    play_start(last);
    play_wait();
  endtask

  // Plays the flush entries, arms and plays the rest
  task automatic run_case(input int channel_mask = 15, input int last = -1);
    entry = 0;
    play(case_cfg[1]);
    core_wait(40);
    arm_case(channel_mask);
    play(last < 0 ? case_cfg[0] : last);
  endtask

  task automatic wait_frames(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (u_stream.pending() != 0) begin
      core_wait(1);
      waited++;
      if (waited > limit_cycles) begin
        error($sformatf("%s: %0d frames still expected after %0d cycles", what, u_stream.pending(), limit_cycles));
        u_stream.flush();
        return;
      end
    end
  endtask

  // Polls RD_STATUS until the readout is busy with the channel
  task automatic wait_readout(input int channel, input int limit, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(REG_RD_STATUS, status);
      reads++;
      if (reads > limit) begin
        error($sformatf("%s: readout of channel %0d not seen, RD_STATUS 0x%08h", what, channel, status));
        return;
      end
    end while (!(status[0] === 1'b1 && status[2:1] === channel[1:0]));
  endtask

  // The channel is IDLE at once after an abort and unlocks when the frame
  // closes, which must not wait for the stream
  task automatic wait_unlocked(input int channel, input int limit, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(ch_reg(channel, CH_STATUS), status);
      reads++;
      if (status[1:0] !== 2'd0)
        error($sformatf("%s: ch%0d STATUS 0x%08h, expected IDLE", what, channel, status));
      if (reads > limit) begin
        error($sformatf("%s: ch%0d still locked, STATUS 0x%08h", what, channel, status));
        return;
      end
    end while (status[2] !== 1'b0);
  endtask

  task automatic wait_channel_state(input int channel, input int state, input int limit, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(ch_reg(channel, CH_STATUS), status);
      reads++;
      if (reads > limit) begin
        error($sformatf("%s: ch%0d state expected %0d, STATUS 0x%08h", what, channel, state, status));
        return;
      end
    end while (status[1:0] !== state[1:0]);
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic reset_all;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    u_tap.set_trst(1'b0);
    core_wait(20);
    rst_cfg_n = 1'b1;
    u_tap.set_trst(1'b1);
    @(posedge clk_cfg);
    #(skew);
    rst_core_n = 1'b1;
    core_wait(8);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    repeat (cycles) @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b1;
  endtask

  // Workers for steps that overlap the test process. The bench uses no fork,
  // because Verilator loses a fork's join state once it splits a long test
  // process over several C++ functions. A worker's delay is in clk_core
  // cycles, and it clears its go bit when done.
  bit          core_reset_go = 0;
  int          core_reset_cycles;

  initial forever begin
    wait (core_reset_go);
    pulse_core_reset(core_reset_cycles);
    core_reset_go = 0;
  end

  task automatic core_reset_start(input int cycles);
    wait (!core_reset_go);
    core_reset_cycles = cycles;
    core_reset_go = 1;
  endtask

  task automatic core_reset_wait;
    wait (!core_reset_go);
  endtask

  bit          side_read_go = 0;
  int          side_read_delay;
  logic [15:0] side_read_addr;
  logic [31:0] side_read_data;
  logic [1:0]  side_read_resp;

  initial forever begin
    wait (side_read_go);
    if (side_read_delay > 0)
      core_wait(side_read_delay);
    u_axi.read_request(side_read_addr);
    u_axi.read_response(side_read_data, side_read_resp);
    side_read_go = 0;
  end

  task automatic side_read_start(input logic [15:0] addr, input int delay);
    wait (!side_read_go);
    side_read_addr = addr;
    side_read_delay = delay;
    side_read_go = 1;
  endtask

  task automatic side_read_wait(output logic [31:0] data, output logic [1:0] resp);
    wait (!side_read_go);
    data = side_read_data;
    resp = side_read_resp;
  endtask

  bit          side_write_go = 0;
  int          side_write_delay;
  logic [15:0] side_write_addr;
  logic [31:0] side_write_data;
  logic [1:0]  side_write_resp;

  initial forever begin
    wait (side_write_go);
    if (side_write_delay > 0)
      core_wait(side_write_delay);
    u_axi.write_raw(side_write_addr, side_write_data, side_write_resp);
    side_write_go = 0;
  end

  task automatic side_write_start(input logic [15:0] addr, input logic [31:0] data, input int delay);
    wait (!side_write_go);
    side_write_addr = addr;
    side_write_data = data;
    side_write_delay = delay;
    side_write_go = 1;
  endtask

  task automatic side_write_wait(output logic [1:0] resp);
    wait (!side_write_go);
    resp = side_write_resp;
  endtask

  // ------------------------------------------------------------------
  // Workload: four channels of 1,024 bins read out with res_tready high

  task automatic test_workload;
    real per_bin;
    group("workload: power-up");
    power_up();

    group("workload: configuration and masks");
    load_case("workload");
    configure_case();
    for (int channel = 0; channel < 4; channel++)
      check_mask(channel, 61);

    group("workload: capture");
    u_stream.ready_mode = 0;
    u_stream.check_order = 1;
    u_stream.reset_timing();
    expect_frames();
    run_case();

    group("workload: readout");
    wait_frames(30000, "workload");
    if (u_stream.bins_timed != 4096) begin
      error($sformatf("workload: %0d bins timed, expected 4096", u_stream.bins_timed));
    end else begin
      per_bin = real'(u_stream.last_bin_cycle - u_stream.first_bin_cycle) / 4095.0;
      $display("FIGURE readout_cycles_per_bin %.4f", per_bin);
    end

    group("workload: status");
    check_case_results();
    irq_check(10'h03F, 10'h03F, "after the workload");
    reg_check(REG_RD_STATUS, 32'h0000_0400, 32'h0000_FF01, "frames sent");
  endtask

  // ------------------------------------------------------------------
  // Result stream under random backpressure

  task automatic test_stream;
    int frames;
    group("stream: power-up");
    power_up();
    irq_set_enable(10'h3FF);
    irq_check(10'h020, 10'h3FF, "after power-up");
    irq_clear(10'h3FF);
    irq_check(10'h000, 10'h3FF, "after clearing");

    group("stream: first run, tready 40%");
    load_case("stream_a");
    configure_case();
    u_stream.ready_mode = 1;
    u_stream.ready_percent = 40;
    u_axi.ready_delay_max = 3;
    expect_frames();
    run_case();
    wait_frames(40000, "stream_a");
    check_case_results();
    irq_check({6'd1, used_channels()}, 10'h3FF, "after stream_a");
    irq_clear(10'h3FF);

    group("stream: second run, tready 80%, sums");
    load_case("stream_b");
    configure_case();
    u_stream.ready_percent = 80;
    expect_frames();
    run_case();
    wait_frames(40000, "stream_b");
    check_case_results();
    for (int channel = 0; channel < 4; channel++)
      if (channel_used(channel))
        check_sums(channel, 1);

    group("stream: third run, each channel on another trigger source");
    load_case("triggers");
    configure_case();
    u_stream.ready_percent = 60;
    expect_frames();
    run_case();
    wait_frames(40000, "triggers");
    check_case_results();
    for (int channel = 0; channel < 4; channel++)
      check_sums(channel, 1);

    frames = u_stream.frames_received;
    reg_check(REG_RD_STATUS, {16'd0, frames[7:0], 8'd0}, 32'h0000_FF01, "frames sent");
    u_axi.ready_delay_max = 0;
  endtask

  // ------------------------------------------------------------------
  // Power sequencer

  // Returns after the regulator has stamped the edge
  task automatic wait_signal(input int which, input logic value, input int limit, input string what);
    int waited;
    waited = 0;
    while ((which == 0 ? pwr_ba_req : pwr_ba_good) !== value) begin
      core_wait(1);
      waited++;
      if (waited > limit) begin
        error($sformatf("%s: %s not %b after %0d cycles", what, which == 0 ? "pwr_ba_req" : "pwr_ba_good",
                        value, limit));
        return;
      end
    end
    @(negedge clk_core);
    #(skew);
  endtask

  task automatic test_power;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  resp;
    logic [1:0]  resp_read;
    realtime     rise;
    realtime     fall;
    int          slverr_seen;
    int          okay_seen;
    int          high_cycles;

    irq_set_enable(10'h3E0);

    group("power: requests and accesses in OFF");
    reg_write(REG_PWR_CTRL, 32'h2, SLVERR);
    reg_check(REG_PWR_STATUS, 32'h0, 32'hFFFF_FFFF, "after power-down in OFF");
    reg_write(mask_addr(1, 3), 32'h1234_5678, SLVERR);
    u_axi.read(data, mask_addr(1, 3), SLVERR);
    u_axi.read(data, sum_addr(2, 5), SLVERR);
    reg_write(sum_addr(0, 0), 32'h0, SLVERR);
    arm(0, SLVERR);
    check_channel_state(0, 0, 0, "after arming in OFF");

    group("power: four-phase power-up");
    u_regulator.up_delay = 40;
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_signal(0, 1'b1, 20, "power-up");
    reg_check(REG_PWR_STATUS, 32'h1, 32'hFFFF_FFFF, "UP_WAIT");
    reg_write(REG_PWR_CTRL, 32'h1, SLVERR);
    reg_write(REG_PWR_CTRL, 32'h2, SLVERR);
    wait_signal(1, 1'b1, 80, "power-up");
    rise = u_regulator.good_rise_time;
    reg_write(REG_PWR_CTRL, 32'h1, SLVERR);
    do begin
      read_power(status);
      if (status[2:0] == PWR_ON && u_axi.r_time < rise + 16.0 * period_ns)
        error($sformatf("ON read %0.1f cycles after pwr_ba_good rose, UP_RESET takes 16",
                        (u_axi.r_time - rise) / period_ns));
      if (status[2:0] != PWR_ON && status[2:0] != PWR_UP_RESET && status[2:0] != PWR_UP_WAIT)
        error($sformatf("state %0d during power-up", status[2:0]));
    end while (status[2:0] != PWR_ON && u_axi.ar_time < rise + 60.0 * period_ns);
    if (status !== 32'h13)
      error($sformatf("PWR_STATUS after power-up: expected 0x00000013 seen 0x%08h", status));
    irq_check(10'h020, 10'h3E0, "power-up done");
    irq_clear(10'h3FF);

    group("power: power-down with a slow discharge");
    u_regulator.up_delay = 6;
    u_regulator.down_delay = 60;
    reg_write(REG_PWR_CTRL, 32'h2);
    wait_signal(0, 1'b0, 30, "power-down");
    read_power(status);
    if (status !== 32'h15)
      error($sformatf("PWR_STATUS in DOWN_WAIT: expected 0x00000015 seen 0x%08h", status));
    reg_write(REG_PWR_CTRL, 32'h1, SLVERR);
    reg_write(REG_PWR_CTRL, 32'h2, SLVERR);
    wait_power_state(PWR_OFF, 100, "slow discharge");
    if (u_axi.r_time < u_regulator.good_fall_time)
      error("OFF seen before pwr_ba_good fell");
    reg_check(REG_PWR_STATUS, 32'h0, 32'hFFFF_FFFF, "OFF");
    irq_check(10'h040, 10'h3E0, "power-down done");
    irq_clear(10'h3FF);

    group("power: power-up writes between the request and power-good falling");
    u_regulator.up_delay = 4;
    u_regulator.down_delay = 24;
    slverr_seen = 0;
    okay_seen = 0;
    for (int offset = 0; offset <= 36; offset++) begin
      read_power(status);
      if (status[2:0] != PWR_ON)
        power_up($sformatf("sweep %0d", offset));
      reg_write(REG_PWR_CTRL, 32'h2);
      wait_signal(0, 1'b0, 30, "sweep power-down");
      fall = u_regulator.req_fall_time;
      core_wait(offset);
      u_axi.write_raw(REG_PWR_CTRL, 32'h1, resp);
      if (u_regulator.good_fall_time < fall || u_regulator.good_fall_time > u_axi.b_time) begin
        if (resp !== SLVERR)
          error($sformatf("sweep %0d: power-up before pwr_ba_good fell answered %b, expected SLVERR", offset, resp));
      end else if (u_axi.w_time > u_regulator.good_fall_time + 8.0 * period_ns) begin
        if (resp !== OKAY)
          error($sformatf("sweep %0d: power-up %0.1f cycles after pwr_ba_good fell answered %b, expected OKAY",
                          offset, (u_axi.w_time - u_regulator.good_fall_time) / period_ns, resp));
      end
      if (resp === OKAY) begin
        okay_seen++;
        wait_power_state(PWR_ON, 100, $sformatf("sweep %0d", offset));
        reg_check(REG_PWR_STATUS, 32'h13, 32'hFFFF_FFFF, $sformatf("sweep %0d ON", offset));
      end else begin
        slverr_seen++;
        wait_power_state(PWR_OFF, 100, $sformatf("sweep %0d", offset));
        core_wait(20);
        if (pwr_ba_req !== 1'b0)
          error($sformatf("sweep %0d: pwr_ba_req rose after a refused power-up", offset));
        reg_check(REG_PWR_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("sweep %0d OFF", offset));
      end
    end
    $display("power-up writes in the discharge: %0d refused, %0d accepted", slverr_seen, okay_seen);
    if (slverr_seen == 0 || okay_seen == 0)
      error($sformatf("sweep did not cross the window: %0d refused, %0d accepted", slverr_seen, okay_seen));
    read_power(status);
    if (status[2:0] != PWR_OFF)
      power_down("after the sweep");

    group("power: power-up timeout");
    irq_clear(10'h3FF);
    reg_write(REG_PWR_TIMEOUT, 32'h2);
    u_regulator.up_delay = 0;
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_signal(0, 1'b1, 20, "power-up timeout");
    rise = u_regulator.req_rise_time;
    read_power(status);
    if (status !== 32'h1)
      error($sformatf("PWR_STATUS before the timeout: expected 0x00000001 seen 0x%08h", status));
    wait_signal(0, 1'b0, 100, "power-up timeout");
    high_cycles = int'((u_regulator.req_fall_time - rise) / period_ns + 0.5);
    if (high_cycles < 32 || high_cycles > 36)
      error($sformatf("pwr_ba_req high for %0d cycles with PWR_TIMEOUT 2, expected 32 to 36", high_cycles));
    wait_power_state(PWR_OFF, 50, "after the power-up timeout");
    reg_check(REG_PWR_STATUS, 32'h100, 32'hFFFF_FFFF, "after the power-up timeout");
    irq_check(10'h080, 10'h3A0, "power-up timeout");
    irq_clear(10'h3FF);

    group("power: power-down timeout");
    u_regulator.up_delay = 4;
    power_up("power-up clears the error");
    u_regulator.down_delay = 0;
    reg_write(REG_PWR_CTRL, 32'h2);
    wait_signal(0, 1'b0, 30, "power-down timeout");
    fall = u_regulator.req_fall_time;
    do begin
      read_power(status);
      if (status[8] === 1'b1 && u_axi.r_time < fall + 31.0 * period_ns)
        error($sformatf("timeout flag %0.1f cycles after the request fell, limit 32",
                        (u_axi.r_time - fall) / period_ns));
    end while (status[8] !== 1'b1 && u_axi.ar_time < fall + 200.0 * period_ns);
    if (status !== 32'h115)
      error($sformatf("PWR_STATUS after the power-down timeout: expected 0x00000115 seen 0x%08h", status));
    core_wait(100);
    reg_check(REG_PWR_STATUS, 32'h115, 32'hFFFF_FFFF, "staying in DOWN_WAIT");
    if (pwr_ba_req !== 1'b0)
      error("pwr_ba_req high in DOWN_WAIT");
    irq_check(10'h080, 10'h380, "power-down timeout");
    u_regulator.set_good(1'b0);
    wait_power_state(PWR_OFF, 50, "late discharge");
    reg_check(REG_PWR_STATUS, 32'h100, 32'hFFFF_FFFF, "OFF after a late discharge");
    reg_write(REG_PWR_TIMEOUT, 32'hFFFF);
    u_regulator.down_delay = 8;
    irq_clear(10'h3FF);

    group("power: sum read outstanding at power-down");
    power_up();
    load_case("power");
    configure_case();
    expect_frames(4'b0010);
    run_case(4'b0010);
    wait_frames(5000, "power case, channel 1");
    check_results(1);
    check_sums(1, 5);
    u_axi.read_request(sum_addr(1, 3));
    u_axi.read_response_start();
    u_axi.write_request(REG_PWR_CTRL, 32'h2);
    u_axi.write_response(resp);
    u_axi.read_response_wait(data, resp_read);
    if (resp_read !== OKAY || data !== case_sum[channel_word(1, W_SUM) + 3])
      error($sformatf("sum read across power-down: expected OKAY 0x%08h seen %b 0x%08h",
                      case_sum[channel_word(1, W_SUM) + 3], resp_read, data));
    if (resp !== OKAY)
      error($sformatf("power-down behind a sum read answered %b", resp));
    wait_power_state(PWR_OFF, 100, "power-down behind a sum read");

    group("power: mask write outstanding at power-down");
    power_up();
    u_axi.write_request(mask_addr(2, 7), 32'h00FF_0010);
    u_axi.write_request_start(REG_PWR_CTRL, 32'h2);
    u_axi.write_response(resp_read);
    u_axi.write_response(resp);
    u_axi.write_request_wait();
    if (resp_read !== OKAY)
      error($sformatf("mask write across power-down answered %b, expected OKAY", resp_read));
    if (resp !== OKAY)
      error($sformatf("power-down behind a mask write answered %b", resp));
    wait_power_state(PWR_OFF, 100, "power-down behind a mask write");

    group("power: mask read and power-down presented together");
    power_up();
    reg_write(mask_addr(3, 9), 32'h0ABC_0123);
    u_axi.write_request_start(REG_PWR_CTRL, 32'h2);
    u_axi.read_request(mask_addr(3, 9));
    u_axi.write_request_wait();
    u_axi.read_response_start();
    u_axi.write_response(resp);
    u_axi.read_response_wait(data, resp_read);
    if (resp !== OKAY || resp_read !== SLVERR)
      error($sformatf("power-down with a mask read: write %b read %b, expected OKAY then SLVERR", resp, resp_read));
    wait_power_state(PWR_OFF, 100, "power-down with a mask read");
    irq_clear(10'h3FF);

    group("power: planned power-down during a readout frame");
    power_up();
    configure_case();
    u_stream.expect_frame(0, channel_word(0, W_FRAME), channel_word(0, W_DATA_WORDS), 1);
    run_case(4'b0001);
    wait_readout(0, 400, "planned power-down");
    reg_write(REG_PWR_CTRL, 32'h2);
    wait_power_state(PWR_OFF, 200, "power-down during readout");
    wait_frames(2000, "frame ended by power-down");
    if (u_stream.early_words[0] >= channel_word(0, W_DATA_WORDS))
      error($sformatf("frame ended by power-down holds all %0d data words", u_stream.early_words[0]));
    $display("frame ended by power-down after %0d of %0d data words", u_stream.early_words[0], channel_word(0, W_DATA_WORDS));
    check_channel_state(0, 0, 0, "after power-down");
    irq_check(10'h050, 10'h3D0, "power-down during readout");
    irq_clear(10'h3FF);

    group("power: unplanned loss during a readout frame");
    power_up();
    configure_case();
    u_stream.expect_frame(0, channel_word(0, W_FRAME), channel_word(0, W_DATA_WORDS), 2);
    run_case(4'b0001);
    wait_readout(0, 400, "loss");
    u_regulator.loss(10);
    wait_signal(0, 1'b0, 10, "loss");
    wait_power_state(PWR_OFF, 200, "after the loss");
    wait_frames(2000, "frame ended by the loss");
    $display("frame ended by the loss after %0d of %0d data words", u_stream.early_words[0], channel_word(0, W_DATA_WORDS));
    reg_check(REG_PWR_STATUS, 32'h200, 32'hFFFF_FFFF, "loss flag");
    irq_check(10'h110, 10'h390, "power loss");
    check_channel_state(0, 0, 0, "after the loss");
    irq_clear(10'h3FF);

    group("power: short loss that recovers");
    power_up("power-up clears the loss flag");
    u_regulator.down_delay = 20;
    u_regulator.glitch(0.2);
    wait_signal(0, 1'b0, 12, "glitch");
    do begin
      read_power(status);
      if (status[2:0] == PWR_ON)
        error("ON again after a short loss without a power-up request");
    end while (status[2:0] != PWR_OFF && u_axi.ar_time < u_regulator.req_fall_time + 300.0 * period_ns);
    if (status !== 32'h200)
      error($sformatf("PWR_STATUS after a short loss: expected 0x00000200 seen 0x%08h", status));
    core_wait(60);
    if (pwr_ba_req !== 1'b0)
      error("pwr_ba_req rose again after a short loss");
    irq_check(10'h100, 10'h380, "short loss");
    irq_clear(10'h3FF);

    group("power: loss of two cycles");
    power_up();
    u_regulator.loss(2);
    wait_signal(0, 1'b0, 12, "two-cycle loss");
    wait_power_state(PWR_OFF, 200, "after a two-cycle loss");
    reg_check(REG_PWR_STATUS, 32'h200, 32'hFFFF_FFFF, "after a two-cycle loss");

    group("power: normal power-up after the losses");
    u_regulator.down_delay = 8;
    power_up();
    reg_write(mask_addr(1, 100), 32'h7777_1111);
    reg_check(mask_addr(1, 100), 32'h7777_1111, 32'hFFFF_FFFF, "mask after recovery");
    power_down();
  endtask

  // ------------------------------------------------------------------
  // Locking and configuration

  // Every configuration write of a locked channel is refused and changes nothing
  task automatic check_locked(input int channel, input string what);
    logic [31:0] data;
    reg_write(ch_reg(channel, CH_CFG_RUN), ~channel_word(channel, W_CFG_RUN), SLVERR);
    reg_write(ch_reg(channel, CH_CFG_SIZE), ~channel_word(channel, W_CFG_SIZE), SLVERR);
    reg_write(ch_reg(channel, CH_THR_HI), ~channel_word(channel, W_THR_HI), SLVERR);
    reg_write(ch_reg(channel, CH_THR_LO), ~channel_word(channel, W_THR_LO), SLVERR);
    reg_write(ch_reg(channel, CH_COEF), ~channel_word(channel, W_COEF), SLVERR);
    reg_write(ch_reg(channel, CH_COEF + 4 * (ncoef - 1)), ~channel_word(channel, W_COEF + ncoef - 1), SLVERR);
    reg_check(ch_reg(channel, CH_CFG_RUN), channel_word(channel, W_CFG_RUN), 32'hFFFF_FFFF, {what, " CFG_RUN"});
    reg_check(ch_reg(channel, CH_CFG_SIZE), channel_word(channel, W_CFG_SIZE), 32'hFFFF_FFFF, {what, " CFG_SIZE"});
    reg_check(ch_reg(channel, CH_THR_HI), channel_word(channel, W_THR_HI), 32'hFFFF_FFFF, {what, " THR_HI"});
    reg_check(ch_reg(channel, CH_THR_LO), channel_word(channel, W_THR_LO), 32'hFFFF_FFFF, {what, " THR_LO"});
    reg_check(ch_reg(channel, CH_COEF), channel_word(channel, W_COEF), 32'hFFFF_FFFF, {what, " COEF 0"});
    reg_check(ch_reg(channel, CH_COEF + 4 * (ncoef - 1)), channel_word(channel, W_COEF + ncoef - 1), 32'hFFFF_FFFF,
              {what, " last COEF"});
    arm(channel, SLVERR);
    reg_write(sum_addr(channel, 1), 32'h1, SLVERR);
  endtask

  // Mask and sum accesses are refused while a run is armed or capturing
  task automatic check_bus_refused(input int channel);
    logic [31:0] data;
    reg_write(mask_addr(channel, 2), 32'hFFFF_0000, SLVERR);
    u_axi.read(data, mask_addr(channel, 2), SLVERR);
    u_axi.read(data, sum_addr(channel, 2), SLVERR);
  endtask

  task automatic test_config;
    logic [31:0] data;
    int mask_start;

    group("config: power-up and writes in IDLE");
    power_up();
    load_case("config");
    configure_case();
    for (int channel = 0; channel < 4; channel++)
      check_channel_state(channel, 0, 0, "IDLE");
    reg_check(ch_reg(0, CH_CFG_SIZE), channel_word(0, W_CFG_SIZE), 32'hFFFF_FFFF, "written in IDLE");

    group("config: ARMED");
    u_stream.ready_mode = 2;
    u_stream.expect_frame(2, channel_word(2, W_FRAME), channel_word(2, W_DATA_WORDS));
    u_stream.expect_frame(3, channel_word(3, W_FRAME), channel_word(3, W_DATA_WORDS));
    u_stream.expect_frame(0, channel_word(0, W_FRAME), channel_word(0, W_DATA_WORDS));
    entry = 0;
    play(case_cfg[1]);
    core_wait(40);
    arm_case();
    check_locked(0, "ARMED");
    for (int channel = 0; channel < 4; channel++)
      check_bus_refused(channel);
    reg_write(ch_reg(0, CH_CTRL), 32'h4);

    group("config: CAPTURE");
    play(capture_entry(0) + 8);
    check_channel_state(0, 2, 1, "CAPTURE");
    check_locked(0, "CAPTURE");
    check_bus_refused(0);

    group("config: abort in CAPTURE");
    check_channel_state(1, 2, 1, "CAPTURE");
    check_bus_refused(1);
    abort(1);
    check_channel_state(1, 0, 0, "after abort in CAPTURE");
    reg_write(ch_reg(1, CH_THR_HI), channel_word(1, W_THR_HI));

    group("config: rst_cfg_n alone in mid-capture");
    play_start(end_entry(0) - 20);
    cfg_wait(30);
    pulse_cfg_reset(8);
    play_wait();
    reg_check(ch_reg(0, CH_CFG_RUN), 32'h0, 32'hFFFF_FFFF, "CFG_RUN after rst_cfg_n");
    reg_check(ch_reg(0, CH_CFG_SIZE), 32'h0, 32'hFFFF_FFFF, "CFG_SIZE after rst_cfg_n");
    reg_check(REG_PWR_TIMEOUT, 32'hFFFF, 32'hFFFF_FFFF, "PWR_TIMEOUT after rst_cfg_n");
    reg_check(REG_PWR_STATUS, 32'h13, 32'hFFFF_FFFF, "power stays on through rst_cfg_n");
    irq_enable = '0;
    play(case_cfg[0]);

    group("config: DONE waiting for the readout");
    wait_channel_state(0, 3, 100, "DONE");
    check_mask(0, 37);
    check_sums(0, 23);
    reg_write(sum_addr(0, 1), 32'h1, SLVERR);

    group("config: readout");
    u_stream.ready_mode = 0;
    wait_readout(0, 400, "config readout");
    u_axi.read(data, sum_addr(0, 5), SLVERR);
    wait_frames(5000, "config pass 1");
    check_channel_state(0, 0, 0, "after the readout");
    check_case_results(4'b1101);
    reg_write(ch_reg(0, CH_THR_LO), channel_word(0, W_THR_LO));

    group("config: abort in ARMED, IDLE and DONE");
    configure_case(0);
    u_stream.ready_mode = 2;
    u_stream.expect_frame(2, channel_word(2, W_FRAME), channel_word(2, W_DATA_WORDS));
    u_stream.expect_frame(3, channel_word(3, W_FRAME), channel_word(3, W_DATA_WORDS), 3);
    entry = 0;
    play(case_cfg[1]);
    core_wait(40);
    arm_case();
    abort(1);
    check_channel_state(1, 0, 0, "after abort in ARMED");
    reg_write(ch_reg(1, CH_THR_HI), channel_word(1, W_THR_HI));
    abort(1);
    check_channel_state(1, 0, 0, "after abort in IDLE");
    play(end_entry(3) + 2);
    wait_readout(3, 400, "abort during readout");
    u_axi.read(data, sum_addr(3, 5), SLVERR);
    reg_write(ch_reg(3, CH_THR_LO), 32'h0, SLVERR);
    abort(3);
    wait_unlocked(3, 40, "after abort during its readout");
    play(case_cfg[0]);
    wait_channel_state(0, 3, 100, "DONE before abort");
    check_locked(0, "DONE");
    abort(0);
    wait_unlocked(0, 40, "after abort in DONE");
    reg_write(ch_reg(0, CH_CFG_RUN), channel_word(0, W_CFG_RUN));
    u_stream.ready_mode = 0;
    wait_frames(5000, "config pass 2");
    core_wait(400);
    check_channel_state(0, 0, 0, "no readout after abort in DONE");

    group("config: power-down unlocks");
    arm(1);
    check_channel_state(1, 1, 1, "armed before power-down");
    power_down();
    check_channel_state(1, 0, 0, "after power-down");
    reg_write(ch_reg(1, CH_CFG_SIZE), channel_word(1, W_CFG_SIZE));
    arm(1, SLVERR);
    power_up();

    group("config: rst_core_n unlocks");
    arm(1);
    check_channel_state(1, 1, 1, "armed before rst_core_n");
    pulse_core_reset(16);
    core_wait(4);
    check_channel_state(1, 0, 0, "after rst_core_n");
    reg_write(ch_reg(1, CH_CFG_SIZE), channel_word(1, W_CFG_SIZE));
    reg_check(REG_PWR_STATUS, 32'h0, 32'h0000_0007, "OFF after rst_core_n");
    arm(1, SLVERR);
    check_channel_state(1, 0, 0, "arm refused while off");
  endtask

  // ------------------------------------------------------------------
  // Memory BIST and partition access after power-up

  task automatic wait_bist(input int limit, input string what, output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      reads++;
      if (reads > limit) begin
        error($sformatf("%s: BIST not done, BIST_STATUS 0x%08h", what, status));
        return;
      end
    end while (status[22] !== 1'b1);
  endtask

  task automatic start_bist(input string what);
    logic [31:0] status;
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_read(REG_BIST_STATUS, status);
    if (status[23] !== 1'b1 || status[22] !== 1'b0)
      error($sformatf("%s: BIST_STATUS after start 0x%08h, expected busy and not done", what, status));
  endtask

  task automatic test_bist;
    logic [31:0] status;
    logic [31:0] data;

    group("bist: VDD_BA off");
    irq_set_enable(10'h200);
    reg_check(REG_BIST_STATUS, 32'h0, 32'h00C3_FFFF, "BIST_STATUS at reset");
    start_bist("VDD_BA off");
    wait_bist(2000, "VDD_BA off", status);
    if (status !== 32'h007C_0000)
      error($sformatf("BIST with VDD_BA off: expected 0x007C0000 seen 0x%08h", status));
    irq_check(10'h200, 10'h200, "BIST done");
    irq_clear(10'h3FF);

    group("bist: mask access of idle channels after power-up");
    power_up();
    for (int channel = 0; channel < 4; channel++) begin
      reg_check(ch_reg(channel, CH_STATUS), 32'h0, 32'hFFFF_FFFF, "STATUS after power-up");
      reg_check(ch_reg(channel, CH_FAIL_INFO), 32'h0, 32'hFFFF_FFFF, "FAIL_INFO after power-up");
      reg_check(ch_reg(channel, CH_MASK_CNT), 32'h0, 32'hFFFF_FFFF, "MASK_CNT after power-up");
      reg_check(ch_reg(channel, CH_IGNORED), 32'h0, 32'hFFFF_FFFF, "IGNORED after power-up");
    end
    for (int channel = 0; channel < 4; channel++) begin
      reg_write(mask_addr(channel, 37 * channel + 1), 32'h1357_2468 + channel);
      reg_write(mask_addr(channel, 1023 - channel), 32'hFEDC_0000 + channel);
    end
    for (int channel = 0; channel < 4; channel++) begin
      reg_check(mask_addr(channel, 37 * channel + 1), 32'h1357_2468 + channel, 32'hFFFF_FFFF, "idle mask lane");
      reg_check(mask_addr(channel, 1023 - channel), 32'hFEDC_0000 + channel, 32'hFFFF_FFFF, "idle mask lane");
    end

    group("bist: all 18 SRAMs");
    irq_clear(10'h3FF);
    start_bist("VDD_BA on");
    reg_write(REG_BIST_CTRL, 32'h1, SLVERR);
    arm(0, SLVERR);
    reg_write(mask_addr(0, 1), 32'h0, SLVERR);
    u_axi.read(data, mask_addr(0, 1), SLVERR);
    u_axi.read(data, sum_addr(3, 1), SLVERR);
    check_channel_state(0, 0, 0, "arm refused during BIST");
    irq_check(10'h000, 10'h200, "BIST running");
    wait_bist(2000, "VDD_BA on", status);
    if (status !== 32'h0040_0000)
      error($sformatf("BIST with VDD_BA on: expected 0x00400000 seen 0x%08h", status));
    irq_check(10'h200, 10'h200, "BIST done");
    irq_clear(10'h3FF);

    group("bist: refused while a channel is armed");
    arm(2);
    reg_write(REG_BIST_CTRL, 32'h1, SLVERR);
    reg_check(REG_BIST_STATUS, 32'h0040_0000, 32'h00C0_0000, "BIST refused");
    abort(2);
    check_channel_state(2, 0, 0, "abort");

    group("bist: refused while a channel captures");
    load_case("short");
    configure_case();
    u_stream.ready_mode = 2;
    expect_frames(4'b0001);
    run_case(4'b0001, capture_entry(0) + 2);
    core_wait(40);
    check_channel_state(0, 2, 1, "CAPTURE before BIST_CTRL");
    reg_write(REG_BIST_CTRL, 32'h1, SLVERR);
    reg_check(REG_BIST_STATUS, 32'h0040_0000, 32'h00C0_0000, "BIST refused in CAPTURE");
    play(case_cfg[0]);

    group("bist: refused while the stream is busy");
    wait_channel_state(0, 0, 100, "short run read out");
    if (res_tvalid !== 1'b1)
      error("stream not holding a word while tready is low");
    reg_write(REG_BIST_CTRL, 32'h1, SLVERR);
    u_stream.ready_mode = 0;
    wait_frames(2000, "short");
    check_results(0);
    core_wait(10);
    start_bist("after the stream");
    wait_bist(2000, "after the stream", status);
    if (status !== 32'h0040_0000)
      error($sformatf("second BIST: expected 0x00400000 seen 0x%08h", status));

    group("bist: rst_core_n alone with every channel idle");
    u_regulator.down_delay = 300;
    pulse_core_reset(16);
    core_wait(40);
    reg_check(REG_PWR_STATUS, 32'h0, 32'h0000_0007, "OFF after rst_core_n");
    for (int channel = 0; channel < 4; channel++)
      reg_check(ch_reg(channel, CH_STATUS), 32'h0, 32'h01FF_001F, "STATUS after rst_core_n");

    // The rail is still discharging, so a power-up is refused until power-good falls
    if (pwr_ba_good !== 1'b1)
      error("power-good fell too early for the discharge check");
    reg_write(REG_PWR_CTRL, 32'h1, SLVERR);
    reg_check(REG_PWR_STATUS, 32'h0, 32'h0000_0007, "OFF after a power-up during the discharge");
    wait_signal(1, 1'b0, 400, "discharge after rst_core_n");
    u_regulator.down_delay = 6;
    power_up("after rst_core_n");
    reg_write(mask_addr(3, 511), 32'h0102_0304);
    reg_check(mask_addr(3, 511), 32'h0102_0304, 32'hFFFF_FFFF, "mask after rst_core_n");
  endtask

  // ------------------------------------------------------------------
  // Test access port

  task automatic check_bypass(input string what);
    logic [63:0] data;
    u_tap.shift_dr(12, 64'hB3D, data);
    if (data[11:0] !== 12'h67A)
      error($sformatf("%s: BYPASS shift of 0xB3D expected 0x67A seen 0x%03h", what, data[11:0]));
  endtask

  task automatic check_idcode(input string what);
    logic [63:0] data;
    u_tap.shift_dr(36, 64'hA_0000_0000, data);
    if (data[35:0] !== {4'h0, IDCODE})
      error($sformatf("%s: IDCODE shift expected 0x%09h seen 0x%09h", what, {4'h0, IDCODE}, data[35:0]));
  endtask

  task automatic test_tap;
    logic [3:0]  captured;
    logic [63:0] data;
    logic [31:0] status;
    logic [3:0]  unused_codes [0:11];
    int          polls;

    group("tap: IDCODE after trst_n");
    u_tap.leave_reset();
    check_idcode("after trst_n");

    group("tap: instruction capture and BYPASS");
    u_tap.shift_ir(4'b1111, captured);
    if (captured !== 4'b0001)
      error($sformatf("Capture-IR expected 0001 seen %b", captured));
    check_bypass("BYPASS");

    group("tap: unused opcodes");
    unused_codes = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110,
                     4'b0111, 4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    for (int k = 0; k < 12; k++) begin
      u_tap.shift_ir(unused_codes[k], captured);
      check_bypass($sformatf("opcode %b", unused_codes[k]));
    end
    u_tap.shift_ir(4'b0001, captured);
    check_idcode("IDCODE instruction");

    group("tap: MBIST_STATUS and MBIST_CTRL");
    power_up();
    u_tap.shift_ir(4'b1001, captured);
    u_tap.shift_dr(24, 64'h0, data);
    reg_read(REG_BIST_STATUS, status);
    if (data[23:0] !== status[23:0])
      error($sformatf("MBIST_STATUS expected 0x%06h seen 0x%06h", status[23:0], data[23:0]));
    u_tap.shift_ir(4'b1000, captured);
    u_tap.shift_dr(1, 64'h0, data);
    u_tap.idle(4);
    reg_check(REG_BIST_STATUS, 32'h0, 32'h00C0_0000, "MBIST_CTRL with 0");
    u_tap.shift_dr(1, 64'h1, data);
    u_tap.idle(2);
    reg_check(REG_BIST_STATUS, 32'h0080_0000, 32'h00C0_0000, "MBIST_CTRL with 1");

    group("tap: trst_n alone during BIST");
    u_tap.pulse_trst(2);
    reg_check(REG_BIST_STATUS, 32'h0080_0000, 32'h00C0_0000, "BIST goes on through trst_n");
    u_tap.leave_reset();
    check_idcode("after trst_n in Run-Test/Idle");
    wait_bist(2000, "TAP BIST", status);
    if (status !== 32'h0040_0000)
      error($sformatf("TAP BIST: expected 0x00400000 seen 0x%08h", status));
    u_tap.shift_ir(4'b1001, captured);
    u_tap.shift_dr(24, 64'h0, data);
    if (data[23:0] !== status[23:0])
      error($sformatf("MBIST_STATUS after BIST expected 0x%06h seen 0x%06h", status[23:0], data[23:0]));

    group("tap: trst_n alone in Shift-DR");
    u_tap.shift_ir(4'b1111, captured);
    u_tap.step(1'b1);
    u_tap.step(1'b0);
    u_tap.step(1'b0);
    for (int k = 0; k < 5; k++)
      u_tap.step(1'b0);
    u_tap.pulse_trst(2);
    u_tap.leave_reset();
    check_idcode("after trst_n in Shift-DR");

    group("tap: Test-Logic-Reset by TMS");
    u_tap.shift_ir(4'b1111, captured);
    u_tap.reset_by_tms();
    check_idcode("after TMS reset");

    group("tap: shifts through Pause-IR and Pause-DR");
    u_tap.shift_paused(1, 4, 2, 64'hF, data);
    if (data[3:0] !== 4'b0001)
      error($sformatf("Capture-IR through Pause-IR expected 0001 seen %b", data[3:0]));
    check_bypass("BYPASS loaded through Pause-IR");
    u_tap.shift_ir(4'b0001, captured);
    u_tap.shift_paused(0, 36, 20, 64'hA_0000_0000, data);
    if (data[35:0] !== {4'h0, IDCODE})
      error($sformatf("IDCODE through Pause-DR expected 0x%09h seen 0x%09h", {4'h0, IDCODE}, data[35:0]));

    // The abort follows the Update-DR at once, so a start request that
    // outlived its refusal would begin a BIST run here
    group("tap: MBIST_CTRL refused while a channel is armed");
    arm(2);
    check_channel_state(2, 1, 1, "armed before MBIST_CTRL");
    reg_read(REG_BIST_STATUS, status);
    u_tap.shift_ir(4'b1000, captured);
    u_tap.shift_dr(1, 64'h1, data);
    abort(2);
    check_channel_state(2, 0, 0, "abort after MBIST_CTRL");
    core_wait(200);
    reg_check(REG_BIST_STATUS, status, 32'h00FF_FFFF, "BIST_STATUS after a refused MBIST_CTRL");

    // test_mode changes while tck and clk_core are both low, so the clock
    // muxes make no short pulse
    group("tap: BIST on tck in test mode");
    @(negedge tck);
    @(negedge clk_core);
    test_mode = 1'b1;
    u_tap.shift_ir(4'b1000, captured);
    u_tap.shift_dr(1, 64'h1, data);
    u_tap.shift_ir(4'b1001, captured);
    polls = 0;
    do begin
      u_tap.shift_dr(24, 64'h0, data);
      polls++;
      if (polls == 1 && data[23] !== 1'b1)
        error($sformatf("MBIST_STATUS in test mode after the start: expected busy, seen 0x%06h", data[23:0]));
    end while (data[22] !== 1'b1 && polls < 200);
    if (data[23:0] !== 24'h40_0000)
      error($sformatf("MBIST_STATUS in test mode after %0d reads: expected 0x400000 seen 0x%06h", polls, data[23:0]));
    @(negedge tck);
    @(negedge clk_core);
    test_mode = 1'b0;
  endtask

  // tdo changes on the falling edge of tck only
  always @(tdo)
    if (judged && trst_n === 1'b1 && tck === 1'b1 && $realtime > 100.0)
      error($sformatf("tdo changed to %b while tck is high", tdo));

  // ------------------------------------------------------------------
  // Register map

  // Random patterns. L of CFG_RUN (mask 0x003F0F08) stores values above 8 as 8.
  task automatic check_rw(input logic [15:0] addr, input logic [31:0] mask, input string what);
    logic [31:0] pattern;
    logic [31:0] expected;
    reg_write(addr, 32'hFFFF_FFFF);
    reg_check(addr, mask, 32'hFFFF_FFFF, {what, " all ones"});
    repeat (2) begin
      pattern = u_axi.next_random();
      expected = pattern & mask;
      if (mask == 32'h003F_0F08)
        expected[3:0] = pattern[3:0] > 8 ? 4'd8 : pattern[3:0];
      reg_write(addr, pattern);
      reg_check(addr, expected, 32'hFFFF_FFFF, {what, " pattern"});
    end
    reg_write(addr, 32'h0);
    reg_check(addr, 32'h0, 32'hFFFF_FFFF, {what, " zero"});
  endtask

  // Read-only registers ignore writes, answered with OKAY or SLVERR
  task automatic check_ro_write(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [1:0] resp;
    u_axi.write_raw(addr, 32'hFFFF_FFFF, resp);
    if (resp !== OKAY && resp !== SLVERR)
      error($sformatf("write to %s answered %b", what, resp));
    reg_check(addr, expected, 32'hFFFF_FFFF, {what, " after a write"});
  endtask

  task automatic check_unmapped(input logic [15:0] addr);
    logic [31:0] data;
    u_axi.read(data, addr, DECERR);
    if (data !== 32'h0)
      error($sformatf("unmapped read 0x%04h: data expected 0 seen 0x%08h", addr, data));
    reg_write(addr, 32'hFFFF_FFFF, DECERR);
  endtask

  // Write and read of one address presented in the same cycle
  task automatic write_with_read(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] expected,
                                 input string what);
    logic [1:0] resp;
    logic [1:0] resp_read;
    logic [31:0] data;
    u_axi.write_request_start(addr, value);
    u_axi.read_request(addr);
    u_axi.write_request_wait();
    u_axi.read_response_start();
    u_axi.write_response(resp);
    u_axi.read_response_wait(data, resp_read);
    if (resp !== OKAY || resp_read !== OKAY || data !== expected)
      error($sformatf("%s: write and read together: expected OKAY OKAY 0x%08h seen %b %b 0x%08h",
                      what, expected, resp, resp_read, data));
  endtask

  task automatic test_regmap;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [3:0]  strobes [0:5];
    logic [31:0] rd_status_reset;

    group("regmap: ID and reset values");
    reg_read(REG_RD_STATUS, rd_status_reset);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(REG_ID + 2, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits [1:0] set");
    reg_check(REG_PWR_CTRL, 32'h0, 32'hFFFF_FFFF, "PWR_CTRL reads 0");
    reg_check(REG_PWR_STATUS, 32'h0, 32'hFFFF_FFFF, "PWR_STATUS");
    reg_check(REG_PWR_TIMEOUT, 32'hFFFF, 32'hFFFF_FFFF, "PWR_TIMEOUT");
    reg_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    reg_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    reg_check(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");
    reg_check(REG_BIST_STATUS, 32'h0, 32'hFFC3_FFFF, "BIST_STATUS");
    reg_check(REG_RD_STATUS, 32'h0, 32'hFFFF_FFF9, "RD_STATUS");
    for (int channel = 0; channel < 4; channel++) begin
      reg_check(ch_reg(channel, CH_CTRL), 32'h0, 32'hFFFF_FFFF, "CTRL reads 0");
      reg_check(ch_reg(channel, CH_STATUS), 32'h0, 32'hFFFF_FFFF, "STATUS");
      reg_check(ch_reg(channel, CH_CFG_RUN), 32'h0, 32'hFFFF_FFFF, "CFG_RUN");
      reg_check(ch_reg(channel, CH_CFG_SIZE), 32'h0, 32'hFFFF_FFFF, "CFG_SIZE");
      reg_check(ch_reg(channel, CH_THR_HI), 32'h0, 32'hFFFF_FFFF, "THR_HI");
      reg_check(ch_reg(channel, CH_THR_LO), 32'h0, 32'hFFFF_FFFF, "THR_LO");
      reg_check(ch_reg(channel, CH_FAIL_INFO), 32'h0, 32'hFFFF_FFFF, "FAIL_INFO");
      reg_check(ch_reg(channel, CH_MASK_CNT), 32'h0, 32'hFFFF_FFFF, "MASK_CNT");
      reg_check(ch_reg(channel, CH_IGNORED), 32'h0, 32'hFFFF_FFFF, "IGNORED");
      for (int k = 0; k < ncoef; k++)
        reg_check(ch_reg(channel, CH_COEF + 4 * k), 32'h0, 32'hFFFF_FFFF, "COEF");
    end

    group("regmap: read-write fields");
    check_rw(REG_PWR_TIMEOUT, 32'h0000_FFFF, "PWR_TIMEOUT");
    reg_write(REG_PWR_TIMEOUT, 32'hFFFF);
    check_rw(REG_IRQ_ENABLE, 32'h0000_03FF, "IRQ_ENABLE");
    for (int channel = 0; channel < 4; channel++) begin
      check_rw(ch_reg(channel, CH_CFG_RUN), 32'h003F_0F08, "CFG_RUN");
      check_rw(ch_reg(channel, CH_CFG_SIZE), 32'h00FF_03FF, "CFG_SIZE");
      check_rw(ch_reg(channel, CH_THR_HI), 32'h00FF_FFFF, "THR_HI");
      check_rw(ch_reg(channel, CH_THR_LO), 32'h00FF_FFFF, "THR_LO");
      for (int k = 0; k < ncoef; k++)
        check_rw(ch_reg(channel, CH_COEF + 4 * k), 32'h0000_FFFF, "COEF");
    end
    for (int value = 0; value < 16; value++) begin
      reg_write(ch_reg(2, CH_CFG_RUN), value);
      reg_check(ch_reg(2, CH_CFG_RUN), value > 8 ? 8 : value, 32'hFFFF_FFFF, "L limited to 8");
    end

    group("regmap: channel registers keep apart");
    for (int channel = 0; channel < 4; channel++) begin
      reg_write(ch_reg(channel, CH_THR_HI), 32'h0001_0000 * (channel + 1) + 32'h11);
      reg_write(ch_reg(channel, CH_COEF + 4 * channel), 32'h0100 * (channel + 1) + channel);
    end
    for (int channel = 0; channel < 4; channel++) begin
      reg_check(ch_reg(channel, CH_THR_HI), 32'h0001_0000 * (channel + 1) + 32'h11, 32'hFFFF_FFFF, "THR_HI");
      for (int k = 0; k < ncoef; k++)
        reg_check(ch_reg(channel, CH_COEF + 4 * k), k == channel ? 32'h0100 * (channel + 1) + channel : 32'h0,
                  32'hFFFF_FFFF, "COEF");
    end

    group("regmap: write strobes");
    strobes = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1000, 4'b0110};
    for (int k = 0; k < 6; k++) begin
      u_axi.write(ch_reg(1, CH_THR_LO), 32'h00AB_CDEF, SLVERR, strobes[k]);
      u_axi.write(REG_PWR_CTRL, 32'h1, SLVERR, strobes[k]);
    end
    reg_check(ch_reg(1, CH_THR_LO), 32'h0, 32'hFFFF_FFFF, "THR_LO after refused writes");
    reg_check(REG_PWR_STATUS, 32'h0, 32'hFFFF_FFFF, "no power-up from a refused write");
    if (pwr_ba_req !== 1'b0)
      error("pwr_ba_req rose after a refused write");

    group("regmap: unmapped addresses");
    check_unmapped(16'h0024);
    check_unmapped(16'h0100);
    check_unmapped(16'h0FFC);
    check_unmapped(16'h1024);
    check_unmapped(16'h103C);
    check_unmapped(ch_reg(0, CH_COEF + 4 * ncoef));
    check_unmapped(ch_reg(3, CH_COEF + 4 * ncoef + 4));
    check_unmapped(16'h1FFC);
    check_unmapped(16'h2200);
    check_unmapped(16'h4FFC);
    check_unmapped(16'h5000);
    check_unmapped(16'h7FFC);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after unmapped accesses");

    group("regmap: read-only registers");
    check_ro_write(REG_ID, ID_VALUE, "ID");
    check_ro_write(REG_PWR_STATUS, 32'h0, "PWR_STATUS");
    check_ro_write(REG_RD_STATUS, {29'd0, rd_status_reset[2:1], 1'b0}, "RD_STATUS");
    check_ro_write(ch_reg(0, CH_STATUS), 32'h0, "STATUS");
    check_ro_write(ch_reg(3, CH_IGNORED), 32'h0, "IGNORED");

    group("regmap: write and read together");
    write_with_read(ch_reg(3, CH_THR_HI), 32'h00C0_FFEE, 32'h00C0_FFEE, "THR_HI");
    write_with_read(ch_reg(0, CH_CFG_SIZE), 32'hFFFF_FFFF, 32'h00FF_03FF, "CFG_SIZE");
    write_with_read(REG_IRQ_ENABLE, 32'h0000_0155, 32'h0000_0155, "IRQ_ENABLE");
    write_with_read(REG_IRQ_ENABLE, 32'h0, 32'h0, "IRQ_ENABLE");

    group("regmap: address and data phases apart");
    u_axi.write_request(ch_reg(2, CH_THR_LO), 32'h0012_3456, 4'hF, 3, 0);
    u_axi.write_response(resp);
    if (resp !== OKAY)
      error($sformatf("data before address answered %b", resp));
    u_axi.write_request(ch_reg(2, CH_THR_HI), 32'h0065_4321, 4'hF, 0, 3);
    u_axi.write_response(resp);
    if (resp !== OKAY)
      error($sformatf("address before data answered %b", resp));
    reg_check(ch_reg(2, CH_THR_LO), 32'h0012_3456, 32'hFFFF_FFFF, "THR_LO");
    reg_check(ch_reg(2, CH_THR_HI), 32'h0065_4321, 32'hFFFF_FFFF, "THR_HI");

    group("regmap: slow response ready");
    u_axi.ready_delay_max = 4;
    for (int k = 0; k < 6; k++) begin
      reg_write(ch_reg(k % 4, CH_COEF + 4), 32'h0000_1000 + k);
      reg_check(ch_reg(k % 4, CH_COEF + 4), 32'h0000_1000 + k, 32'hFFFF_FFFF, "COEF 1");
    end
    u_axi.ready_delay_max = 0;

    group("regmap: interrupt status and level");
    irq_set_enable(10'h020);
    power_up();
    irq_check(10'h020, 10'h3FF, "power-up done");
    irq_set_enable(10'h000);
    irq_check(10'h020, 10'h3FF, "masked");
    irq_set_enable(10'h3DF);
    irq_check(10'h020, 10'h3FF, "other bits enabled");
    irq_set_enable(10'h020);
    irq_clear(10'h3DF);
    irq_check(10'h020, 10'h3FF, "other bits cleared");
    u_axi.write(REG_IRQ_STATUS, 32'h20, SLVERR, 4'b0011);
    irq_check(10'h020, 10'h3FF, "refused clear");
    irq_clear(10'h020);
    irq_check(10'h000, 10'h3FF, "cleared");
    power_down();
    irq_check(10'h040, 10'h3FF, "power-down done, masked");
    irq_set_enable(10'h040);
    irq_check(10'h040, 10'h3FF, "power-down done");
    irq_clear(10'h3FF);
    irq_check(10'h000, 10'h3FF, "all cleared");
  endtask

  // ------------------------------------------------------------------
  // Resets alone and together, in mid-traffic

  // Sample stream and stream output kept busy while a reset is applied
  task automatic traffic_start(input int entries);
    play_start(entry + entries > case_cfg[0] ? case_cfg[0] : entry + entries);
  endtask

  task automatic traffic(input int entries);
    traffic_start(entries);
    play_wait();
  endtask

  task automatic test_resets;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  resp_write;
    logic [3:0]  captured;
    realtime     released;

    group("resets: start");
    u_regulator.down_delay = 8;
    power_up();
    load_case("short");
    configure_case();
    u_stream.ready_mode = 1;
    u_stream.ready_percent = 30;
    expect_frames();
    run_case();
    wait_frames(5000, "short before the resets");
    check_case_results();

    group("resets: rst_cfg_n alone in each cycle of a write");
    for (int offset = 0; offset < 8; offset++) begin
      reg_write(ch_reg(1, CH_THR_HI), 32'h0000_0ABC);
      side_write_start(mask_addr(1, 17), 32'h0101_0101 * offset, 0);
      cfg_wait(offset);
      u_axi.abandon = 1;
      pulse_cfg_reset(8);
      side_write_wait(resp);
      u_axi.abandon = 0;
      u_axi.write_start(ch_reg(1, CH_THR_LO), 32'h0000_0321);
      u_axi.check(REG_PWR_STATUS, 32'h13, 32'hFFFF_FFFF, OKAY, "first read after rst_cfg_n");
      u_axi.write_wait();
      reg_check(ch_reg(1, CH_THR_HI), 32'h0, 32'hFFFF_FFFF, "THR_HI after rst_cfg_n");
      reg_check(ch_reg(1, CH_THR_LO), 32'h321, 32'hFFFF_FFFF, "THR_LO written first after rst_cfg_n");
    end
    reg_write(mask_addr(1, 17), 32'h1234_4321);
    reg_check(mask_addr(1, 17), 32'h1234_4321, 32'hFFFF_FFFF, "mask after rst_cfg_n");

    group("resets: rst_cfg_n alone in mid-traffic");
    load_case("short");
    configure_case();
    expect_frames();
    entry = 0;
    play(case_cfg[1]);
    core_wait(40);
    arm_case();
    play_start(case_cfg[0]);
    cfg_wait(20);
    pulse_cfg_reset(8);
    play_wait();
    wait_frames(5000, "short across rst_cfg_n");
    check_case_results();

    group("resets: rst_core_n alone in mid-traffic");
    configure_case(0);
    expect_frames();
    entry = 0;
    play(case_cfg[1]);
    core_wait(40);
    arm_case();
    traffic(10);
    u_stream.flush();
    traffic_start(40);
    core_wait(20);
    side_read_start(REG_PWR_STATUS, 3);
    pulse_core_reset(16);
    released = $realtime;
    if (res_tvalid !== 1'b0 || pwr_ba_req !== 1'b0)
      error($sformatf("end of rst_core_n: res_tvalid %b pwr_ba_req %b", res_tvalid, pwr_ba_req));
    reg_write(REG_PWR_CTRL, 32'h1);
    side_read_wait(data, resp);
    play_wait();
    if (u_axi.r_time < released)
      error("PWR_STATUS read answered while rst_core_n was low");
    if (resp !== OKAY || data[2:1] !== 2'd0)
      error($sformatf("PWR_STATUS read across rst_core_n: expected OKAY, OFF or UP_WAIT, seen %b 0x%08h", resp, data));
    wait_power_state(PWR_ON, 200, "power-up in the first cycle after rst_core_n");
    reg_check(ch_reg(0, CH_CFG_RUN), channel_word(0, W_CFG_RUN), 32'hFFFF_FFFF, "configuration kept through rst_core_n");
    for (int channel = 0; channel < 4; channel++)
      check_channel_state(channel, 0, 0, "after rst_core_n");

    group("resets: mask read and power-up held by rst_core_n");
    u_regulator.down_delay = 4;
    side_read_start(mask_addr(2, 3), 2);
    side_write_start(REG_PWR_CTRL, 32'h1, 12);
    pulse_core_reset(16);
    released = $realtime;
    side_read_wait(data, resp);
    side_write_wait(resp_write);
    if (u_axi.r_time < released)
      error("mask read answered while rst_core_n was low");
    if (resp !== SLVERR)
      error($sformatf("mask read across rst_core_n answered %b, expected SLVERR", resp));
    if (u_axi.b_time < released)
      error("power-up write answered while rst_core_n was low");
    if (resp_write !== OKAY)
      error($sformatf("power-up write across rst_core_n answered %b, expected OKAY in OFF", resp_write));
    wait_power_state(PWR_ON, 200, "power-up written during rst_core_n");
    u_regulator.down_delay = 8;

    group("resets: trst_n alone");
    u_tap.leave_reset();
    u_tap.shift_ir(4'b1111, captured);
    u_tap.pulse_trst_start(2);
    u_axi.check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID during trst_n");
    u_axi.check(REG_PWR_STATUS, 32'h13, 32'hFFFF_FFFF, OKAY, "PWR_STATUS during trst_n");
    u_tap.pulse_trst_wait();
    u_tap.leave_reset();
    check_idcode("after trst_n alone");

    group("resets: all together");
    configure_case();
    expect_frames();
    entry = 0;
    play(case_cfg[1]);
    core_wait(40);
    arm_case();
    traffic(10);
    u_stream.flush();
    core_reset_start(16);
    u_tap.pulse_trst_start(2);
    pulse_cfg_reset(8);
    core_reset_wait();
    u_tap.pulse_trst_wait();
    u_axi.write_start(REG_IRQ_ENABLE, 32'h20);
    u_axi.check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "first read after all resets");
    u_axi.write_wait();
    irq_enable = 10'h020;
    wait_signal(1, 1'b0, 100, "discharge after the resets");
    power_up("after all resets");
    irq_check(10'h020, 10'h3FF, "power-up after all resets");
    u_tap.leave_reset();
    check_idcode("after all resets");
    load_case("short");
    configure_case();
    u_stream.ready_mode = 0;
    expect_frames();
    run_case();
    wait_frames(5000, "short after all resets");
    check_case_results();
  endtask

  // ------------------------------------------------------------------
  // Resets in each cycle of a transfer between clocks

  // rst_core_n lands offset - 1 clk_core cycles after the access's valids
  // rise. An answer given before the reset ends is the access's own and must
  // be OKAY. A later one must be SLVERR, because the sequencer is OFF again.
  task automatic cut_by_core_reset(input bit write, input int offset, inout int answered, inout int refused);
    logic [31:0] lane;
    logic [31:0] data;
    logic [1:0]  resp;
    realtime     released;
    realtime     answer;
    string       what;

    what = $sformatf("mask %s, rst_core_n at %0d", write ? "write" : "read", offset);
    lane = 32'h3C00_0000 + offset;
    wait_signal(1, 1'b0, 100, what);
    power_up(what);
    reg_write(mask_addr(2, 9), lane);
    if (write)
      side_write_start(mask_addr(2, 9), ~lane, 0);
    else
      side_read_start(mask_addr(2, 9), 0);
    core_wait(offset);
    pulse_core_reset(16);
    released = $realtime;
    if (write) begin
      side_write_wait(resp);
      answer = u_axi.b_time;
    end else begin
      side_read_wait(data, resp);
      answer = u_axi.r_time;
    end

    if (answer < released) begin
      answered++;
      if (resp !== OKAY)
        error($sformatf("%s: answered %b before the reset ended, expected OKAY", what, resp));
      if (!write && data !== lane)
        error($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, lane));
    end else begin
      refused++;
      if (resp !== SLVERR)
        error($sformatf("%s: answered %b after the reset, expected SLVERR", what, resp));
    end
    reg_check(REG_PWR_STATUS, 32'h0, 32'h0000_0007, {what, ": OFF"});
    check_channel_state(2, 0, 0, what);
  endtask

  // rst_cfg_n lands offset clk_cfg cycles into the access. The master gives
  // up on the access only once the reset is asserted, so a response seen
  // here was really sent.
  task automatic cut_by_cfg_reset(input bit write, input int offset, inout int answered, inout int lost);
    logic [31:0] lane;
    logic [31:0] data;
    logic [31:0] after;
    logic [1:0]  resp;
    realtime     started;
    bit          seen;
    string       what;

    what = $sformatf("mask %s, rst_cfg_n at %0d", write ? "write" : "read", offset);
    lane = 32'h5A00_0000 + offset;
    reg_write(mask_addr(1, 17), lane);
    reg_write(ch_reg(1, CH_THR_HI), 32'h0000_0ABC);
    started = $realtime;
    if (write)
      side_write_start(mask_addr(1, 17), ~lane, 0);
    else
      side_read_start(mask_addr(1, 17), 0);
    cfg_wait(offset);
    @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    u_axi.abandon = 1;
    repeat (8) @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b1;
    if (write)
      side_write_wait(resp);
    else
      side_read_wait(data, resp);
    u_axi.abandon = 0;
    seen = (write ? u_axi.b_time : u_axi.r_time) > started;

    // First access after the reset
    reg_read(mask_addr(1, 17), after);
    if (seen) begin
      answered++;
      if (resp !== OKAY)
        error($sformatf("%s: answered %b before the reset, expected OKAY", what, resp));
    end else begin
      lost++;
    end
    if (write && seen && after !== ~lane)
      error($sformatf("%s: answered, lane reads 0x%08h, expected 0x%08h", what, after, ~lane));
    if (write && after !== lane && after !== ~lane)
      error($sformatf("%s: lane reads 0x%08h, expected 0x%08h or 0x%08h", what, after, lane, ~lane));
    if (!write && seen && data !== lane)
      error($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, lane));
    if (!write && after !== lane)
      error($sformatf("%s: lane reads 0x%08h after the reset, expected 0x%08h", what, after, lane));
    reg_check(ch_reg(1, CH_THR_HI), 32'h0, 32'hFFFF_FFFF, {what, ": THR_HI"});
  endtask

  task automatic test_transfers;
    logic [31:0] status;
    logic [3:0]  captured;
    logic [63:0] shifted;
    int          answered;
    int          refused;
    int          lost;
    int          restarted;
    int          stopped;
    string       what;

    u_regulator.down_delay = 8;

    group("transfers: rst_core_n in each clk_core cycle of a mask access");
    for (int kind = 0; kind < 2; kind++) begin
      answered = 0;
      refused = 0;
      for (int offset = 0; offset <= 28; offset++)
        cut_by_core_reset(kind == 0, offset, answered, refused);
      $display("mask %s cut by rst_core_n: %0d answered before the reset, %0d refused after it",
               kind == 0 ? "write" : "read", answered, refused);
      if (answered == 0 || refused == 0)
        error("rst_core_n sweep did not cross the access");
    end

    group("transfers: rst_cfg_n in each clk_cfg cycle of a mask access");
    wait_signal(1, 1'b0, 100, "before the rst_cfg_n sweep");
    power_up();
    for (int kind = 0; kind < 2; kind++) begin
      answered = 0;
      lost = 0;
      for (int offset = 0; offset <= 13; offset++)
        cut_by_cfg_reset(kind == 0, offset, answered, lost);
      $display("mask %s cut by rst_cfg_n: %0d answered, %0d lost in the reset",
               kind == 0 ? "write" : "read", answered, lost);
      if (answered == 0 || lost == 0)
        error("rst_cfg_n sweep did not cross the access");
    end

    // The core takes the start a few clk_core cycles after Update-DR, long
    // before trst_n can fall, so trst_n cuts only the acknowledge
    group("transfers: trst_n in each tck cycle of a BIST start from the TAP");
    for (int cycles = 0; cycles <= 6; cycles++) begin
      what = $sformatf("trst_n %0d tck after MBIST_CTRL", cycles);
      u_tap.leave_reset();
      u_tap.shift_ir(4'b1000, captured);
      u_tap.shift_dr(1, 64'h1, shifted);
      u_tap.idle(cycles);
      u_tap.pulse_trst(2);
      reg_check(REG_BIST_STATUS, 32'h0080_0000, 32'h00C0_0000, {what, ": busy"});
      wait_bist(2000, what, status);
      if (status !== 32'h0040_0000)
        error($sformatf("%s: BIST_STATUS 0x%08h, expected 0x00400000", what, status));
      core_wait(200);
      reg_check(REG_BIST_STATUS, 32'h0040_0000, 32'h00FF_FFFF, {what, ": no second run"});
    end
    u_tap.leave_reset();
    check_idcode("after the trst_n sweep");

    // A start still requested when the core leaves reset runs again. The first
    // such run is let finish, the others are stopped by a second rst_core_n.
    group("transfers: rst_core_n across a BIST start from the TAP");
    u_tap.shift_ir(4'b1000, captured);
    restarted = 0;
    stopped = 0;
    for (int offset = 0; offset <= 124; offset += 4) begin
      what = $sformatf("rst_core_n %0d clk_core after MBIST_CTRL", offset);
      u_tap.shift_dr(1, 64'h1, shifted);
      core_wait(offset);
      pulse_core_reset(16);
      u_tap.idle(8);
      reg_read(REG_BIST_STATUS, status);
      if (status[23] === 1'b1) begin
        restarted++;
        if (restarted == 1) begin
          wait_bist(2000, what, status);
          if (status !== 32'h007C_0000)
            error($sformatf("%s: BIST_STATUS 0x%08h, expected 0x007C0000", what, status));
          core_wait(200);
          reg_check(REG_BIST_STATUS, 32'h007C_0000, 32'h00FF_FFFF, {what, ": no second run"});
        end else begin
          pulse_core_reset(16);
          core_wait(4);
          reg_check(REG_BIST_STATUS, 32'h0, 32'h00C3_FFFF, {what, ": stopped"});
        end
      end else begin
        stopped++;
        if ((status & 32'h00C3_FFFF) !== 32'h0)
          error($sformatf("%s: BIST_STATUS 0x%08h without a new run", what, status));
      end
    end
    $display("BIST starts cut by rst_core_n: %0d ran again, %0d stayed stopped", restarted, stopped);
    if (restarted == 0 || stopped == 0)
      error("rst_core_n sweep did not cross the BIST start");

    group("transfers: BIST start from the TAP after the sweeps");
    u_tap.shift_dr(1, 64'h1, shifted);
    reg_check(REG_BIST_STATUS, 32'h0080_0000, 32'h00C0_0000, "TAP start after the sweeps");
    wait_bist(2000, "TAP start after the sweeps", status);
    if (status !== 32'h007C_0000)
      error($sformatf("TAP start after the sweeps: BIST_STATUS 0x%08h, expected 0x007C0000", status));
    u_tap.shift_ir(4'b0001, captured);
    check_idcode("after the sweeps");
  endtask

  // ------------------------------------------------------------------
  // Resets at their minimum lengths from a random start

  // The stream and the regulator request stay low from the first edge of
  // rst_core_n until the next power-up
  bit          core_reset_watch = 0;

  always @(negedge clk_core)
    if (core_reset_watch && (res_tvalid !== 1'b0 || pwr_ba_req !== 1'b0))
      error($sformatf("res_tvalid %b pwr_ba_req %b after rst_core_n", res_tvalid, pwr_ba_req));

  // Registers of clk_cfg, read without the clk_core logic
  task automatic check_cfg_reset_values(input string what);
    reg_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    reg_check(REG_PWR_TIMEOUT, 32'hFFFF, 32'hFFFF_FFFF, {what, ": PWR_TIMEOUT"});
    reg_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE"});
    for (int channel = 0; channel < 4; channel++) begin
      reg_check(ch_reg(channel, CH_CFG_RUN), 32'h0, 32'hFFFF_FFFF, {what, ": CFG_RUN"});
      reg_check(ch_reg(channel, CH_CFG_SIZE), 32'h0, 32'hFFFF_FFFF, {what, ": CFG_SIZE"});
      reg_check(ch_reg(channel, CH_THR_HI), 32'h0, 32'hFFFF_FFFF, {what, ": THR_HI"});
      reg_check(ch_reg(channel, CH_THR_LO), 32'h0, 32'hFFFF_FFFF, {what, ": THR_LO"});
      for (int k = 0; k < ncoef; k++)
        reg_check(ch_reg(channel, CH_COEF + 4 * k), 32'h0, 32'hFFFF_FFFF, {what, ": COEF"});
    end
  endtask

  task automatic check_core_reset_values(input string what);
    reg_check(REG_PWR_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": PWR_STATUS"});
    reg_check(REG_BIST_STATUS, 32'h0, 32'hFFC3_FFFF, {what, ": BIST_STATUS"});
    reg_check(REG_RD_STATUS, 32'h0, 32'hFFFF_FFF9, {what, ": RD_STATUS"});
    for (int channel = 0; channel < 4; channel++) begin
      reg_check(ch_reg(channel, CH_STATUS), 32'h0, 32'hFFFF_FFFF, {what, ": STATUS"});
      reg_check(ch_reg(channel, CH_FAIL_INFO), 32'h0, 32'hFFFF_FFFF, {what, ": FAIL_INFO"});
      reg_check(ch_reg(channel, CH_MASK_CNT), 32'h0, 32'hFFFF_FFFF, {what, ": MASK_CNT"});
      reg_check(ch_reg(channel, CH_IGNORED), 32'h0, 32'hFFFF_FFFF, {what, ": IGNORED"});
    end
  endtask

  // The TAP's release synchronizer holds it in Test-Logic-Reset for two tck
  // edges after trst_n rises. tms is high on those and low on the first edge
  // that the TAP takes.
  task automatic tap_first_access(input string what);
    logic [3:0] captured;
    u_tap.step(1'b1);
    u_tap.step(1'b0);
    check_idcode(what);
    u_tap.shift_ir(4'b1111, captured);
    if (captured !== 4'b0001)
      error($sformatf("%s: Capture-IR expected 0001 seen %b", what, captured));
    check_bypass(what);
  endtask

  // All three asserted at one instant off the clock edges, each released
  // after its own minimum length. 16 clk_core and 8 clk_cfg end together, and
  // the first accesses are presented at once.
  task automatic resets_together;
    realtime asserted;
    @(posedge clk_cfg);
    #(period_ns * 0.3);
    asserted = $realtime;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    u_tap.set_trst(1'b0);
    u_axi.monitor_on = 1;
    @(posedge clk_core);
    #(skew);
    core_reset_watch = 1;
    repeat (8) @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    u_axi.check_start(REG_PWR_STATUS, 32'h0, 32'h0000_0307, OKAY, "first read after the resets");
    do @(negedge tck); while ($realtime + 3.0 < asserted + 40.0);
    #3.0;
    u_tap.set_trst(1'b1);
    u_axi.check_wait();
    tap_first_access("after trst_n with the others");
  endtask

  task automatic test_reset_start(input bit together);
    logic [31:0] data;
    logic [1:0]  resp;
    realtime     released;

    // Every domain runs a while from its random state
    core_wait(40);

    if (together) begin
      group("reset start: all resets together at their minimum lengths");
      resets_together();
      check_cfg_reset_values("after the resets");
    end else begin
      group("reset start: trst_n alone for 2 tck");
      u_tap.pulse_trst(2);
      tap_first_access("after trst_n alone");

      // The AXI monitor starts with the reset, because the slave's outputs
      // hold their random values until then
      group("reset start: rst_cfg_n alone for 8 clk_cfg");
      @(posedge clk_cfg);
      #(period_ns * 0.3);
      rst_cfg_n = 1'b0;
      u_axi.monitor_on = 1;
      repeat (8) @(posedge clk_cfg);
      #(period_ns * 0.3);
      rst_cfg_n = 1'b1;
      check_cfg_reset_values("after rst_cfg_n alone");
      if (axi_irq !== 1'b0)
        error("axi_irq high after rst_cfg_n alone");

      group("reset start: rst_core_n alone for 16 clk_core");
      side_read_start(REG_PWR_STATUS, 2);
      core_reset_start(16);
      wait (rst_core_n === 1'b0);
      @(posedge clk_core);
      #(skew);
      core_reset_watch = 1;
      core_reset_wait();
      released = $realtime;
      side_read_wait(data, resp);
      if (u_axi.r_time < released)
        error("PWR_STATUS read answered while rst_core_n was low");
      if (resp !== OKAY || data[2:0] !== 3'd0)
        error($sformatf("PWR_STATUS read across rst_core_n: %b 0x%08h, expected OKAY and OFF", resp, data));
      irq_clear(10'h3FF);
    end

    group("reset start: state after the resets");
    u_stream.monitor_on = 1;
    u_regulator.monitor_on = 1;
    judged = 1;
    wait_signal(1, 1'b0, 200, "power-good after the resets");
    check_core_reset_values("after the resets");
    irq_check(10'h000, 10'h3FF, "after the resets");
    core_reset_watch = 0;

    group("reset start: power-up and a short run");
    power_up("after the resets");
    load_case("short");
    configure_case();
    expect_frames();
    run_case();
    wait_frames(5000, "short after the resets");
    check_case_results();
    for (int channel = 0; channel < 4; channel++)
      if (channel_used(channel))
        check_sums(channel, 1);
  endtask

  // One process for each test, so that no generated function grows too large
  int test_id = 0;
  bit test_done = 0;

  initial begin
    wait (test_id == 1);
    test_workload();
    test_done = 1;
  end

  initial begin
    wait (test_id == 2);
    test_stream();
    test_done = 1;
  end

  initial begin
    wait (test_id == 3);
    test_power();
    test_done = 1;
  end

  initial begin
    wait (test_id == 4);
    test_config();
    test_done = 1;
  end

  initial begin
    wait (test_id == 5);
    test_bist();
    test_done = 1;
  end

  initial begin
    wait (test_id == 6);
    test_tap();
    test_done = 1;
  end

  initial begin
    wait (test_id == 7);
    test_regmap();
    test_done = 1;
  end

  initial begin
    wait (test_id == 8);
    test_resets();
    test_done = 1;
  end

  initial begin
    wait (test_id == 9);
    test_transfers();
    test_done = 1;
  end

  initial begin
    wait (test_id == 10);
    test_reset_start(0);
    test_done = 1;
  end

  initial begin
    wait (test_id == 11);
    test_reset_start(1);
    test_done = 1;
  end

  // ------------------------------------------------------------------
  // Main

  real limit_us;
  bit  random_start;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    u_stream.random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    u_axi.random_state = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    random_start = (test == "reset_alone") || (test == "reset_together");
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = random_start;
    rst_cfg_n = random_start;
    u_tap.set_trst(random_start);
    drive_idle_inputs();
    $display("bpa_top_tb: test %0s seed %0d period %.4f ns", test, seed, period_ns);

    $readmemh("tests/cases/top/params.hex", design_params);
    ncoef = design_params[1];
    if ($isunknown(design_params[1]) || ncoef < 6 || ncoef > 10)
      error("tests/cases/top/params.hex did not load");

    // Runs from a random start apply their own resets and turn the monitors on
    if (random_start) begin
      @(posedge clk_core);
      u_axi.skew = skew;
      u_stream.skew = skew;
    end else begin
      reset_all();
      u_axi.skew = skew;
      u_stream.skew = skew;
      u_axi.monitor_on = 1;
      u_stream.monitor_on = 1;
      u_regulator.monitor_on = 1;
      judged = 1;
    end

    if (test == "workload")
      test_id = 1;
    else if (test == "stream")
      test_id = 2;
    else if (test == "power")
      test_id = 3;
    else if (test == "config")
      test_id = 4;
    else if (test == "bist")
      test_id = 5;
    else if (test == "tap")
      test_id = 6;
    else if (test == "regmap")
      test_id = 7;
    else if (test == "resets")
      test_id = 8;
    else if (test == "transfers")
      test_id = 9;
    else if (test == "reset_alone")
      test_id = 10;
    else if (test == "reset_together")
      test_id = 11;
    else
      error($sformatf("unknown test %0s", test));
    if (test_id != 0)
      wait (test_done);
    core_wait(20);
    if (u_stream.pending() != 0)
      error($sformatf("%0d expected frames never seen", u_stream.pending()));
    finish_run();
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: test %0s still running after %.0f us", test, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
