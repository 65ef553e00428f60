`timescale 1ns/1ps

// Memory BIST of the final netlists, started over AXI4-Lite or the TAP

// Partition instances, as the harness names them
`define BPA_PART0(top) top.u_part0
`define BPA_PART1(top) top.u_part1
`define BPA_PART2(top) top.u_part2
`define BPA_PART3(top) top.u_part3

module bpa_mbist_tb;

`include "bpa_sim_harness.svh"
`include "bpa_part_outputs.svh"

  localparam logic [15:0] REG_IRQ_STATUS = 16'h0010;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  localparam int SRAMS = 18;
  localparam int UNTESTED = 18;
  localparam int DONE = 22;
  localparam int BUSY = 23;
  localparam int IRQ_BIST_DONE = 9;

  // Simulated time limit in ns. The longest run, started by the TAP, ends
  // after about 3,700 ns.
  localparam real RUN_LIMIT = 40000.0;

  // SRAMs by BIST_STATUS bit, named after their instances
  function automatic string sram_name(input int index);
    string collar [4] = '{"u_mask", "u_sum0", "u_sum1", "u_hist"};
    if (index < 16)
      return $sformatf("u_part%0d.u_collar.%s", index / 4, collar[index % 4]);
    return $sformatf("u_pingpong.g_half[%0d].u_sram", index - 16);
  endfunction

  // Accesses at every SRAM's pins. March C- is 5 writes and 5 reads of
  // each word.
  int reads [SRAMS];
  int writes [SRAMS];

  function automatic int words(input int index);
    return (index < 16 && index % 4 == 3) ? 64 : 256;
  endfunction

`define MBIST_COUNT(index, sram) \
  always @(posedge sram .clk) \
    if (sram .ce_in === 1'b1) begin \
      if (sram .we_in === 1'b1) \
        writes[index]++; \
      else if (sram .we_in === 1'b0) \
        reads[index]++; \
    end

`define MBIST_COUNT_PART(n, p) \
  `MBIST_COUNT(4 * n, p.\u_collar.u_mask.u_ram ) \
  `MBIST_COUNT(4 * n + 1, p.\u_collar.u_sum0.u_ram ) \
  `MBIST_COUNT(4 * n + 2, p.\u_collar.u_sum1.u_ram ) \
  `MBIST_COUNT(4 * n + 3, p.\u_collar.u_hist.u_ram )

  `MBIST_COUNT_PART(0, `BPA_PART0(dut))
  `MBIST_COUNT_PART(1, `BPA_PART1(dut))
  `MBIST_COUNT_PART(2, `BPA_PART2(dut))
  `MBIST_COUNT_PART(3, `BPA_PART3(dut))
  `MBIST_COUNT(16, dut.\u_pingpong.g_half[0].u_sram.u_ram )
  `MBIST_COUNT(17, dut.\u_pingpong.g_half[1].u_sram.u_ram )

  longint off_cycles = 0;

  always @(pwr_ba_good) begin
    if (pwr_ba_good !== 1'b1) begin
      `BPA_FORCE_PART(`BPA_PART0(dut))
      `BPA_FORCE_PART(`BPA_PART1(dut))
      `BPA_FORCE_PART(`BPA_PART2(dut))
      `BPA_FORCE_PART(`BPA_PART3(dut))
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

  // TAP: TMS and TDI change after the falling edge of tck, TDO is taken at
  // the rising edge
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #1.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_step(input logic tms_value);
    logic unused;
    tap_clock(tms_value, 1'b0, unused);
  endtask

  // trst_n's release passes a two-flop synchronizer in the TAP, so TMS
  // stays high for two more cycles before Run-Test/Idle
  task automatic tap_idle;
    repeat (2) tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // Run-Test/Idle through Capture and Shift, LSB first, and back
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic bit_out;
    tap_step(1'b1);
    if (instruction)
      tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_clock(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'd0, instruction}, captured);
    if (captured[3:0] !== 4'b0001)
      error($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_status(output logic [23:0] status);
    logic [31:0] data_out;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 24, '0, data_out);
    status = data_out[23:0];
  endtask

  // BIST run: start, wait for done, then BIST_STATUS over AXI
  string       scenario;
  logic [23:0] status;
  longint      start_cycle;
  longint      bist_cycles;
  bit          busy_seen;

  task automatic bist_axi;
    logic [31:0] data;
    int polls;
    start_cycle = cycle;
    reg_write(REG_BIST_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_BIST_STATUS, data);
      busy_seen |= data[BUSY] === 1'b1;
      if (++polls > 100) begin
        error($sformatf("BIST not done, BIST_STATUS 0x%08h", data));
        break;
      end
      if (data[DONE] !== 1'b1)
        core_cycles(200);
    end while (data[DONE] !== 1'b1);
    bist_cycles = cycle - start_cycle;
    status = data[23:0];
  endtask

  task automatic bist_tap;
    logic [31:0] unused;
    logic [31:0] data;
    logic [23:0] shifted;
    int polls;
    tap_instruction(IR_MBIST_CTRL);
    start_cycle = cycle;
    tap_shift(1'b0, 1, 32'h1, unused);
    polls = 0;
    do begin
      tap_status(shifted);
      busy_seen |= shifted[BUSY] === 1'b1;
      if (++polls > 20) begin
        error($sformatf("BIST not done, MBIST_STATUS 0x%06h", shifted));
        break;
      end
    end while (shifted[DONE] !== 1'b1);
    bist_cycles = cycle - start_cycle;
    $display("[%0t] MBIST_STATUS 0x%06h over the TAP, shift %0d", $realtime, shifted, polls);
    reg_read(REG_BIST_STATUS, data);
    status = data[23:0];
    if (data !== {8'd0, shifted})
      error($sformatf("MBIST_STATUS 0x%06h over the TAP, BIST_STATUS 0x%08h over AXI", shifted, data));
  endtask

  // Verdict. With VDD_BA on every SRAM is tested and passes. With VDD_BA
  // off the partitions are untested and their fail bits stay 0 behind the
  // clamps.
  task automatic report(input bit rail_on);
    string rail;
    logic [23:0] expected;
    logic [31:0] irq;
    string failed;
    int tested;
    int passed;

    if (rail_on)
      rail = "on";
    else
      rail = "off";
    reg_read(REG_IRQ_STATUS, irq);
    if (irq[IRQ_BIST_DONE] !== 1'b1)
      error($sformatf("IRQ_STATUS 0x%08h, expected BIST done", irq));
    if (!busy_seen)
      error("BIST_STATUS never showed busy");
    if (test_mode !== 1'b0 || scan_en !== 1'b0)
      error($sformatf("test_mode %b scan_en %b, expected scan off", test_mode, scan_en));

    tested = 0;
    passed = 0;
    failed = "";
    for (int index = 0; index < SRAMS; index++) begin
      logic untested;
      string accesses;
      bit complete;
      untested = index < 16 ? status[UNTESTED + index / 4] : 1'b0;
      accesses = $sformatf("%0d writes, %0d reads", writes[index], reads[index]);
      complete = writes[index] == 5 * words(index) && reads[index] == 5 * words(index);
      if (untested === 1'b1 && status[index] === 1'b0) begin
        $display("MBIST %-30s untested", sram_name(index));
      end else if (untested === 1'b0 && status[index] === 1'b0 && complete) begin
        $display("MBIST %-30s pass, %s", sram_name(index), accesses);
        tested++;
        passed++;
      end else begin
        $display("MBIST %-30s fail, BIST_STATUS fail %b untested %b, %s, expected %0d each",
                 sram_name(index), status[index], untested, accesses, 5 * words(index));
        if (untested === 1'b0)
          tested++;
        failed = {failed, " ", sram_name(index)};
        if (!complete)
          error($sformatf("%s: %s, expected %0d each", sram_name(index), accesses, 5 * words(index)));
      end
    end

    expected = rail_on ? 24'h40_0000 : 24'h7C_0000;
    if (status !== expected)
      error($sformatf("BIST_STATUS 0x%06h, expected 0x%06h", status, expected));
    $display("MBIST %s: BIST_STATUS 0x%06h after %0d cycles, VDD_BA %s, %0d SRAMs tested, %0d passed",
             scenario, status, bist_cycles, rail, tested, passed);
    if (errors == 0)
      $display("MBIST PASS %s (%0d cycles, %0d with VDD_BA off)", scenario, cycle, off_cycles);
    else if (failed != "")
      $display("MBIST FAIL %s: failed%s", scenario, failed);
    else
      $display("MBIST FAIL %s: %0d errors", scenario, errors);
  endtask

  initial begin
    #(RUN_LIMIT);
    $display("MBIST FAIL %s: not finished after %0.0f ns", scenario, RUN_LIMIT);
    $finish;
  end

  initial begin
    bit rail_on;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "";
    if (scenario != "axi" && scenario != "tap" && scenario != "off") begin
      $display("MBIST FAIL: +scenario= must be axi, tap or off, not '%s'", scenario);
      $finish;
    end

    // Resets from an unknown start, then the TAP to Run-Test/Idle
    reset_from_unknown();
    tap_idle();
    core_cycles(20);

    // VDD_BA on, or off after a power-up and a power-down
    power_up();
    rail_on = scenario != "off";
    if (!rail_on)
      power_down();
    if (scenario == "tap")
      $display("[%0t] VDD_BA on, BIST started by the TAP", $realtime);
    else if (rail_on)
      $display("[%0t] VDD_BA on, BIST started over AXI4-Lite", $realtime);
    else
      $display("[%0t] VDD_BA off, BIST started over AXI4-Lite", $realtime);

    busy_seen = 1'b0;
    if (scenario == "tap")
      bist_tap();
    else
      bist_axi();
    report(rail_on);
    $finish;
  end

endmodule
