`timescale 1ns/1ps

// Power-off simulation of bpa_top: partition outputs unknown while VDD_BA is off
module bpa_poweroff_tb;

`include "bpa_sim_harness.svh"
`include "bpa_part_outputs.svh"
`include "aon_flops.svh"

  localparam string CASE_DIR = "tests/cases/poweroff/";

  localparam int STATUS_DOWN = 1;
  localparam int STATUS_LOSS = 2;

  // Reference copy on the same inputs, whose partition outputs are never
  // forced. Its outputs are read through its ports.
  bpa_top reference (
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
    .res_tdata   (),
    .res_tvalid  (),
    .res_tready  (res_tready),
    .res_tlast   (),
    .res_tid     (),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (axi_rready),
    .axi_irq     (),
    .trig_ext    (trig_ext),
    .trig_slot   (trig_slot),
    .pwr_ba_req  (),
    .pwr_ba_good (pwr_ba_good),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  int rail_offs = 0;
  longint off_cycles = 0;

`ifdef BPA_START_TOP
  // Netlist flops start from random values, the same in both copies, and the
  // partitions' flops and SRAM words take new ones whenever the rail goes
  // off. An X would stay in places where the silicon has a known value,
  // because the gates reconverge on it. The top's u_readout.bin[3] takes
  // QN AND NOT QN in reset, for example, and bit 0 of a partition's new sum
  // takes the same form of the unused old sum in burst 0.
  int start_seed = 1;
  bit [`BPA_START_TOP_BITS-1:0] top_state;
  bit [`BPA_START_PART_BITS-1:0] part_state;

  initial begin
    void'($value$plusargs("seed=%d", start_seed));
    for (int k = 0; k < `BPA_START_TOP_BITS; k += 32)
      top_state[k +: 32] = $random(start_seed);
    `BPA_START_TOP(dut, top_state)
    `BPA_START_TOP(reference, top_state)
  end

  function automatic bit [127:0] sram_word(input int memory, input int word);
    bit [63:0] state;
    bit [127:0] value;
    state = {32'(start_seed), 8'(memory), 12'(rail_offs), 12'(word)} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int round = 0; round < 6; round++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      if (round >= 4)
        value[64 * (round - 4) +: 64] = state;
    end
    return value;
  endfunction

  task automatic new_part_state;
    for (int k = 0; k < `BPA_START_PART_BITS; k += 32)
      part_state[k +: 32] = $random(start_seed);
  endtask

  task automatic lose_part_state;
    new_part_state();
    `BPA_START_PART(`BPA_PART0(dut), part_state)
    `BPA_START_PART(`BPA_PART0(reference), part_state)
    new_part_state();
    `BPA_START_PART(`BPA_PART1(dut), part_state)
    `BPA_START_PART(`BPA_PART1(reference), part_state)
    new_part_state();
    `BPA_START_PART(`BPA_PART2(dut), part_state)
    `BPA_START_PART(`BPA_PART2(reference), part_state)
    new_part_state();
    `BPA_START_PART(`BPA_PART3(dut), part_state)
    `BPA_START_PART(`BPA_PART3(reference), part_state)
  endtask
`endif

  // Both copies' SRAMs lose their contents with the rail, as the silicon does
  always @(pwr_ba_good) begin
    if (pwr_ba_good !== 1'b1) begin
      rail_offs++;
      `BPA_FORCE_PART(`BPA_PART0(dut))
      `BPA_FORCE_PART(`BPA_PART1(dut))
      `BPA_FORCE_PART(`BPA_PART2(dut))
      `BPA_FORCE_PART(`BPA_PART3(dut))
      `BPA_CLEAR_SRAMS(`BPA_PART0(dut))
      `BPA_CLEAR_SRAMS(`BPA_PART1(dut))
      `BPA_CLEAR_SRAMS(`BPA_PART2(dut))
      `BPA_CLEAR_SRAMS(`BPA_PART3(dut))
      `BPA_CLEAR_SRAMS(`BPA_PART0(reference))
      `BPA_CLEAR_SRAMS(`BPA_PART1(reference))
      `BPA_CLEAR_SRAMS(`BPA_PART2(reference))
      `BPA_CLEAR_SRAMS(`BPA_PART3(reference))
`ifdef BPA_START_PART
      lose_part_state();
`endif
    end else begin
      `BPA_RELEASE_PART(`BPA_PART0(dut))
      `BPA_RELEASE_PART(`BPA_PART1(dut))
      `BPA_RELEASE_PART(`BPA_PART2(dut))
      `BPA_RELEASE_PART(`BPA_PART3(dut))
    end
  end

  always @(posedge clk_core)
    if (pwr_ba_good !== 1'b1)
      off_cycles++;

  // Progress of a gate-level run
  int progress = 0;
  initial void'($value$plusargs("progress=%d", progress));

  always @(posedge clk_core)
    if (progress > 0 && cycle % progress == 0) begin
      $display("[%0t] cycle %0d", $realtime, cycle);
      $fflush();
    end

  // Always-on flops of both copies. A bit that is known in the reference
  // must be known and equal in the tested copy, else the unknown partition
  // outputs reached it. RTL takes the else branch of an unknown condition,
  // so a leak can also show as a wrong known value.
  wire [AON_BITS-1:0] aon_tested = `BPA_AON_FLOPS(dut);
  wire [AON_BITS-1:0] aon_reference = `BPA_AON_FLOPS(reference);

  bit check_flops = 1'b0;
  bit [AON_BITS-1:0] known_tested;
  bit [AON_BITS-1:0] known_reference;
  bit [AON_BITS-1:0] flop_bad;
  bit [AON_BITS-1:0] flop_reported = '0;
  bit [AON_BITS-1:0] flop_seen = '0;
  int flop_failures = 0;

  always @(negedge clk_core) begin
    if (check_flops) begin
      known_tested = ~(aon_tested ^ aon_tested);
      known_reference = ~(aon_reference ^ aon_reference) & AON_FLOPS;
      flop_bad = known_reference & ~(known_tested & ~(aon_tested ^ aon_reference)) & ~flop_reported;
      if (flop_bad != '0) begin
        for (int index = 0; index < AON_BITS; index++) begin
          if (flop_bad[index]) begin
            flop_failures++;
            error($sformatf("always-on flop %s expected %b (reference), seen %b", aon_name(index),
                            aon_reference[index], aon_tested[index]), flop_failures <= MAX_REPORTS);
          end
        end
        flop_reported = flop_reported | flop_bad;
      end
      flop_seen = flop_seen | known_tested;
    end
  end

  // Top ports of both copies
  task automatic compare_port(input string name, input logic [63:0] tested, input logic [63:0] expected);
    if (tested !== expected) begin
      port_failures++;
      error($sformatf("%s expected 0x%0h (reference), seen 0x%0h", name, expected, tested),
            port_failures <= MAX_REPORTS);
    end
  endtask

  always @(negedge clk_core) begin
    if (check_data) begin
      compare_port("res_tdata", res_tdata, reference.res_tdata);
      compare_port("res_tvalid", res_tvalid, reference.res_tvalid);
      compare_port("res_tlast", res_tlast, reference.res_tlast);
      compare_port("res_tid", res_tid, reference.res_tid);
      compare_port("axi_awready", axi_awready, reference.axi_awready);
      compare_port("axi_wready", axi_wready, reference.axi_wready);
      compare_port("axi_bresp", axi_bresp, reference.axi_bresp);
      compare_port("axi_bvalid", axi_bvalid, reference.axi_bvalid);
      compare_port("axi_arready", axi_arready, reference.axi_arready);
      compare_port("axi_rdata", axi_rdata, reference.axi_rdata);
      compare_port("axi_rresp", axi_rresp, reference.axi_rresp);
      compare_port("axi_rvalid", axi_rvalid, reference.axi_rvalid);
      compare_port("axi_irq", axi_irq, reference.axi_irq);
      compare_port("pwr_ba_req", pwr_ba_req, reference.pwr_ba_req);
      compare_port("tdo", tdo, reference.tdo);
      compare_port("scan_out", scan_out, reference.scan_out);
    end
  end

  function automatic int flops_unknown();
    int count;
    count = 0;
    for (int index = 0; index < AON_BITS; index++)
      if (AON_FLOPS[index] && !flop_seen[index])
        count++;
    return count;
  endfunction

  // Result stream, one frame at a time, with res_tready low in a quarter of
  // the cycles so that the stream's skid queue fills
  always @(posedge clk_core) begin
    #0.1;
    res_tready = ($urandom_range(3) != 0);
  end

  logic [63:0] frame [0:256];
  int frame_length = 0;
  int frames = 0;
  int words = 0;
  logic [1:0] frame_channel;

  // Beats before the resets are not counted, since a netlist's random start
  // can show one
  always @(posedge clk_core) begin
    if (check_data && res_tvalid === 1'b1 && res_tready === 1'b1) begin
      if (words <= 256)
        frame[words] = res_tdata;
      words++;
      frame_channel = res_tid;
      if (res_tlast === 1'b1) begin
        frame_length = words;
        words = 0;
        frames++;
      end
    end
  end

  task automatic wait_frame(input int count, input int limit);
    int waited;
    waited = 0;
    while (frames < count) begin
      core_cycles(1);
      if (++waited > limit) begin
        error($sformatf("frame %0d not sent within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  // Samples every other cycle on channel 0, with trig_ext on tagged ones
  task automatic send_sample(input logic [15:0] value_i, input logic [15:0] value_q, input logic tag);
    @(posedge clk_core);
    #0.1;
    smp_i[0] = value_i;
    smp_q[0] = value_q;
    smp_vld[0] = 1'b1;
    trig_ext = tag;
    @(posedge clk_core);
    #0.1;
    smp_vld[0] = 1'b0;
    trig_ext = 1'b0;
  endtask

  // Memory BIST leaves every mask lane at 0, so a run needs no mask writes
  task automatic run_bist;
    logic [31:0] status;
    int reads;
    reg_write(REG_BIST_CTRL, 32'h1);
    reads = 0;
    do begin
      core_cycles(200);
      reg_read(REG_BIST_STATUS, status);
      if (++reads > 200) begin
        error($sformatf("BIST not done, BIST_STATUS 0x%08h", status));
        return;
      end
    end while (status[22] !== 1'b1);
    if (status[21:0] !== '0)
      error($sformatf("BIST_STATUS 0x%08h, expected no failure", status));
  endtask

  task automatic arm_channel(input logic [31:0] cfg_run, input logic [31:0] cfg_size);
    reg_write(channel_reg(0, CH_CFG_RUN), cfg_run);
    reg_write(channel_reg(0, CH_CFG_SIZE), cfg_size);
    reg_write(channel_reg(0, CH_CTRL), 32'h1);
    core_cycles(16);
  endtask

  // A run of 1,024 bins whose readout the rail leaves in the middle
  task automatic cut_readout(input bit planned);
    logic [31:0] status;
    logic [63:0] trailer;
    int reads;
    int first_frame;
    first_frame = frames;

    arm_channel(32'h0000_0200, 32'h0000_03FF);
    for (int number = 0; number < 1100; number++)
      send_sample($urandom, $urandom, number == 20);

    reads = 0;
    do begin
      reg_read(REG_RD_STATUS, status);
      if (++reads > 400) begin
        error("readout of channel 0 never started");
        return;
      end
    end while (status[0] !== 1'b1);
    core_cycles(300);

    if (planned) begin
      $display("[%0t] power-down request in the middle of a readout", $realtime);
      power_down();
    end else begin
      $display("[%0t] VDD_BA lost in the middle of a readout", $realtime);
      lose_rail();
      wait_power_state(PWR_OFF, 200);
      reg_read(REG_PWR_STATUS, status);
      if (status[9] !== 1'b1)
        error($sformatf("PWR_STATUS 0x%08h after the loss, expected the loss flag", status));
    end

    wait_frame(first_frame + 1, 4000);
    trailer = frame[frame_length - 1];
    if (trailer[33:32] !== (planned ? STATUS_DOWN : STATUS_LOSS) || trailer[10:0] !== 11'd1024
        || frame_length < 2 || frame_length > 256)
      error($sformatf("early frame: %0d words, trailer 0x%016h", frame_length, trailer));
    else
      $display("[%0t] frame closed after %0d data words, status %0d", $realtime, frame_length - 1,
               trailer[33:32]);
    reg_read(channel_reg(0, CH_STATUS), status);
    if (status[2:0] !== 3'b000)
      error($sformatf("channel 0 STATUS 0x%08h after the rail went off, expected IDLE and unlocked", status));
  endtask

  task automatic finish_run;
    $display("%0d always-on flop bits checked, %0d differ from the reference, %0d never known",
             AON_BITS, flop_failures, flops_unknown());
    $display("%0d failures at the top ports", port_failures);
    $display("VDD_BA off %0d times for %0d cycles of %0d", rail_offs, off_cycles, cycle);
    if (errors == 0)
      $display("POWEROFF PASS (%0d cycles)", cycle);
    else
      $display("POWEROFF FAIL (%0d errors)", errors);
    $finish;
  endtask

  // The self-test stops after its first failures
  int max_errors = 0;
  initial void'($value$plusargs("max_errors=%d", max_errors));

  always @(negedge clk_core) begin
    #0.2;
    if (max_errors > 0 && errors >= max_errors)
      finish_run();
  end

  // Workload after power-up against the model
  logic [31:0] setup [0:31];
  logic [35:0] samples [0:255];
  logic [63:0] expected [0:15];

  task automatic start_workload;
    for (int bin = 0; bin <= setup[1][9:0]; bin++)
      reg_write(16'h8000 + 16'(4 * bin), setup[4]);
    reg_write(channel_reg(0, CH_THR_HI), setup[2]);
    reg_write(channel_reg(0, CH_THR_LO), setup[3]);
    for (int k = 0; k < setup[9]; k++)
      reg_write(channel_reg(0, CH_COEF + 16'(4 * k)), setup[10 + k]);
    arm_channel(setup[0], setup[1]);
    for (int number = 0; number < setup[5]; number++)
      send_sample(samples[number][31:16], samples[number][15:0], samples[number][32]);
  endtask

  task automatic workload;
    logic [31:0] status;
    int first_frame;
    first_frame = frames;

    start_workload();
    wait_frame(first_frame + 1, 4000);
    if (frame_length != setup[7]) begin
      error($sformatf("workload frame of %0d words, expected %0d", frame_length, setup[7]));
    end else begin
      for (int index = 0; index < frame_length; index++)
        if (frame[index] !== expected[index])
          error($sformatf("workload frame word %0d: expected 0x%016h, seen 0x%016h",
                          index, expected[index], frame[index]));
    end
    if (frame_channel !== 2'd0)
      error($sformatf("workload frame on res_tid %0d, expected 0", frame_channel));
    reg_read(channel_reg(0, CH_IGNORED), status);
    if (status !== setup[6])
      error($sformatf("IGNORED 0x%08h, expected 0x%08h", status, setup[6]));
    reg_read(channel_reg(0, CH_STATUS), status);
    if (status[4] !== setup[8][0])
      error($sformatf("STATUS 0x%08h, mask fail expected %0d", status, setup[8][0]));
    $display("[%0t] workload frame of %0d words compared", $realtime, frame_length);
  endtask

  // The workload again, with VDD_BA lost halfway through its readout, which
  // starts while the last samples are sent. The readout is seen on the
  // partition's rd_en port, which keeps its name in the netlist.
  task automatic cut_workload;
    logic [31:0] status;
    logic [63:0] trailer;
    int waited;
    int first_frame;
    first_frame = frames;

    waited = 0;
    fork
      start_workload();
      begin
        while (`BPA_PART0(dut).rd_en !== 1'b1 && waited < 4000) begin
          @(posedge clk_core);
          waited++;
        end
        core_cycles(8);
        $display("[%0t] VDD_BA lost in the middle of the workload's readout", $realtime);
        lose_rail();
      end
    join
    if (waited >= 4000) begin
      error("readout of channel 0 never started");
      return;
    end
    wait_power_state(PWR_OFF, 200);
    reg_read(REG_PWR_STATUS, status);
    if (status[9] !== 1'b1)
      error($sformatf("PWR_STATUS 0x%08h after the loss, expected the loss flag", status));

    wait_frame(first_frame + 1, 4000);
    trailer = frame[frame_length - 1];
    if (trailer[33:32] !== STATUS_LOSS || trailer[10:0] !== 11'(setup[1][9:0] + 1)
        || frame_length >= setup[7])
      error($sformatf("cut frame: %0d words, trailer 0x%016h", frame_length, trailer));
    else
      $display("[%0t] frame closed after %0d data words, status %0d", $realtime, frame_length - 1,
               trailer[33:32]);
    reg_read(channel_reg(0, CH_STATUS), status);
    if (status[2:0] !== 3'b000)
      error($sformatf("channel 0 STATUS 0x%08h after the rail went off, expected IDLE and unlocked", status));
  endtask

  initial begin
    longint start;
    $readmemh({CASE_DIR, "setup.hex"}, setup);
    $readmemh({CASE_DIR, "samples.hex"}, samples);
    $readmemh({CASE_DIR, "frame.hex"}, expected);
    reset_from_unknown();
    check_data = 1'b1;
    check_flops = 1'b1;
    core_cycles(50);

    // The short sequence of the netlist run cuts the workload's readout in
    // place of the two long runs, which take 10,000 of the 12,600 cycles
    if ($test$plusargs("short")) begin
      $display("[%0t] power-up", $realtime);
      power_up();
      cut_workload();
    end else begin
      $display("[%0t] power-up", $realtime);
      power_up();
      reg_write(channel_reg(0, CH_COEF + 16'(4 * (setup[9] - 1))), 32'h0000_4000);
      run_bist();
      cut_readout(1'b1);

      $display("[%0t] power-up", $realtime);
      power_up();
      run_bist();
      cut_readout(1'b0);
    end

    $display("[%0t] power-up and workload", $realtime);
    start = cycle;
    power_up();
    workload();
    $display("[%0t] workload took %0d cycles from the power-up request", $realtime, cycle - start);

    $display("[%0t] power-down", $realtime);
    power_down();
    core_cycles(300);

    finish_run();
  end

endmodule
