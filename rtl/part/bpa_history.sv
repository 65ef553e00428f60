// History ring of detector outputs on the 64 x 28 SRAM. Each output is
// written at the write pointer in the cycle after the detector registers it,
// and the word PRETRIG positions back is read in the next cycle. The read word
// is registered as the delayed element for the integrator.
module bpa_history
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        p_vld,
  input  logic [POWER_W-1:0]   p,
  input  logic        clean,
  input  logic [PRETRIG_W-1:0] pretrig,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [5:0]  ram_addr,
  output logic [27:0] ram_wdata,
  input  logic [27:0] ram_rdata,

  output logic        d_vld,
  output logic        d_clean,
  output logic [POWER_W-1:0]   d
);

  // Pointers
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic       read_pending;
  logic       rdata_vld;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      read_pending <= 1'b0;
      rdata_vld <= 1'b0;
      d_vld <= 1'b0;
    end else begin
      if (p_vld) begin
        write_ptr <= write_ptr + 6'd1;
      end
      read_pending <= p_vld;
      rdata_vld <= read_pending;
      d_vld <= rdata_vld;
    end
  end

  always_ff @(posedge clk) begin
    if (p_vld) begin
      read_ptr <= write_ptr - pretrig;
    end
  end

  // SRAM port
  assign ram_ce = p_vld | read_pending;
  assign ram_we = p_vld;
  assign ram_addr = p_vld ? write_ptr : read_ptr;
  assign ram_wdata = {3'b000, clean, p};

  // Delayed element
  always_ff @(posedge clk) begin
    if (rdata_vld) begin
      d <= ram_rdata[23:0];
      d_clean <= ram_rdata[24];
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
      assert (!(p_vld && read_pending));
    end
  end
`endif

endmodule
