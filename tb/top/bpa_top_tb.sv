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

  // tck at 20 ns, at a phase unrelated to clk_core. A race test may hold one
  // low phase longer, so that the next rising edge comes at tck_rise_at.
  realtime     tck_rise_at = 0.0;

  initial begin
    tck = 1'b0;
    #(3.217);
    forever begin
      if (tck_rise_at > $realtime + 10.0)
        #(tck_rise_at - $realtime);
      else
        #10.0;
      tck_rise_at = 0.0;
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

  // Samples at the full rate on the channels of full_rate: valid in every
  // second cycle, sampled at the clk_cfg edges when full_rate_phase is 0
  // and between them when it is 1. The data is noise or 0.
  logic [3:0]  full_rate = '0;
  logic [3:0]  full_rate_driven = '0;
  bit          full_rate_phase = 0;
  bit          full_rate_noise = 0;
  logic [31:0] noise_state = 32'h2545_F491;

  function automatic logic [31:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  always @(posedge clk_core)
    if (full_rate != '0 || full_rate_driven != '0) begin
      logic [31:0] word;
      #(skew);
      for (int channel = 0; channel < 4; channel++) begin
        if (full_rate[channel]) begin
          word = full_rate_noise ? next_noise() : 32'h0;
          smp_vld[channel] = clk_cfg == full_rate_phase;
          smp_i[channel] = $signed(word[15:0]) >>> 1;
          smp_q[channel] = $signed(word[31:16]) >>> 1;
        end else if (full_rate_driven[channel]) begin
          smp_vld[channel] = 1'b0;
        end
      end
      full_rate_driven = full_rate;
    end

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

  // Peak load: every channel takes noise at the full rate into runs of one
  // burst of 1,024 one-sample bins and is armed again as soon as its frame
  // is released. A run captures for 2,048 cycles and its frame takes 1,026
  // to read, so the channels queue for the readout, which never waits, and
  // each captures about half the time. Runs start 600 cycles apart, so that
  // the channels stay in turn.
  localparam int PEAK_RUNS = 12;
  localparam int PEAK_FRAME = 7935;

  // Frames of the peak phase at the stream's sample point
  bit          peak_watch = 0;
  bit          peak_span = 0;
  longint      peak_span_cycles = 0;
  longint      peak_span_words = 0;
  int          peak_words = 0;
  int          peak_trailers = 0;
  realtime     peak_trailer_time [0:PEAK_RUNS-1];
  int          peak_trailer_channel [0:PEAK_RUNS-1];

  always @(negedge clk_core)
    if (peak_watch) begin
      if (peak_span) begin
        peak_span_cycles++;
        if (res_tvalid === 1'b1 && res_tready === 1'b1)
          peak_span_words++;
      end
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        if (res_tlast !== 1'b1) begin
          if (res_tdata === 64'h8000_8000_8000_8000)
            error($sformatf("peak frame of channel %0d, word %0d: every lane empty", res_tid, peak_words));
          peak_words++;
        end else begin
          if (peak_words != 256 || res_tdata[33:32] !== 2'd0)
            error($sformatf("peak frame of channel %0d: %0d data words and status %0d, expected 256 and 0",
                            res_tid, peak_words, res_tdata[33:32]));
          if (peak_trailers < PEAK_RUNS) begin
            peak_trailer_time[peak_trailers] = $realtime;
            peak_trailer_channel[peak_trailers] = res_tid;
          end
          peak_trailers++;
          peak_words = 0;
        end
      end
    end

  // Readout rate from the trailers of back-to-back frames. A frame counts
  // when its channel was seen DONE half a frame before the previous trailer,
  // that is before the previous frame's last bin was read.
  task automatic peak_readout_rate(input realtime done_first [0:3][0:7]);
    int      frames_of [0:3];
    int      channel;
    int      spacing;
    int      pairs;
    int      shortest;
    int      longest;
    longint  total;
    realtime seen;

    pairs = 0;
    total = 0;
    shortest = 1 << 30;
    longest = 0;
    for (int c = 0; c < 4; c++)
      frames_of[c] = 0;
    frames_of[peak_trailer_channel[0]] = 1;
    for (int k = 1; k < PEAK_RUNS; k++) begin
      channel = peak_trailer_channel[k];
      seen = done_first[channel][frames_of[channel]];
      frames_of[channel]++;
      if (seen < 0.0 || seen > peak_trailer_time[k - 1] - 512.0 * period_ns)
        continue;
      spacing = int'((peak_trailer_time[k] - peak_trailer_time[k - 1]) / period_ns + 0.5);
      pairs++;
      total += spacing;
      if (spacing < shortest)
        shortest = spacing;
      if (spacing > longest)
        longest = spacing;
    end
    $display("readout: %0d back-to-back frame pairs, trailers %0d to %0d cycles apart", pairs, shortest, longest);
    if (pairs < 2)
      error($sformatf("readout rate: %0d back-to-back frame pairs, at least 2 needed", pairs));
    else
      $display("FIGURE readout_cycles_per_bin %.4f", real'(total) / (1024.0 * pairs));
  endtask

  task automatic workload_peak;
    logic [31:0] status;
    realtime     start;
    realtime     span_start;
    realtime     span_end;
    realtime     earliest [0:3];
    realtime     done_first [0:3][0:7];
    bit          triggered [0:3];
    int          runs_of [0:3];
    int          state_polls [0:3][0:3];
    int          polls [0:3];
    int          runs;
    int          first_triggers;
    int          readout_polls;
    int          readout_busy;
    int          overruns;
    bit          span_over;
    string       shares;

    // Runs of one burst of 1,024 one-sample bins on the soft trigger
    for (int channel = 0; channel < 4; channel++) begin
      reg_write(ch_reg(channel, CH_CFG_RUN), 32'h0000_0800);
      reg_write(ch_reg(channel, CH_CFG_SIZE), 32'h0000_03FF);
      runs_of[channel] = 0;
      triggered[channel] = 1;
      polls[channel] = 0;
      for (int state = 0; state < 4; state++)
        state_polls[channel][state] = 0;
      for (int run = 0; run < 8; run++)
        done_first[channel][run] = -1.0;
    end
    u_stream.expected_words[PEAK_FRAME + 256] = 64'h0000_0000_0001_0400;
    peak_watch = 1;
    full_rate_noise = 1;
    full_rate_phase = 0;
    full_rate = 4'hF;
    core_wait(40);

    // Each channel polled in turn, then RD_STATUS
    start = $realtime;
    for (int channel = 0; channel < 4; channel++)
      earliest[channel] = start + 600.0 * channel * period_ns;
    runs = 0;
    first_triggers = 0;
    readout_polls = 0;
    readout_busy = 0;
    overruns = 0;
    span_over = 0;
    while (runs < PEAK_RUNS || u_stream.pending() != 0) begin
      for (int channel = 0; channel < 4; channel++) begin
        reg_read(ch_reg(channel, CH_STATUS), status);
        if (status[3] !== 1'b0)
          overruns++;
        if (peak_span) begin
          polls[channel]++;
          state_polls[channel][status[1:0]]++;
        end
        if (status[2:0] == 3'b000 && runs < PEAK_RUNS && $realtime >= earliest[channel]) begin
          u_stream.expect_frame(channel, PEAK_FRAME, 256, -1);
          arm(channel);
          runs_of[channel]++;
          runs++;
          triggered[channel] = 0;
          if (runs == PEAK_RUNS) begin
            peak_span = 0;
            span_over = 1;
            span_end = $realtime;
          end
        end else if (status[1:0] == 2'd1 && !triggered[channel]) begin
          reg_write(ch_reg(channel, CH_CTRL), 32'h4);
          triggered[channel] = 1;
          if (runs_of[channel] == 1)
            first_triggers++;
        end else if (status[1:0] == 2'd3 && runs_of[channel] > 0 && done_first[channel][runs_of[channel] - 1] < 0.0) begin
          done_first[channel][runs_of[channel] - 1] = u_axi.r_time;
        end
      end
      reg_read(REG_RD_STATUS, status);
      if (peak_span) begin
        readout_polls++;
        if (status[0] === 1'b1)
          readout_busy++;
      end else if (!span_over && first_triggers == 4 && status[0] === 1'b1) begin
        peak_span = 1;
        span_start = $realtime;
      end
      if ($realtime > start + 40000.0 * period_ns) begin
        error($sformatf("peak: %0d of %0d runs started, %0d frames still expected", runs, PEAK_RUNS, u_stream.pending()));
        u_stream.flush();
        break;
      end
    end
    full_rate = '0;
    peak_watch = 0;

    // Results
    if (overruns != 0)
      error($sformatf("peak: overrun set in %0d STATUS reads", overruns));
    if (peak_trailers != PEAK_RUNS)
      error($sformatf("peak: %0d frames, expected %0d", peak_trailers, PEAK_RUNS));
    for (int channel = 0; channel < 4; channel++) begin
      reg_check(ch_reg(channel, CH_STATUS), 32'h0001_0000, 32'h01FF_000F, $sformatf("ch%0d STATUS after the peak", channel));
      reg_check(ch_reg(channel, CH_IGNORED), 32'h0, 32'hFFFF_FFFF, $sformatf("ch%0d IGNORED after the peak", channel));
    end
    reg_check(REG_RD_STATUS, (4 + PEAK_RUNS) << 8, 32'h0000_FF01, "frames sent after the peak");
    peak_readout_rate(done_first);

    // Span and shares
    shares = "";
    for (int channel = 0; channel < 4; channel++)
      shares = {shares, $sformatf(", ch%0d %0.0f%% CAPTURE %0.0f%% DONE %0.0f%% ARMED %0.0f%% IDLE", channel,
                                  100.0 * state_polls[channel][2] / polls[channel],
                                  100.0 * state_polls[channel][3] / polls[channel],
                                  100.0 * state_polls[channel][1] / polls[channel],
                                  100.0 * state_polls[channel][0] / polls[channel])};
    $display("peak span of %0d cycles: readout busy in %0.0f%% of RD_STATUS reads, stream words in %0.1f%% of cycles%s",
             peak_span_cycles, 100.0 * readout_busy / readout_polls, 100.0 * peak_span_words / peak_span_cycles, shares);
    $display("FIGURE peak_start_ns %.3f", span_start);
    $display("FIGURE peak_end_ns %.3f", span_end);
  endtask

  task automatic test_workload;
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
    if (u_stream.bins_timed != 4096)
      error($sformatf("workload: %0d bins timed, expected 4096", u_stream.bins_timed));

    group("workload: status");
    check_case_results();
    irq_check(10'h03F, 10'h03F, "after the workload");
    reg_check(REG_RD_STATUS, 32'h0000_0400, 32'h0000_FF01, "frames sent");

    group("workload: peak load");
    workload_peak();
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

  // Samples at the full rate while the clock of an idle channel is stopped
  localparam int IDLE_FRAME = 8188;

  // Run of one burst of four bins on zero samples, then accesses that turn
  // the clock on. The run's status, overrun clear, stays until the next arm.
  task automatic idle_clock_accesses(input int channel, input bit phase, inout int wrong, inout int accesses);
    logic [31:0] status;
    string       what;
    string       access;
    string       first;

    if (phase)
      what = $sformatf("ch%0d with valids between the clk_cfg edges", channel);
    else
      what = $sformatf("ch%0d with valids at the clk_cfg edges", channel);
    full_rate = '0;
    core_wait(4);
    full_rate_noise = 0;
    full_rate_phase = phase;
    full_rate = 4'b0001 << channel;

    // Run
    reg_write(ch_reg(channel, CH_CFG_RUN), 32'h0000_0800);
    reg_write(ch_reg(channel, CH_CFG_SIZE), 32'h0000_0003);
    for (int bin = 0; bin < 4; bin++)
      reg_write(mask_addr(channel, bin), 32'hFFFF_0000);
    u_stream.expect_frame(channel, IDLE_FRAME, 1);
    arm(channel);
    core_wait(40);
    reg_write(ch_reg(channel, CH_CTRL), 32'h4);
    wait_frames(400, what);
    wait_unlocked(channel, 40, what);
    reg_check(ch_reg(channel, CH_STATUS), 32'h0001_0000, 32'hFFFF_FFFF, {what, ": STATUS after the run"});

    // Accesses
    first = "";
    for (int round = 1; round <= 3; round++)
      for (int kind = 0; kind < 4; kind++) begin
        case (kind)
          0: begin
            access = "soft trigger";
            reg_write(ch_reg(channel, CH_CTRL), 32'h4);
          end
          1: begin
            access = "abort";
            abort(channel);
          end
          2: begin
            access = "mask read";
            reg_check(mask_addr(channel, round), 32'hFFFF_0000, 32'hFFFF_FFFF, {what, ": mask lane"});
          end
          default: begin
            access = "sum read";
            reg_check(sum_addr(channel, round), 32'h0, 32'hFFFF_FFFF, {what, ": sum"});
          end
        endcase
        reg_read(ch_reg(channel, CH_STATUS), status);
        accesses++;
        if (status !== 32'h0001_0000) begin
          wrong++;
          if (first == "")
            first = $sformatf("STATUS 0x%08h after %s %0d", status, access, round);
        end
      end
    if (first != "")
      error($sformatf("%s: expected STATUS 0x00010000 after each access, first seen %s", what, first));
    full_rate = '0;
  endtask

  task automatic test_config;
    logic [31:0] data;
    int mask_start;
    int wrong;
    int accesses;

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

    group("config: samples at the full rate while idle channels are clocked by accesses");
    wait_signal(1, 1'b0, 400, "before the idle channels");
    power_up("before the idle channels");
    u_stream.expected_words[IDLE_FRAME] = 64'h8000_8000_8000_8000;
    u_stream.expected_words[IDLE_FRAME + 1] = 64'h0000_0000_0001_0004;
    wrong = 0;
    accesses = 0;
    for (int channel = 0; channel < 4; channel++) begin
      idle_clock_accesses(channel, 0, wrong, accesses);
      idle_clock_accesses(channel, 1, wrong, accesses);
    end
    $display("idle channels clocked by accesses: STATUS changed after %0d of %0d accesses", wrong, accesses);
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

    // A power cycle sets the untested flags, and only a run with VDD_BA on clears them
    group("bist: untested flags across a power cycle");
    power_down("power-down after BIST");
    reg_check(REG_BIST_STATUS, 32'h007C_0000, 32'h00FF_FFFF, "BIST_STATUS in OFF after a run with VDD_BA on");
    power_up("power-up after BIST");
    reg_check(REG_BIST_STATUS, 32'h007C_0000, 32'h00FF_FFFF, "BIST_STATUS in ON before a new run");
    start_bist("after a power cycle");
    wait_bist(2000, "after a power cycle", status);
    if (status !== 32'h0040_0000)
      error($sformatf("BIST after a power cycle: expected 0x00400000 seen 0x%08h", status));
    irq_clear(10'h060);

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

  // rst_core_n against a command or a status read on its way to clk_core.
  // Edges are counted from the clk_cfg edge that launches the valids, so
  // even indices are clk_cfg edges. A time between two edges gets the later
  // one, which for a handshake sample is the edge that takes it.
  function automatic int edge_index(input realtime base, input realtime when);
    return int'($ceil((when - base) / period_ns - 0.001));
  endfunction

  // Valids just after a clk_cfg edge, rst_core_n falling offset cycles and
  // delay_ns after it and rising 16 cycles later. The response's ready is
  // high throughout, so an answer's valid rose two edges before its handshake.
  realtime     cut_launch;
  realtime     cut_fall;
  realtime     cut_rise;

  task automatic cut_access_by_reset(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                     input int offset, input real delay_ns);
    @(posedge clk_cfg);
    cut_launch = $realtime + 2.0 * period_ns;
    wait_until(cut_launch - 0.5 * period_ns);
    if (write) begin
      u_axi.write_request_start(addr, data);
      u_axi.write_response_start();
    end else begin
      u_axi.read_request_start(addr);
      u_axi.read_response_start();
    end
    wait_until(cut_launch + offset * period_ns + delay_ns);
    rst_core_n = 1'b0;
    cut_fall = $realtime;
  endtask

  task automatic cut_release;
    wait_until(cut_fall + 16.0 * period_ns);
    rst_core_n = 1'b1;
    cut_rise = $realtime;
  endtask

  // rst_core_n passes a two-flop synchronizer both ways, so the clk_core
  // logic takes the reset at the third edge after the fall and runs again
  // from the third edge after the rise. The bench keeps both well clear of an
  // edge, so the fourth edge of a late fall never applies.
  function automatic int cut_reset_begin();
    return edge_index(cut_launch, cut_fall) + 2;
  endfunction

  function automatic int cut_reset_end();
    return edge_index(cut_launch, cut_rise) + 2;
  endfunction

  // An answer given before the reset ends carries what the access did
  // before the reset, and goes out by the reset's second clk_cfg edge. A
  // status read's answer leaves the register file one clk_cfg cycle after a
  // command's.
  function automatic bit cut_answer_early(input int answer_edge);
    int acts;
    acts = cut_reset_begin();
    return answer_edge <= acts + acts % 2 + 2;
  endfunction

  // Power-up written from OFF with the rail discharged. Carried out before
  // the reset, it is undone by it and answered before the reset ends. Else
  // it is carried out once after the reset and answered after it.
  task automatic cut_power_up(input int offset, input real delay_ns, inout int early, inout int late,
                              inout int forbidden);
    logic [31:0] status;
    logic [31:0] irq;
    logic [1:0]  resp;
    int          rises;
    int          rises_before;
    int          rises_after;
    int          answer_edge;
    int          end_edge;
    string       what;
    string       outcome;

    what = $sformatf("power-up with rst_core_n %0d cycles and %0.0f ps after the write", offset, delay_ns * 1000.0);
    read_power(status);
    if (status[2:0] != PWR_OFF)
      power_down(what);
    wait_signal(1, 1'b0, 400, what);
    irq_clear(10'h3FF);

    // Write and reset
    rises = u_regulator.req_rises;
    cut_access_by_reset(1, REG_PWR_CTRL, 32'h1, offset, delay_ns);
    wait_until(cut_launch + cut_reset_begin() * period_ns + skew);
    rises_before = u_regulator.req_rises - rises;
    cut_release();
    rises = u_regulator.req_rises;
    u_axi.write_request_wait();
    u_axi.write_response_wait(resp);
    core_wait(60);
    rises_after = u_regulator.req_rises - rises;
    answer_edge = edge_index(cut_launch, u_axi.b_time) - 2;
    end_edge = cut_reset_end();

    // Outcome
    outcome = "";
    if (answer_edge >= end_edge) begin
      if (resp !== OKAY || rises_after != 1) begin
        outcome = "answered after the reset";
      end else begin
        wait_power_state(PWR_ON, 200, what);
        reg_read(REG_IRQ_STATUS, irq);
        if (irq[5] !== 1'b1)
          outcome = "ON without the power-up-done interrupt";
        else
          late++;
      end
    end else if (cut_answer_early(answer_edge)) begin
      read_power(status);
      reg_read(REG_IRQ_STATUS, irq);
      if (resp !== OKAY || rises_before == 0 || rises_after != 0 || status[2:0] != PWR_OFF || irq[5] !== 1'b0)
        outcome = $sformatf("answered before the reset ended, PWR_STATUS 0x%03h IRQ_STATUS 0x%03h", status, irq);
      else
        early++;
    end else begin
      outcome = "answered inside the reset";
    end
    if (outcome != "") begin
      forbidden++;
      $display("%s: %s, %s with bvalid from edge %0d, rst_core_n acting from edge %0d to %0d, pwr_ba_req rising %0d times before and %0d after",
               what, outcome, u_axi.resp_name(resp), answer_edge, cut_reset_begin(), end_edge - 1,
               rises_before, rises_after);
    end
  endtask

  // Register read with VDD_BA ON and channel 1 armed: the value before the
  // reset or, answered after it, the value after
  task automatic cut_read(input logic [15:0] addr, input logic [31:0] value_before, input logic [31:0] value_after,
                          input logic [31:0] mask_after, input int offset, input real delay_ns,
                          inout int early, inout int late, inout int forbidden);
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  resp;
    int          answer_edge;
    int          end_edge;
    string       what;
    string       outcome;

    what = $sformatf("read of 0x%04h with rst_core_n %0d cycles and %0.0f ps after it", addr, offset, delay_ns * 1000.0);
    read_power(status);
    if (status[2:0] != PWR_ON) begin
      wait_signal(1, 1'b0, 400, what);
      power_up(what);
    end
    reg_read(ch_reg(1, CH_STATUS), status);
    if (status[1:0] == 2'd0)
      arm(1);

    // Read and reset
    cut_access_by_reset(0, addr, 32'h0, offset, delay_ns);
    cut_release();
    u_axi.read_request_wait();
    u_axi.read_response_wait(data, resp);
    answer_edge = edge_index(cut_launch, u_axi.r_time) - 2;
    end_edge = cut_reset_end();

    // Outcome
    outcome = "";
    if (resp !== OKAY)
      outcome = "refused";
    else if (answer_edge >= end_edge && (data & mask_after) !== value_after)
      outcome = $sformatf("answered after the reset, expected 0x%08h under mask 0x%08h", value_after, mask_after);
    else if (answer_edge >= end_edge)
      late++;
    else if (!cut_answer_early(answer_edge))
      outcome = "answered inside the reset";
    else if (data !== value_before)
      outcome = $sformatf("answered before the reset ended, expected 0x%08h", value_before);
    else
      early++;
    if (outcome != "") begin
      forbidden++;
      $display("%s: %s, %s 0x%08h with rvalid from edge %0d, rst_core_n acting from edge %0d to %0d",
               what, outcome, u_axi.resp_name(resp), data, answer_edge, cut_reset_begin(), end_edge - 1);
    end
  endtask

  task automatic test_resets;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  resp_write;
    logic [3:0]  captured;
    realtime     released;
    real         delays [0:2];
    int          early;
    int          late;
    int          forbidden;
    string       name;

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

    // rst_core_n falls 100, 400 and 800 ps after each edge in turn, so that
    // the reset begins at every edge from 5 to 17. That runs from long before
    // the access reaches clk_core until long after its answer.
    group("resets: rst_core_n across a power-up write");
    delays = '{0.1, 0.4, 0.8};
    early = 0;
    late = 0;
    forbidden = 0;
    for (int offset = 2; offset <= 14; offset++)
      for (int k = 0; k < 3; k++)
        cut_power_up(offset, delays[k], early, late, forbidden);
    $display("power-up across rst_core_n: %0d carried out before the reset and undone, %0d carried out after it, %0d forbidden",
             early, late, forbidden);
    if (early == 0 || late == 0)
      error("rst_core_n sweep did not cross the power-up write");
    case_verdict("reset_power_up", forbidden, 39);

    group("resets: rst_core_n across status and COEF reads");
    for (int kind = 0; kind < 2; kind++) begin
      early = 0;
      late = 0;
      forbidden = 0;
      for (int offset = 2; offset <= 14; offset++)
        for (int k = 0; k < 3; k++)
          if (kind == 0) begin
            cut_read(REG_PWR_STATUS, 32'h13, 32'h0, 32'h0000_0307, offset, delays[k], early, late, forbidden);
            cut_read(ch_reg(1, CH_STATUS), 32'h5, 32'h0, 32'hFFFF_FFFF, offset, delays[k], early, late, forbidden);
          end else begin
            cut_read(ch_reg(1, CH_COEF), channel_word(1, W_COEF), channel_word(1, W_COEF), 32'hFFFF_FFFF,
                     offset, delays[k], early, late, forbidden);
          end
      name = kind == 0 ? "reset_status_read" : "reset_coef_read";
      $display("%s: %0d reads answered before the reset ended, %0d after it, %0d forbidden",
               name, early, late, forbidden);
      if (early == 0 || late == 0)
        error("rst_core_n sweep did not cross the reads");
      case_verdict(name, forbidden, kind == 0 ? 78 : 39);
    end
    wait_signal(1, 1'b0, 400, "after the reads");
    power_up("after the reads");
    reg_check(ch_reg(1, CH_STATUS), 32'h0, 32'hFFFF_FFFF, "STATUS after the reads");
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

  // The stream and the regulator request stay low from the third clk_core
  // edge after rst_core_n falls until the next power-up. The watch is set at
  // the fall, which lies well clear of an edge.
  bit          core_reset_watch = 0;
  int          core_reset_edges = 0;

  always @(posedge clk_core)
    if (core_reset_watch)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;

  always @(negedge clk_core)
    if (core_reset_watch && core_reset_edges >= 3 && (res_tvalid !== 1'b0 || pwr_ba_req !== 1'b0))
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

  // ------------------------------------------------------------------
  // Races between requests, swept in clk_core cycles

  // The bench's own clk_core edges, for placing events and counting cycles
  realtime     core_edge_first = 0.0;
  realtime     core_edge_period = 1.0;

  initial begin
    @(posedge clk_core);
    core_edge_first = $realtime;
    @(posedge clk_core);
    core_edge_period = $realtime - core_edge_first;
  end

  // clk_core rising edges up to a time
  function automatic longint core_edges_to(input realtime when);
    return longint'($floor((when - core_edge_first) / core_edge_period)) + 1;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Leaves the TAP in Update-DR of MBIST_CTRL with a 1 shifted in, so that
  // the next rising edge of tck requests the BIST start
  task automatic tap_start_prepare;
    logic unused;
    u_tap.step(1'b1);
    u_tap.step(1'b0);
    u_tap.step(1'b0);
    u_tap.clock(1'b1, 1'b1, unused);
    u_tap.step(1'b1);
  endtask

  // Rising edge out of Update-DR, then Run-Test/Idle until the request and
  // its acknowledge have crossed back
  bit          tap_release_go = 0;
  realtime     tap_start_time;

  initial forever begin
    wait (tap_release_go);
    u_tap.step(1'b0);
    tap_start_time = $realtime;
    u_tap.idle(4);
    tap_release_go = 0;
  end

  // Called at once after tap_start_prepare, while tck is still high. It
  // places the start request offset clk_core cycles after the clk_cfg edge
  // given as launch, and returns half a cycle before that edge, so that an
  // access handed to u_axi then starts there. The request comes 0.4 of a
  // cycle after a clk_core edge, so that the synchronizer takes it at the
  // next edge, in RTL and netlists alike.
  task automatic tap_start_place(input int offset, input realtime update_time, output realtime launch);
    int cfg_edges;
    @(posedge clk_cfg);
    cfg_edges = 1;
    while ($realtime + (2.0 * cfg_edges + offset + 0.4) * core_edge_period < update_time + 20.0)
      cfg_edges++;
    launch = $realtime + 2.0 * cfg_edges * core_edge_period;
    tck_rise_at = launch + (offset + 0.4) * core_edge_period;
    tap_release_go = 1;
    wait_until(launch - 0.5 * core_edge_period);
  endtask

  // rst_core_n, then VDD_BA back on. A BIST run is stopped this way, as in
  // the transfers test, so that the sweep need not wait for its 2,572 cycles.
  task automatic restart_core(input string what);
    pulse_core_reset(16);
    wait_signal(1, 1'b0, 100, what);
    power_up(what);
  endtask

  task automatic case_verdict(input string name, input int forbidden, input int offsets);
    if (forbidden == 0) begin
      $display("CASE %s PASS", name);
    end else begin
      $display("CASE %s FAIL: %0d of %0d offsets gave a forbidden outcome", name, forbidden, offsets);
      error($sformatf("race case %s failed", name));
    end
  endtask

  // Case tap_bist_access: the TAP start request comes offset clk_core
  // cycles after the valids of a mask access. Two synchronizer flops and
  // the cycle that takes the start make three edges, and the core's answer
  // needs two more to reach the AXI response, so a start requested six or
  // more edges before the response sample was taken while the access waited.
  task automatic race_bist_access(input bit write, input int first, input int last, inout int forbidden);
    logic [15:0] addr;
    logic [31:0] lane;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] status_before;
    logic [1:0]  resp;
    bit          taken;
    bit          dropped_start;
    realtime     update_time;
    realtime     launch;
    realtime     answer_time;
    longint      edges;
    int          refused;
    int          dropped;
    int          answered;
    int          waiting;
    int          wrong;
    int          lost;
    int          other;
    string       kind;
    string       what;
    string       outcome;

    kind = write ? "mask write" : "mask read";
    addr = mask_addr(1, 9);
    refused = 0;
    dropped = 0;
    answered = 0;
    waiting = 0;
    wrong = 0;
    lost = 0;
    other = 0;

    for (int offset = first; offset <= last; offset++) begin
      what = $sformatf("tap_bist_access %s, offset %0d", kind, offset);
      lane = 32'h3C5A_0000 + 32'(offset + 64);
      reg_write(addr, lane);
      reg_read(REG_BIST_STATUS, status_before);

      // Start and access
      tap_start_prepare();
      update_time = $realtime;
      tap_start_place(offset, update_time, launch);
      if (write) begin
        u_axi.write_request_start(addr, ~lane);
        u_axi.write_response_start();
        u_axi.write_request_wait();
        u_axi.write_response_wait(resp);
        answer_time = u_axi.b_time;
      end else begin
        u_axi.read_request_start(addr);
        u_axi.read_response_start();
        u_axi.read_response_wait(data, resp);
        answer_time = u_axi.r_time;
      end
      wait (!tap_release_go);
      edges = core_edges_to(answer_time) - core_edges_to(tap_start_time);

      // A start taken shows busy, and a start dropped leaves BIST_STATUS as it was
      reg_read(REG_BIST_STATUS, status);
      taken = status[23:22] == 2'b10;
      dropped_start = status == status_before && status[23] == 1'b0;
      outcome = "";
      if (taken && resp === SLVERR) begin
        refused++;
      end else if (taken && resp === OKAY && !write && data !== lane) begin
        outcome = $sformatf("OKAY with 0x%08h, stored 0x%08h", data, lane);
        wrong++;
      end else if (taken && resp === OKAY && edges >= 6) begin
        outcome = $sformatf("OKAY, start taken while the access waited (requested %0d cycles before the response)", edges);
        waiting++;
      end else if (taken && resp === OKAY) begin
        answered++;
      end else if (dropped_start && resp === OKAY) begin
        if (write)
          reg_read(addr, data);
        if (write && data !== ~lane) begin
          outcome = $sformatf("OKAY, start dropped, lane reads 0x%08h, written 0x%08h", data, ~lane);
          lost++;
        end else if (!write && data !== lane) begin
          outcome = $sformatf("OKAY with 0x%08h, stored 0x%08h", data, lane);
          wrong++;
        end else begin
          dropped++;
        end
      end else begin
        outcome = $sformatf("%s with BIST_STATUS 0x%08h, before 0x%08h", u_axi.resp_name(resp), status, status_before);
        other++;
      end
      if (outcome != "") begin
        forbidden++;
        $display("tap_bist_access %s offset %0d: %s", kind, offset, outcome);
      end

      if (status[23] === 1'b1)
        restart_core(what);
    end
    $display("tap_bist_access %s, start %0d to %0d cycles after the access: %0d refused, %0d start dropped, %0d answered first, %0d taken while waiting, %0d wrong data, %0d lost writes, %0d other",
             kind, first, last, refused, dropped, answered, waiting, wrong, lost, other);
  endtask

  // Case arm_after_tap: the TAP start request comes offset clk_core cycles
  // after the valids of an arming CTRL write to channel 0
  task automatic race_arm_after_tap(input int first, input int last, inout int forbidden);
    logic [31:0] status;
    logic [31:0] status_before;
    logic [31:0] state;
    logic [1:0]  resp;
    realtime     update_time;
    realtime     launch;
    int          armed;
    int          refused;
    int          during;
    int          other;
    string       what;
    string       outcome;

    armed = 0;
    refused = 0;
    during = 0;
    other = 0;

    for (int offset = first; offset <= last; offset++) begin
      what = $sformatf("arm_after_tap offset %0d", offset);
      reg_read(REG_BIST_STATUS, status_before);

      // Start and arm
      tap_start_prepare();
      update_time = $realtime;
      tap_start_place(offset, update_time, launch);
      u_axi.write_request_start(ch_reg(0, CH_CTRL), 32'h1);
      u_axi.write_response_start();
      u_axi.write_request_wait();
      u_axi.write_response_wait(resp);
      wait (!tap_release_go);
      reg_read(REG_BIST_STATUS, status);
      reg_read(ch_reg(0, CH_STATUS), state);

      // Armed and locked with the start dropped, or refused and BIST to done
      outcome = "";
      if (resp === OKAY && status == status_before && status[23] == 1'b0 && state[2:0] == 3'b101) begin
        armed++;
        abort(0);
        check_channel_state(0, 0, 0, {what, ": abort"});
      end else if (resp === SLVERR && status[23:22] == 2'b10 && state[2:0] == 3'b000) begin
        wait_bist(2000, what, status);
        if (status !== 32'h0040_0000)
          outcome = $sformatf("arm refused, BIST ended with BIST_STATUS 0x%08h", status);
        else
          refused++;
        check_channel_state(0, 0, 0, {what, ": after BIST"});
      end else begin
        if (resp === OKAY && status[23] === 1'b1) begin
          outcome = $sformatf("arm answered OKAY while BIST runs, STATUS 0x%08h", state);
          during++;
        end else begin
          outcome = $sformatf("arm %s, BIST_STATUS 0x%08h, STATUS 0x%08h", u_axi.resp_name(resp), status, state);
          other++;
        end
        if (state[2:0] != 3'b000)
          abort(0);
        if (status[23] === 1'b1)
          wait_bist(2000, what, status);
        check_channel_state(0, 0, 0, {what, ": cleaned up"});
      end
      if (outcome != "") begin
        forbidden++;
        $display("arm_after_tap offset %0d: %s", offset, outcome);
      end
    end
    $display("arm_after_tap, start %0d to %0d cycles after the arm: %0d armed with the start dropped, %0d refused with BIST done, %0d armed during BIST, %0d other",
             first, last, armed, refused, during, other);
  endtask

  // Case loss_last_bin: pwr_ba_good falls offset clk_core cycles after the
  // timeline entry that follows channel 3's last captured sample. Each frame
  // gets a rank (0 none, 1 status 2 with bins cut, 2 status 2 with every bin,
  // 3 status 0), and a later loss must never give a lower one. The stream
  // sends only closed frames, so a loss after a frame's first word has left
  // came after its trailer was recorded and must not give status 2.
  task automatic race_loss_last_bin(input int first, input int last, inout int forbidden);
    logic [31:0] status;
    logic [63:0] seen;
    logic [63:0] expected;
    int          start;
    int          words;
    int          rank;
    int          rank_before;
    int          cut_lanes;
    int          bad_lanes;
    int          no_frame;
    int          cut;
    int          whole;
    int          complete;
    int          complete_cut;
    int          other;
    int          last_loss;
    int          first_complete;
    int          lead;
    int          last_loss_lead;
    int          first_complete_lead;
    string       what;
    string       outcome;

    start = channel_word(3, W_FRAME);
    words = channel_word(3, W_DATA_WORDS);
    no_frame = 0;
    cut = 0;
    whole = 0;
    complete = 0;
    complete_cut = 0;
    other = 0;
    rank_before = 0;
    last_loss = -1;
    first_complete = -1;
    last_loss_lead = 0;
    first_complete_lead = 0;
    u_stream.ready_mode = 0;

    for (int offset = first; offset <= last; offset++) begin
      what = $sformatf("loss_last_bin offset %0d", offset);
      read_power(status);
      if (status[2:0] != PWR_ON)
        power_up(what);
      write_mask(3);

      // Run and loss
      u_stream.expect_frame(3, start, words, -1);
      run_case(4'b1000, end_entry(3) + 1);
      core_wait(offset);
      u_regulator.loss(10);
      wait_power_state(PWR_OFF, 200, what);
      core_wait(64);

      // Frame against the case's words
      outcome = "";
      cut_lanes = 0;
      bad_lanes = 0;
      if (u_stream.pending() != 0) begin
        u_stream.flush();
        rank = 0;
        no_frame++;
      end else begin
        for (int w = 0; w < u_stream.judged_words_seen; w++) begin
          seen = u_stream.judged_words[w];
          expected = u_stream.expected_words[start + w];
          for (int lane = 0; lane < 4; lane++) begin
            if (seen[16*lane +: 16] === expected[16*lane +: 16])
              continue;
            if (seen[16*lane +: 16] === 16'h8000)
              cut_lanes++;
            else
              bad_lanes++;
          end
        end
        if (u_stream.judged_words_seen < words)
          cut_lanes++;
        lead = core_edges_to(u_stream.judged_first_time) - core_edges_to(u_regulator.good_fall_time);
        if (u_stream.judged_status == 0) begin
          rank = 3;
          if (first_complete < 0) begin
            first_complete = offset;
            first_complete_lead = lead;
          end
          if (cut_lanes != 0 || bad_lanes != 0) begin
            outcome = $sformatf("status 0 with %0d of %0d data words, lanes read as 0x8000: %0d, other wrong lanes: %0d",
                                u_stream.judged_words_seen, words, cut_lanes, bad_lanes);
            complete_cut++;
          end else begin
            complete++;
          end
        end else if (u_stream.judged_status == 2) begin
          rank = cut_lanes != 0 ? 1 : 2;
          last_loss = offset;
          last_loss_lead = lead;
          if (bad_lanes != 0) begin
            outcome = $sformatf("status 2, lanes neither the sum nor 0x8000: %0d", bad_lanes);
            other++;
          end else if (lead <= 0) begin
            outcome = $sformatf("status 2 on a frame whose first word left %0d cycles before pwr_ba_good fell", -lead);
            other++;
          end else if (cut_lanes != 0) begin
            cut++;
          end else begin
            whole++;
          end
        end else begin
          rank = 0;
          outcome = $sformatf("status %0d", u_stream.judged_status);
          other++;
        end
      end
      if (outcome == "" && rank < rank_before) begin
        outcome = $sformatf("rank %0d after rank %0d at an earlier loss", rank, rank_before);
        other++;
      end
      if (rank > rank_before)
        rank_before = rank;
      if (outcome != "") begin
        forbidden++;
        $display("loss_last_bin offset %0d: %s", offset, outcome);
      end
    end
    power_up("after the loss sweep");
    $display("loss_last_bin, loss %0d to %0d cycles after the last sample: %0d no frame, %0d status 2 with bins cut, %0d status 2 with every bin, %0d status 0 complete, %0d status 0 with bins cut, %0d other",
             first, last, no_frame, cut, whole, complete, complete_cut, other);
    $display("loss_last_bin: status 2 up to offset %0d, pwr_ba_good falling %0d cycles before the frame's first word; status 0 from offset %0d, %0d cycles before",
             last_loss, last_loss_lead, first_complete, first_complete_lead);
  endtask

  // Case half_reuse: channel 3's last captured sample comes offset clk_core
  // cycles late. With res_tready low the stream holds channel 0's frame and
  // the first word of channel 1's, so channel 1's frame stays in its half
  // and channel 2's frame takes the other; channel 3's frame then waits for
  // channel 1's half. A start in the cycle after channel 1's frame closes,
  // before the stream marks the half full, writes over that frame.
  // res_tready rises once every frame has had time to close, and each
  // channel must then get its own frame, exact.
  //
  // The stream counts frame faults here instead of failing the bench, so
  // that the sweep runs to its end on an RTL that mixes frames.
  task automatic race_half_reuse(input int first, input int last, inout int forbidden);
    int          exact;
    int          mixed;
    int          lost;
    int          missing;
    string       what;

    exact = 0;
    mixed = 0;
    lost = 0;
    u_stream.count_faults = 1;

    for (int offset = first; offset <= last; offset++) begin
      what = $sformatf("half_reuse offset %0d", offset);
      u_stream.faults = 0;
      u_stream.fault_text = "";

      // Run with channel 3's last sample held back
      u_stream.ready_mode = 2;
      expect_frames();
      run_case(15, end_entry(3));
      core_wait(offset);
      play(case_cfg[0]);
      core_wait(120);

      // Stream released
      u_stream.ready_mode = 0;
      missing = 0;
      for (int waited = 0; u_stream.pending() != 0; waited++) begin
        if (waited == 400) begin
          missing = u_stream.pending();
          u_stream.flush();
          break;
        end
        core_wait(1);
      end
      for (int channel = 0; channel < 4; channel++)
        wait_unlocked(channel, 40, what);

      if (u_stream.faults == 0 && missing == 0) begin
        exact++;
        continue;
      end
      if (u_stream.faults != 0)
        mixed++;
      else
        lost++;
      forbidden++;
      $display("half_reuse offset %0d: %0d frame faults, %0d frames missing%s%s", offset, u_stream.faults, missing,
               u_stream.fault_text == "" ? "" : ", first: ", u_stream.fault_text);

      // Restart the core: frames mixed in a half leave the stream sending
      // the halves out of turn, which would shift every later point
      restart_core(what);
      configure_case();
    end
    u_stream.count_faults = 0;
    $display("half_reuse, channel 3's last sample %0d to %0d cycles late: %0d exact, %0d with frames mixed, %0d with frames lost",
             first, last, exact, mixed, lost);
  endtask

  // Case sum_read_start: sum read of channel 3, bin 1, against the start of
  // its readout. With res_tready low the stream's output register and skid
  // queue take channel 0's two words and the first of channel 1, so channel
  // 1's frame holds one half and channel 2's the other, and channel 3's
  // frame starts only once three words have gone. res_tready rises offset
  // clk_core cycles after the clk_cfg edge at which the read starts.
  //
  // The timeline stops until both halves are closed, before channel 3 ends
  // its run, so that channel 3's frame never waits for a half still being
  // written, the race of case half_reuse.
  //
  // Each offset prints its outcome at once, because on an RTL where the read
  // meets the readout the partition's own assertion stops the simulation.
  task automatic race_sum_read_start(input int first, input int last, inout int forbidden);
    logic [31:0] data;
    logic [31:0] stored;
    logic [1:0]  resp;
    realtime     launch;
    realtime     ready_time;
    int          refused;
    int          okay;
    int          other;
    string       what;

    stored = case_sum[channel_word(3, W_SUM) + 1];
    refused = 0;
    okay = 0;
    other = 0;

    for (int offset = first; offset <= last; offset++) begin
      what = $sformatf("sum_read_start offset %0d", offset);

      // Frames of channels 1 and 2 held, channel 3 DONE
      u_stream.ready_mode = 2;
      expect_frames();
      run_case(15, end_entry(2) + 2);
      wait_readout(2, 100, what);
      core_wait(60);
      reg_check(REG_RD_STATUS, 32'h0000_0004, 32'h0000_0007, {what, ": channel 2 closed"});
      play(case_cfg[0]);
      wait_channel_state(3, 3, 100, what);
      core_wait(40);
      reg_check(REG_RD_STATUS, 32'h0000_0004, 32'h0000_0007, {what, ": channel 3 waiting"});

      // Read and res_tready, in time order
      @(posedge clk_cfg);
      launch = $realtime + 2.0 * (2 + (first < 0 ? -first : 0)) * core_edge_period;
      ready_time = launch + (offset - 0.5) * core_edge_period;
      if (ready_time < launch - 0.5 * core_edge_period) begin
        wait_until(ready_time);
        u_stream.ready_mode = 0;
        wait_until(launch - 0.5 * core_edge_period);
        u_axi.read_request_start(sum_addr(3, 1));
      end else begin
        wait_until(launch - 0.5 * core_edge_period);
        u_axi.read_request_start(sum_addr(3, 1));
        wait_until(ready_time);
        u_stream.ready_mode = 0;
      end
      u_axi.read_response_start();
      u_axi.read_response_wait(data, resp);

      if (resp === SLVERR) begin
        refused++;
        $display("sum_read_start offset %0d: SLVERR", offset);
      end else if (resp === OKAY && data === stored) begin
        okay++;
        $display("sum_read_start offset %0d: OKAY with the stored sum", offset);
      end else begin
        forbidden++;
        other++;
        $display("sum_read_start offset %0d: %s with 0x%08h, stored 0x%08h", offset, u_axi.resp_name(resp), data, stored);
      end
      wait_frames(2000, what);
      wait_unlocked(3, 40, what);
    end
    $display("sum_read_start, res_tready %0d to %0d cycles after the read: %0d refused, %0d OKAY with the stored sum, %0d other",
             first, last, refused, okay, other);
  endtask

  // The sum read case runs last, since on an RTL that lets the read meet
  // the readout it ends the simulation
  task automatic test_races;
    logic [3:0] captured;
    int         forbidden;

    group("races: power-up, short case and MBIST_CTRL");
    u_regulator.down_delay = 8;
    power_up();
    load_case("short");
    configure_case();
    u_tap.leave_reset();
    u_tap.shift_ir(4'b1000, captured);

    group("races: tap_bist_access");
    forbidden = 0;
    race_bist_access(1, -2, 26, forbidden);
    race_bist_access(0, -2, 26, forbidden);
    case_verdict("tap_bist_access", forbidden, 58);

    group("races: arm_after_tap");
    forbidden = 0;
    race_arm_after_tap(2, 9, forbidden);
    case_verdict("arm_after_tap", forbidden, 8);

    group("races: loss_last_bin");
    configure_case();
    forbidden = 0;
    race_loss_last_bin(20, 62, forbidden);
    case_verdict("loss_last_bin", forbidden, 43);

    group("races: half_reuse");
    forbidden = 0;
    race_half_reuse(0, 16, forbidden);
    case_verdict("half_reuse", forbidden, 17);

    group("races: sum_read_start");
    forbidden = 0;
    race_sum_read_start(-2, 10, forbidden);
    case_verdict("sum_read_start", forbidden, 13);
    u_stream.ready_mode = 0;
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

  initial begin
    wait (test_id == 12);
    test_races();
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
    else if (test == "races")
      test_id = 12;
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
