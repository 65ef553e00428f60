// Function-side ports of the mask and sum SRAMs. The integrator and the
// partition bus issue their requests here a cycle ahead, and the readout
// drives the sum banks straight from its edge registers to keep its latency.
// A sum read compares its bank and word with the write in flight in the
// cycle its data returns and takes that write's word when they match. Mask
// lane writes are merged into the word read just before.
module bpa_part_store (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         sum_read,
  input  logic [9:0]   sum_read_bin,
  input  logic         sum_write,
  input  logic [9:0]   sum_write_bin,
  input  logic [63:0]  sum_write_word,
  input  logic         mask_read,
  input  logic [9:0]   mask_read_bin,

  input  logic         host_mask_read,
  input  logic         host_sum_read,
  input  logic [9:0]   host_bin,
  input  logic         host_mask_write,
  input  logic [31:0]  host_wdata,

  input  logic         readout,
  input  logic [9:0]   readout_bin,

  output logic [63:0]  sum_old,
  output logic [31:0]  sum_half,
  output logic [31:0]  mask_lane,

  output logic         mask_ce,
  output logic         mask_we,
  output logic [7:0]   mask_addr,
  output logic [127:0] mask_wdata,
  input  logic [127:0] mask_rdata,

  output logic [1:0]   sum_ce,
  output logic         sum_we,
  output logic [7:0]   sum_addr,
  output logic [63:0]  sum_wdata,
  input  logic [63:0]  sum0_rdata,
  input  logic [63:0]  sum1_rdata
);

  // Sum requests
  logic       sum_request;
  logic [9:0] sum_bin;
  logic [1:0] op_ce;
  logic       op_we;
  logic [7:0] op_addr;
  logic       op_half;

  assign sum_request = sum_write | sum_read | host_sum_read;
  assign sum_bin = sum_write ? sum_write_bin : (sum_read ? sum_read_bin : host_bin);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_ce <= 2'b00;
      op_we <= 1'b0;
    end else begin
      op_ce <= {sum_request & sum_bin[0], sum_request & !sum_bin[0]};
      op_we <= sum_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_request) begin
      op_addr <= sum_bin[9:2];
      op_half <= sum_bin[1];
    end
    if (sum_write) begin
      sum_wdata <= sum_write_word;
    end
  end

  // Bank inputs, readout first
  assign sum_ce = readout ? {readout_bin[0], !readout_bin[0]} : op_ce;
  assign sum_we = !readout & op_we;
  assign sum_addr = readout ? readout_bin[9:2] : op_addr;

  // Sum read data with the write bypass
  logic       read_done;
  logic       read_bank;
  logic [7:0] read_addr;
  logic       read_half;
  logic       old_half;
  logic       bypass;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= (|sum_ce) & !sum_we;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= sum_ce[1];
    read_addr <= sum_addr;
    read_half <= readout ? readout_bin[1] : op_half;
  end

  assign bypass = op_we & op_ce[read_bank] & (op_addr == read_addr);

  always_ff @(posedge clk) begin
    if (read_done) begin
      old_half <= read_half;
      if (bypass) begin
        sum_old <= sum_wdata;
      end else begin
        sum_old <= read_bank ? sum1_rdata : sum0_rdata;
      end
    end
  end

  assign sum_half = old_half ? sum_old[63:32] : sum_old[31:0];

  // Mask requests
  logic       mask_request;
  logic [9:0] mask_bin;
  logic [1:0] op_lane;
  logic       mask_read_done;
  logic [1:0] read_lane;

  assign mask_request = mask_read | host_mask_read;
  assign mask_bin = mask_read ? mask_read_bin : host_bin;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_ce <= 1'b0;
      mask_we <= 1'b0;
      mask_read_done <= 1'b0;
    end else begin
      mask_ce <= mask_request | host_mask_write;
      mask_we <= host_mask_write;
      mask_read_done <= mask_ce & !mask_we;
    end
  end

  // A lane write reuses the address of its own read
  always_ff @(posedge clk) begin
    if (mask_request) begin
      mask_addr <= mask_bin[9:2];
      op_lane <= mask_bin[1:0];
    end
    read_lane <= op_lane;
  end

  always_ff @(posedge clk) begin
    if (mask_read_done) begin
      mask_lane <= mask_rdata[32*read_lane +: 32];
    end
    if (host_mask_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        mask_wdata[32*lane +: 32] <= (lane == int'(read_lane)) ? host_wdata : mask_rdata[32*lane +: 32];
      end
    end
  end

  // Checks, for simulation only, from the first edge after reset_n has
  // acted: until then the registers may hold any value
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
    if (reset_n && checks_on) begin
      assert (!(sum_write && (sum_read || host_sum_read)));
      assert (!(sum_read && host_sum_read));
      assert (!(mask_read && (host_mask_read || host_mask_write)));
      assert (!(readout && (|op_ce)));
    end
  end
`endif

endmodule
