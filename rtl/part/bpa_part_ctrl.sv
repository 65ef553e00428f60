// Channel control: commands, run shadows, state, trigger and burst windows.
// Each sample's trigger tag and arming mark travel beside the filter and
// detector in a short delay line, so they meet the sample's detector output.
// At that output we number it from the arm, apply the level hysteresis and
// the arming rule, and pass the captured element's bin and burst position on
// to the integrator in the cycle its delayed power leaves the history ring.
module bpa_part_ctrl
  import bpa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_n,

  input  logic                ctl_arm,
  input  logic                ctl_abort,
  input  logic                ctl_trig,
  input  logic                ctl_release,

  input  logic [NCOEF*16-1:0] cfg_coef,
  input  logic [23:0]         cfg_thr_hi,
  input  logic [23:0]         cfg_thr_lo,
  input  logic [5:0]          cfg_pretrig,
  input  logic [3:0]          cfg_log2len,
  input  logic [9:0]          cfg_nbins_m1,
  input  logic [7:0]          cfg_nbursts_m1,
  input  logic [3:0]          cfg_trig_sel,

  input  logic                word_first,
  input  logic                word_numbered,
  input  logic                word_tag,
  input  logic [23:0]         p,
  input  logic                run_done,

  output logic                arm,
  output logic                abort,
  output logic                soft_trig,
  output logic [1:0]          state,

  output logic [NCOEF*16-1:0] coef,
  output logic [5:0]          pretrig,
  output logic [3:0]          log2len,
  output logic [9:0]          nbins_m1,
  output logic [3:1]          tag_sel,
  output logic                ring_clean,
  output logic                out_vld,

  output logic                cap_vld,
  output logic                cap_first,
  output logic                cap_last,
  output logic                cap_burst_end,
  output logic                cap_run_end,
  output logic [9:0]          cap_bin,
  output logic [7:0]          cap_burst,

  output logic [15:0]         ignored
);

  // Sideband reaches the detector's output stage after this many cycles
  localparam int SIDE_DELAY = 10;
  localparam logic [6:0] CLEAN_INDEX = 7'(NTAPS - 1);
  localparam logic [6:0] INDEX_MAX = 7'(NTAPS - 1 + 63);

  // Command registers
  logic arm_cmd;
  logic release_cmd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_cmd <= 1'b0;
      abort <= 1'b0;
      soft_trig <= 1'b0;
      release_cmd <= 1'b0;
    end else begin
      arm_cmd <= ctl_arm;
      abort <= ctl_abort;
      soft_trig <= ctl_trig;
      release_cmd <= ctl_release;
    end
  end

  // An arm together with an abort leaves the channel idle
  assign arm = arm_cmd & (state == ST_IDLE) & !abort;

  // Run shadows
  logic [23:0] thr_hi;
  logic [23:0] thr_lo;
  logic [7:0]  nbursts_m1;
  logic [3:0]  trig_sel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef <= '0;
      thr_hi <= '0;
      thr_lo <= '0;
      pretrig <= '0;
      log2len <= '0;
      nbins_m1 <= '0;
      nbursts_m1 <= '0;
      trig_sel <= '0;
    end else if (arm) begin
      coef <= cfg_coef;
      thr_hi <= cfg_thr_hi;
      thr_lo <= cfg_thr_lo;
      pretrig <= cfg_pretrig;
      log2len <= cfg_log2len;
      nbins_m1 <= cfg_nbins_m1;
      nbursts_m1 <= cfg_nbursts_m1;
      trig_sel <= cfg_trig_sel;
    end
  end

  assign tag_sel = trig_sel[3:1];

  // Sideband delay line
  // The arm clears the numbered marks of samples already in flight, because
  // they were accepted before the arm and must not count in the new run.
  logic [SIDE_DELAY-1:0] side_vld;
  logic [SIDE_DELAY-1:0] side_numbered;
  logic [SIDE_DELAY-1:0] side_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_vld <= '0;
      side_numbered <= '0;
      side_tag <= '0;
    end else begin
      side_vld <= {side_vld[SIDE_DELAY-2:0], word_first};
      side_numbered <= {side_numbered[SIDE_DELAY-2:0], word_first & word_numbered} & {SIDE_DELAY{!arm}};
      side_tag <= {side_tag[SIDE_DELAY-2:0], word_first & word_tag};
    end
  end

  // Output numbering
  logic       end_vld;
  logic       end_numbered;
  logic [6:0] index;
  logic       clean_now;
  logic       eligible_now;

  assign end_vld = side_vld[SIDE_DELAY-1];
  assign end_numbered = side_numbered[SIDE_DELAY-1];
  assign clean_now = end_numbered & (index >= CLEAN_INDEX);
  assign eligible_now = index >= CLEAN_INDEX + 7'(pretrig);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= '0;
    end else if (arm) begin
      index <= '0;
    end else if (end_vld && end_numbered && index != INDEX_MAX) begin
      index <= index + 7'd1;
    end
  end

  // Output stage, beside the power register
  logic out_numbered;
  logic out_tag;
  logic out_eligible;
  logic check_vld;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_vld <= 1'b0;
      check_vld <= 1'b0;
      out_numbered <= 1'b0;
      out_tag <= 1'b0;
      out_eligible <= 1'b0;
      ring_clean <= 1'b0;
    end else begin
      out_vld <= end_vld;
      check_vld <= out_vld;
      out_numbered <= (end_vld ? end_numbered : out_numbered) & !arm;
      if (end_vld) begin
        out_tag <= side_tag[SIDE_DELAY-1];
        out_eligible <= eligible_now;
        ring_clean <= clean_now;
      end
    end
  end

  // Threshold compare in the second cycle of the output
  logic decide_vld;
  logic decide_numbered;
  logic decide_tag;
  logic decide_clean;
  logic decide_eligible;
  logic decide_above;
  logic decide_below;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_vld <= 1'b0;
      decide_numbered <= 1'b0;
      decide_tag <= 1'b0;
      decide_clean <= 1'b0;
      decide_eligible <= 1'b0;
      decide_above <= 1'b0;
      decide_below <= 1'b0;
    end else begin
      decide_vld <= check_vld;
      decide_numbered <= out_numbered & !arm;
      decide_tag <= out_tag;
      decide_clean <= ring_clean;
      decide_eligible <= out_eligible;
      decide_above <= (p[23:12] > thr_hi[23:12]) | ((p[23:12] == thr_hi[23:12]) & (p[11:0] >= thr_hi[11:0]));
      decide_below <= (p[23:12] < thr_lo[23:12]) | ((p[23:12] == thr_lo[23:12]) & (p[11:0] < thr_lo[11:0]));
    end
  end

  // Trigger decision
  logic       armed;
  logic       capturing;
  logic       high;
  logic       window;
  logic       finished;
  logic       evaluate;
  logic       trigger;
  logic       accept;
  logic       ignore;
  logic       capture;
  logic [9:0] bin;
  logic [7:0] sample;
  logic [7:0] burst;
  logic [9:0] bin_now;
  logic [7:0] sample_now;
  logic [7:0] burst_now;
  logic [7:0] len_mask;
  logic       bin_last;
  logic       burst_last;
  logic       run_last;

  assign armed = state == ST_ARMED;
  assign capturing = state == ST_CAPTURE;
  assign evaluate = decide_vld & decide_numbered & (armed | (capturing & !finished));
  // The level source sees clean outputs only, because an idle channel's
  // clock may have stopped with any samples in the delay line.
  assign trigger = decide_tag | (trig_sel[0] & decide_clean & !high & decide_above);
  assign accept = evaluate & trigger & (armed ? decide_eligible : !window);
  assign ignore = evaluate & trigger & !accept;
  assign capture = evaluate & (accept | window);

  assign bin_now = accept ? 10'd0 : bin;
  assign sample_now = accept ? 8'd0 : sample;
  assign burst_now = accept ? (armed ? 8'd0 : burst + 8'd1) : burst;
  assign len_mask = ~(8'hFF << log2len);
  assign bin_last = sample_now == len_mask;
  assign burst_last = bin_last & (bin_now == nbins_m1);
  assign run_last = burst_last & (burst_now == nbursts_m1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      high <= 1'b0;
      window <= 1'b0;
      finished <= 1'b0;
      ignored <= '0;
      bin <= '0;
      sample <= '0;
      burst <= '0;
      cap_vld <= 1'b0;
    end else if (arm) begin
      high <= 1'b0;
      window <= 1'b0;
      finished <= 1'b0;
      ignored <= '0;
      cap_vld <= 1'b0;
    end else if (abort) begin
      window <= 1'b0;
      finished <= 1'b0;
      cap_vld <= 1'b0;
    end else begin
      if (evaluate && decide_clean) begin
        high <= high ? !decide_below : decide_above;
      end
      if (ignore && ignored != 16'hFFFF) begin
        ignored <= ignored + 16'd1;
      end
      cap_vld <= capture;
      if (capture) begin
        window <= !burst_last;
        finished <= run_last;
        bin <= bin_now + {9'd0, bin_last};
        sample <= bin_last ? 8'd0 : sample_now + 8'd1;
        burst <= burst_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    cap_first <= sample_now == 8'd0;
    cap_last <= bin_last;
    cap_burst_end <= burst_last;
    cap_run_end <= run_last;
    cap_bin <= bin_now;
    cap_burst <= burst_now;
  end

  // Channel state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= ST_IDLE;
    end else if (abort) begin
      state <= ST_IDLE;
    end else if (arm) begin
      state <= ST_ARMED;
    end else if (accept && armed) begin
      state <= ST_CAPTURE;
    end else if (run_done) begin
      state <= ST_DONE;
    end else if (release_cmd && state == ST_DONE) begin
      state <= ST_IDLE;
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
      assert (!(run_done && state != ST_CAPTURE));
    end
  end
`endif

endmodule
