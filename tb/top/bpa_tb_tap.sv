`timescale 1ns/1ps

// IEEE 1149.1 TAP driver: TMS and TDI change on the falling edge of tck,
// TDO is taken on the rising edge
module bpa_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output logic trst_n
);

  int errors = 0;

  // trst_n is driven by the test from time 0
  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t tap: %s", $realtime, text);
  endtask

  // One tck cycle with the given TMS and TDI, returning TDO at the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms;
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0);
  endtask

  // Run-Test/Idle to Shift, shift length bits LSB first, back to Run-Test/Idle
  task automatic shift(input bit instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    logic bit_out;
    step(1'b1);
    if (instruction)
      step(1'b1);
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      clock(index == length - 1, data_in[index], bit_out);
      if ($isunknown(bit_out))
        error($sformatf("tdo unknown at bit %0d of a shift", index));
      data_out[index] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // As shift, but it leaves Capture for Pause before the first bit and
  // stops in Pause again after split bits and after the last one
  task automatic shift_paused(input bit instruction, input int length, input int split,
                              input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    step(1'b1);
    if (instruction)
      step(1'b1);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      clock(index == split - 1 || index == length - 1, data_in[index], bit_out);
      if ($isunknown(bit_out))
        error($sformatf("tdo unknown at bit %0d of a paused shift", index));
      data_out[index] = bit_out;
      if (index == split - 1 && index != length - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    shift(1, 4, {60'd0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(0, length, data_in, data_out);
  endtask

  task automatic set_trst(input logic value);
    tms = 1'b1;
    trst_n = value;
  endtask

  // TMS stays high while the release of trst_n passes the TAP's two-flop
  // synchronizer, then the TAP goes to Run-Test/Idle
  task automatic leave_reset;
    repeat (2) step(1'b1);
    step(1'b0);
  endtask

  task automatic pulse_trst_body(input int cycles);
    @(negedge tck);
    #3;
    tms = 1'b1;
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    #3;
    trst_n = 1'b1;
  endtask

  // Pulse of trst_n run in the background while the test drives other ports
  bit trst_go = 0;
  int trst_cycles;

  initial forever begin
    wait (trst_go);
    pulse_trst_body(trst_cycles);
    trst_go = 0;
  end

  task automatic pulse_trst_start(input int cycles);
    wait (!trst_go);
    trst_cycles = cycles;
    trst_go = 1;
  endtask

  task automatic pulse_trst_wait;
    wait (!trst_go);
  endtask

  task automatic pulse_trst(input int cycles);
    pulse_trst_start(cycles);
    pulse_trst_wait();
  endtask

endmodule
