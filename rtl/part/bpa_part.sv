// Channel partition: sample input, RRC filter, power detector, history ring,
// trigger, bin integrator with mask and sum stores, partition bus, readout
// port and BIST collar. Every input is registered at the edge and every
// output comes from a flop with reset.
module bpa_part
  import bpa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Samples and triggers
  input  logic [15:0]          smp_i,
  input  logic [15:0]          smp_q,
  input  logic                 smp_vld,
  input  logic                 trig_ext,
  input  logic                 trig_slot,

  // Static configuration from the clk_cfg register file
  input  logic [NCOEF*16-1:0]  cfg_coef,
  input  logic [23:0]          cfg_thr_hi,
  input  logic [23:0]          cfg_thr_lo,
  input  logic [5:0]           cfg_pretrig,
  input  logic [3:0]           cfg_log2len,
  input  logic [9:0]           cfg_nbins_m1,
  input  logic [7:0]           cfg_nbursts_m1,
  input  logic [3:0]           cfg_trig_sel,

  // Commands
  input  logic                 ctl_arm,
  input  logic                 ctl_abort,
  input  logic                 ctl_trig,
  input  logic                 ctl_release,

  // Partition bus
  input  logic                 pb_req,
  input  logic                 pb_write,
  input  logic                 pb_sum,
  input  logic [9:0]           pb_addr,
  input  logic [31:0]          pb_wdata,
  output logic                 pb_ack,
  output logic                 pb_err,
  output logic [31:0]          pb_rdata,

  // Readout
  input  logic                 rd_en,
  input  logic [9:0]           rd_addr,
  output logic [31:0]          rd_sum,

  // Memory BIST collar
  input  logic                 bist_en,
  input  logic                 bist_we,
  input  logic                 bist_rd,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_bg,
  input  logic                 bist_exp,
  input  logic                 bist_clr,
  output logic [3:0]           bist_fail,

  // Status
  output logic [1:0]           st_state,
  output logic [8:0]           st_bursts,
  output logic [9:0]           st_nbins_m1,
  output logic                 st_overrun,
  output logic                 st_mask_fail,
  output logic [7:0]           st_fail_burst,
  output logic [9:0]           st_fail_bin,
  output logic [10:0]          st_above,
  output logic [10:0]          st_below,
  output logic [15:0]          st_ignored,

  // Scan, stitched after synthesis
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  // Reset pipeline
  // Edge registers take rst_n itself, so a transfer sampled at the edge that
  // ends the reset is kept while the rest of the partition leaves reset with
  // the local stage one cycle later.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan pins are connected only when the chains are stitched
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = 2'b00;

  // Control
  logic                arm;
  logic                abort;
  logic                soft_trig;
  logic [NCOEF*16-1:0] coef;
  logic [5:0]          pretrig;
  logic [3:0]          log2len;
  logic [3:1]          tag_sel;
  logic                ring_clean;
  logic                out_vld;
  logic                cap_vld;
  logic                cap_first;
  logic                cap_last;
  logic                cap_burst_end;
  logic                cap_run_end;
  logic [9:0]          cap_bin;
  logic [7:0]          cap_burst;
  logic                run_done;
  logic                word_vld;
  logic [15:0]         word;
  logic                word_first;
  logic                word_numbered;
  logic                word_tag;
  logic                p_vld;
  logic [23:0]         p;

  bpa_part_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .ctl_arm        (ctl_arm),
    .ctl_abort      (ctl_abort),
    .ctl_trig       (ctl_trig),
    .ctl_release    (ctl_release),
    .cfg_coef       (cfg_coef),
    .cfg_thr_hi     (cfg_thr_hi),
    .cfg_thr_lo     (cfg_thr_lo),
    .cfg_pretrig    (cfg_pretrig),
    .cfg_log2len    (cfg_log2len),
    .cfg_nbins_m1   (cfg_nbins_m1),
    .cfg_nbursts_m1 (cfg_nbursts_m1),
    .cfg_trig_sel   (cfg_trig_sel),
    .word_first     (word_first),
    .word_numbered  (word_numbered),
    .word_tag       (word_tag),
    .p              (p),
    .run_done       (run_done),
    .arm            (arm),
    .abort          (abort),
    .soft_trig      (soft_trig),
    .state          (st_state),
    .coef           (coef),
    .pretrig        (pretrig),
    .log2len        (log2len),
    .nbins_m1       (st_nbins_m1),
    .tag_sel        (tag_sel),
    .ring_clean     (ring_clean),
    .out_vld        (out_vld),
    .cap_vld        (cap_vld),
    .cap_first      (cap_first),
    .cap_last       (cap_last),
    .cap_burst_end  (cap_burst_end),
    .cap_run_end    (cap_run_end),
    .cap_bin        (cap_bin),
    .cap_burst      (cap_burst),
    .ignored        (st_ignored)
  );

  // Sample input
  bpa_part_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_n       (reset_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_vld       (smp_vld),
    .trig_ext      (trig_ext),
    .trig_slot     (trig_slot),
    .soft_trig     (soft_trig),
    .tag_sel       (tag_sel),
    .arm           (arm),
    .word_vld      (word_vld),
    .word          (word),
    .word_first    (word_first),
    .word_numbered (word_numbered),
    .word_tag      (word_tag),
    .overrun       (st_overrun)
  );

  // Filter and detector
  logic        y_first;
  logic [15:0] y;

  bpa_rrc_filter u_filter (
    .clk       (clk),
    .reset_n   (reset_n),
    .coef      (coef),
    .in_vld    (word_vld),
    .in_first  (word_first),
    .in_word   (word),
    .out_first (y_first),
    .out_y     (y)
  );

  bpa_power_det u_detector (
    .clk      (clk),
    .reset_n  (reset_n),
    .in_first (y_first),
    .in_y     (y),
    .p_vld    (p_vld),
    .p        (p)
  );

  // History ring
  logic        hist_ce;
  logic        hist_we;
  logic [5:0]  hist_addr;
  logic [27:0] hist_wdata;
  logic [27:0] hist_rdata;
  logic        d_vld;
  logic        d_clean;
  logic [23:0] d;

  bpa_history u_history (
    .clk       (clk),
    .reset_n   (reset_n),
    .p_vld     (p_vld),
    .p         (p),
    .clean     (ring_clean),
    .pretrig   (pretrig),
    .ram_ce    (hist_ce),
    .ram_we    (hist_we),
    .ram_addr  (hist_addr),
    .ram_wdata (hist_wdata),
    .ram_rdata (hist_rdata),
    .d_vld     (d_vld),
    .d_clean   (d_clean),
    .d         (d)
  );

  // Bin integrator
  logic        sum_read;
  logic [9:0]  sum_read_bin;
  logic        sum_write;
  logic [9:0]  sum_write_bin;
  logic [63:0] sum_write_word;
  logic        mask_read;
  logic [9:0]  mask_read_bin;
  logic [63:0] sum_old;
  logic [31:0] sum_half;
  logic [31:0] mask_lane;

  bpa_bin_integrator u_integrator (
    .clk            (clk),
    .reset_n        (reset_n),
    .arm            (arm),
    .abort          (abort),
    .log2len        (log2len),
    .cap_vld        (cap_vld),
    .cap_first      (cap_first),
    .cap_last       (cap_last),
    .cap_burst_end  (cap_burst_end),
    .cap_run_end    (cap_run_end),
    .cap_bin        (cap_bin),
    .cap_burst      (cap_burst),
    .d              (d),
    .sum_read       (sum_read),
    .sum_read_bin   (sum_read_bin),
    .sum_old        (sum_old),
    .sum_write      (sum_write),
    .sum_write_bin  (sum_write_bin),
    .sum_write_word (sum_write_word),
    .mask_read      (mask_read),
    .mask_read_bin  (mask_read_bin),
    .mask_lane      (mask_lane),
    .run_done       (run_done),
    .bursts         (st_bursts),
    .mask_fail      (st_mask_fail),
    .fail_burst     (st_fail_burst),
    .fail_bin       (st_fail_bin),
    .above          (st_above),
    .below          (st_below)
  );

  // Partition bus and readout
  logic        host_mask_read;
  logic        host_sum_read;
  logic [9:0]  host_bin;
  logic        host_mask_write;
  logic [31:0] host_wdata;
  logic        readout;
  logic [9:0]  readout_bin;

  bpa_part_bus u_bus (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_n         (reset_n),
    .state           (st_state),
    .pb_req          (pb_req),
    .pb_write        (pb_write),
    .pb_sum          (pb_sum),
    .pb_addr         (pb_addr),
    .pb_wdata        (pb_wdata),
    .pb_ack          (pb_ack),
    .pb_err          (pb_err),
    .pb_rdata        (pb_rdata),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_sum          (rd_sum),
    .host_mask_read  (host_mask_read),
    .host_sum_read   (host_sum_read),
    .host_bin        (host_bin),
    .host_mask_write (host_mask_write),
    .host_wdata      (host_wdata),
    .readout         (readout),
    .readout_bin     (readout_bin),
    .sum_half        (sum_half),
    .mask_lane       (mask_lane)
  );

  // Mask and sum ports
  logic         mask_ce;
  logic         mask_we;
  logic [7:0]   mask_addr;
  logic [127:0] mask_wdata;
  logic [127:0] mask_rdata;
  logic [1:0]   sum_ce;
  logic         sum_we;
  logic [7:0]   sum_addr;
  logic [63:0]  sum_wdata;
  logic [63:0]  sum0_rdata;
  logic [63:0]  sum1_rdata;

  bpa_part_store u_store (
    .clk             (clk),
    .reset_n         (reset_n),
    .sum_read        (sum_read),
    .sum_read_bin    (sum_read_bin),
    .sum_write       (sum_write),
    .sum_write_bin   (sum_write_bin),
    .sum_write_word  (sum_write_word),
    .mask_read       (mask_read),
    .mask_read_bin   (mask_read_bin),
    .host_mask_read  (host_mask_read),
    .host_sum_read   (host_sum_read),
    .host_bin        (host_bin),
    .host_mask_write (host_mask_write),
    .host_wdata      (host_wdata),
    .readout         (readout),
    .readout_bin     (readout_bin),
    .sum_old         (sum_old),
    .sum_half        (sum_half),
    .mask_lane       (mask_lane),
    .mask_ce         (mask_ce),
    .mask_we         (mask_we),
    .mask_addr       (mask_addr),
    .mask_wdata      (mask_wdata),
    .mask_rdata      (mask_rdata),
    .sum_ce          (sum_ce),
    .sum_we          (sum_we),
    .sum_addr        (sum_addr),
    .sum_wdata       (sum_wdata),
    .sum0_rdata      (sum0_rdata),
    .sum1_rdata      (sum1_rdata)
  );

  // BIST collar and SRAMs
  bpa_bist_collar u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_n    (reset_n),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_exp   (bist_exp),
    .bist_clr   (bist_clr),
    .bist_fail  (bist_fail),
    .mask_ce    (mask_ce),
    .mask_we    (mask_we),
    .mask_addr  (mask_addr),
    .mask_wdata (mask_wdata),
    .mask_rdata (mask_rdata),
    .sum_ce     (sum_ce),
    .sum_we     (sum_we),
    .sum_addr   (sum_addr),
    .sum_wdata  (sum_wdata),
    .sum0_rdata (sum0_rdata),
    .sum1_rdata (sum1_rdata),
    .hist_ce    (hist_ce),
    .hist_we    (hist_we),
    .hist_addr  (hist_addr),
    .hist_wdata (hist_wdata),
    .hist_rdata (hist_rdata)
  );

  // Checks, for simulation only, from the first edge after reset_n has
  // acted: until then the registers may hold any value
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
    if (reset_n && checks_on) begin
      assert (out_vld == p_vld);
      assert (!(cap_vld && !(d_vld && d_clean)));
    end
  end
`endif

endmodule
