// Bin integrator. Captured elements are added into a 32-bit accumulator, low
// half in the first cycle and high half in the second, which is safe because
// elements come at most one per slot. At the end of a bin we read its sum word,
// form the mean, convert it to the mask's floating form and compare it with
// the bin's mask lane, then write the word back with the new sum three cycles
// after the read. The sum store bypasses a word still being written.
module bpa_bin_integrator
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        arm,
  input  logic        abort,
  input  logic [3:0]  log2len,

  input  logic        cap_vld,
  input  logic        cap_first,
  input  logic        cap_last,
  input  logic        cap_burst_end,
  input  logic        cap_run_end,
  input  logic [BIN_W-1:0]   cap_bin,
  input  logic [BURST_W-1:0] cap_burst,
  input  logic [POWER_W-1:0] d,

  output logic        sum_read,
  output logic [9:0]  sum_read_bin,
  input  logic [2*SUM_W-1:0] sum_old,
  output logic        sum_write,
  output logic [9:0]  sum_write_bin,
  output logic [2*SUM_W-1:0] sum_write_word,
  output logic        mask_read,
  output logic [9:0]  mask_read_bin,
  input  logic [31:0] mask_lane,

  output logic        run_done,
  output logic [8:0]  bursts,
  output logic        mask_fail,
  output logic [BURST_W-1:0] fail_burst,
  output logic [BIN_W-1:0]   fail_bin,
  output logic [10:0] above,
  output logic [10:0] below
);

  // Accumulate, low half
  logic [15:0] acc_lo;
  logic [16:0] lo_sum;
  logic        a1_carry;
  logic        a1_first;
  logic        a1_last;
  logic [7:0]  a1_d_hi;

  assign lo_sum = (cap_first ? 17'd0 : {1'b0, acc_lo}) + {1'b0, d[15:0]};

  always_ff @(posedge clk) begin
    if (cap_vld) begin
      acc_lo <= lo_sum[15:0];
    end
    a1_carry <= lo_sum[16];
    a1_first <= cap_first;
    a1_last <= cap_last;
    a1_d_hi <= d[23:16];
  end

  assign sum_read = cap_vld & cap_last & !abort;
  assign sum_read_bin = cap_bin;

  // Stage valids
  logic a1_vld;
  logic a2_vld;
  logic a3_vld;
  logic a4_vld;
  logic a5_vld;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a1_vld <= 1'b0;
      a2_vld <= 1'b0;
      a3_vld <= 1'b0;
      a4_vld <= 1'b0;
      a5_vld <= 1'b0;
    end else begin
      a1_vld <= cap_vld & !abort;
      a2_vld <= a1_vld & a1_last & !abort;
      a3_vld <= a2_vld & !abort;
      a4_vld <= a3_vld & !abort;
      a5_vld <= a4_vld & !abort;
    end
  end

  // Accumulate, high half
  logic [15:0] acc_hi;
  logic [15:0] hi_sum;

  assign hi_sum = (a1_first ? 16'd0 : acc_hi) + {8'd0, a1_d_hi} + {15'd0, a1_carry};

  always_ff @(posedge clk) begin
    if (a1_vld) begin
      acc_hi <= hi_sum;
    end
  end

  // Bin position through the stages
  logic [9:0] a1_bin;
  logic [9:0] a2_bin;
  logic [9:0] a3_bin;
  logic [9:0] a4_bin;
  logic [9:0] a5_bin;
  logic [7:0] a1_burst;
  logic [7:0] a2_burst;
  logic [7:0] a3_burst;
  logic [7:0] a4_burst;
  logic [7:0] a5_burst;
  logic [4:1] burst_end;
  logic [4:1] run_end;
  logic       a5_burst_end;
  logic       a5_run_end;

  always_ff @(posedge clk) begin
    a1_bin <= cap_bin;
    a2_bin <= a1_bin;
    a3_bin <= a2_bin;
    a4_bin <= a3_bin;
    a5_bin <= a4_bin;
    a1_burst <= cap_burst;
    a2_burst <= a1_burst;
    a3_burst <= a2_burst;
    a4_burst <= a3_burst;
    a5_burst <= a4_burst;
    burst_end <= {burst_end[3:1], cap_burst_end};
    run_end <= {run_end[3:1], cap_run_end};
    a5_burst_end <= burst_end[4];
    a5_run_end <= run_end[4];
  end

  assign mask_read = a1_vld & a1_last & !abort;
  assign mask_read_bin = a1_bin;

  // Mean
  logic [POWER_W-1:0] a3_mean;

  always_ff @(posedge clk) begin
    a3_mean <= 24'({acc_hi, acc_lo} >> log2len);
  end

  // Floating form
  logic [3:0]  exponent;
  logic [15:0] a4_code;

  always_comb begin
    exponent = 4'd0;
    for (int i = 12; i < 24; i++) begin
      if (a3_mean[i]) begin
        exponent = 4'(i - 11);
      end
    end
  end

  always_ff @(posedge clk) begin
    a4_code <= {exponent, 12'(a3_mean >> exponent)};
  end

  // Sum update, written back both halves
  // The add has no spare cycle before the write-back, so the upper 16 bits are
  // formed for both carries and selected, with a forced carry-in on the second
  // adder so that synthesis does not fold the two into one chain.
  logic [SUM_W-1:0] old_half;
  logic [SUM_W-1:0] base;
  logic [16:0]      new_low;
  logic [15:0]      new_high;
  logic [15:0]      new_high_carry;
  logic [SUM_W-1:0] new_half;

  assign old_half = a3_bin[1] ? sum_old[63:32] : sum_old[31:0];
  assign base = (a3_burst == 8'd0) ? 32'd0 : old_half;
  assign new_low = {1'b0, base[15:0]} + {1'b0, a3_mean[15:0]};
  assign new_high = base[31:16] + {8'd0, a3_mean[23:16]};
  assign new_high_carry = 16'(({base[31:16], 1'b1} + {8'd0, a3_mean[23:16], 1'b1}) >> 1);
  assign new_half = {new_low[16] ? new_high_carry : new_high, new_low[15:0]};
  assign sum_write = a3_vld & !abort;
  assign sum_write_bin = a3_bin;
  assign sum_write_word = a3_bin[1] ? {new_half, sum_old[31:0]} : {sum_old[63:32], new_half};

  // Mask compare
  logic a5_above;
  logic a5_below;

  always_ff @(posedge clk) begin
    a5_above <= a4_code > mask_lane[31:16];
    a5_below <= a4_code < mask_lane[15:0];
  end

  // Burst counts and run status
  logic [10:0] above_count;
  logic [10:0] below_count;
  logic [10:0] above_next;
  logic [10:0] below_next;

  assign above_next = (a5_bin == 10'd0 ? 11'd0 : above_count) + {10'd0, a5_above};
  assign below_next = (a5_bin == 10'd0 ? 11'd0 : below_count) + {10'd0, a5_below};
  assign run_done = a5_vld & a5_run_end & !abort;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_count <= '0;
      below_count <= '0;
      above <= '0;
      below <= '0;
      bursts <= '0;
      mask_fail <= 1'b0;
      fail_burst <= '0;
      fail_bin <= '0;
    end else if (arm) begin
      above <= '0;
      below <= '0;
      bursts <= '0;
      mask_fail <= 1'b0;
      fail_burst <= '0;
      fail_bin <= '0;
    end else if (a5_vld && !abort) begin
      above_count <= above_next;
      below_count <= below_next;
      if (a5_burst_end) begin
        above <= above_next;
        below <= below_next;
        bursts <= bursts + 9'd1;
      end
      if ((a5_above || a5_below) && !mask_fail) begin
        mask_fail <= 1'b1;
        fail_burst <= a5_burst;
        fail_bin <= a5_bin;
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
      assert (!(cap_vld && a1_vld));
      assert (!(sum_read && sum_write));
    end
  end
`endif

endmodule
