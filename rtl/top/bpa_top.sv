// Burst analyzer top: sample registers, partitions behind clamps, AXI4-Lite
// register file, power sequencer, readout to dB, ping-pong buffer and result
// stream, memory BIST and TAP.

// pwr_ba_good sets the clamp enables asynchronously and is also synchronized,
// and each synchronized reset drives both the synchronizers and synchronous
// resets. Both are intended.
/* verilator lint_off SYNCASYNCNET */
module bpa_top (
  // Clocks
  input  logic        clk_core,
  input  logic        clk_cfg,

  // Samples from the capture hub
  input  logic [15:0] smp0_i,
  input  logic [15:0] smp0_q,
  input  logic        smp0_vld,
  input  logic [15:0] smp1_i,
  input  logic [15:0] smp1_q,
  input  logic        smp1_vld,
  input  logic [15:0] smp2_i,
  input  logic [15:0] smp2_q,
  input  logic        smp2_vld,
  input  logic [15:0] smp3_i,
  input  logic [15:0] smp3_q,
  input  logic        smp3_vld,

  // Result stream
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,
  output logic [1:0]  res_tid,

  // AXI4-Lite, clk_cfg
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        axi_irq,

  // Triggers
  input  logic        trig_ext,
  input  logic        trig_slot,

  // VDD_BA handshake
  output logic        pwr_ba_req,
  input  logic        pwr_ba_good,

  // Resets
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // Test access port and scan
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  import bpa_pkg::*;

  localparam int STATUS_W = 149;

  // Clocks and resets
  logic       core_clk;
  logic       cfg_clk;
  logic       core_rst_n;
  logic       cfg_rst_n;
  logic       tap_rst_n;
  logic [3:0] part_clk;
  logic       sample_clk;
  logic [3:0] part_clk_en;
  logic       sample_clk_en;

  bpa_clk_rst u_clk_rst (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .tck           (tck),
    .test_mode     (test_mode),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .trst_n        (trst_n),
    .part_clk_en   (part_clk_en),
    .sample_clk_en (sample_clk_en),
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tap_rst_n     (tap_rst_n),
    .part_clk      (part_clk),
    .sample_clk    (sample_clk)
  );

  // Channel configuration, clk_cfg
  logic [3:0][NCOEF*16-1:0] cfg_coef;
  logic [3:0][23:0]         cfg_thr_hi;
  logic [3:0][23:0]         cfg_thr_lo;
  logic [3:0][5:0]          cfg_pretrig;
  logic [3:0][3:0]          cfg_log2len;
  logic [3:0][9:0]          cfg_nbins_m1;
  logic [3:0][7:0]          cfg_nbursts_m1;
  logic [3:0][3:0]          cfg_trig_sel;
  logic [15:0]              pwr_timeout;

  // Partition outputs after their clamps and capture flops
  logic [3:0]       part_pb_ack;
  logic [3:0]       part_pb_err;
  logic [3:0][31:0] part_pb_rdata;
  logic [3:0][31:0] part_rd_sum;
  logic [3:0][3:0]  part_bist_fail;
  logic [3:0][1:0]  st_state;
  logic [3:0][8:0]  st_bursts;
  logic [3:0][9:0]  st_nbins_m1;
  logic [3:0]       st_overrun;
  logic [3:0]       st_mask_fail;
  logic [3:0][7:0]  st_fail_burst;
  logic [3:0][9:0]  st_fail_bin;
  logic [3:0][10:0] st_above;
  logic [3:0][10:0] st_below;
  logic [3:0][15:0] st_ignored;

  // Partition inputs
  logic [3:0]       ctl_arm;
  logic [3:0]       ctl_abort;
  logic [3:0]       ctl_trig;
  logic [3:0]       ctl_release;
  logic [3:0]       pb_req;
  logic             pb_write;
  logic             pb_sum;
  logic [9:0]       pb_addr;
  logic [31:0]      pb_wdata;
  logic [3:0]       rd_en;
  logic [9:0]       rd_addr;
  logic             bist_part_en;
  logic             bist_top_en;
  logic             bist_we;
  logic             bist_rd;
  logic [7:0]       bist_addr;
  logic             bist_bg;
  logic             bist_exp;
  logic             bist_clr;

  // Sequencer
  logic [2:0] seq_state;
  logic       seq_on;
  logic       seq_drain;
  logic       good_sync;
  logic       timeout_error;
  logic       power_loss;
  logic       loss_event;
  logic       up_done_event;
  logic       down_done_event;
  logic       error_event;
  logic [3:0] clamp_en;
  logic [3:0] part_rst_n;
  logic [3:0] part_active;
  logic       up_request;
  logic       down_request;
  logic       drain_idle;

  assign seq_on = (seq_state == 3'd3);
  assign seq_drain = (seq_state == 3'd4);

  bpa_seq u_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .pwr_ba_good     (pwr_ba_good),
    .test_mode       (test_mode),
    .pwr_timeout     (pwr_timeout),
    .up_request      (up_request),
    .down_request    (down_request),
    .drain_idle      (drain_idle),
    .part_active     (part_active),
    .state           (seq_state),
    .good_sync       (good_sync),
    .timeout_error   (timeout_error),
    .loss            (power_loss),
    .loss_event      (loss_event),
    .up_done_event   (up_done_event),
    .down_done_event (down_done_event),
    .error_event     (error_event),
    .clamp_en        (clamp_en),
    .part_rst_n      (part_rst_n),
    .part_clk_en     (part_clk_en),
    .sample_clk_en   (sample_clk_en),
    .pwr_ba_req      (pwr_ba_req)
  );

  // Partitions with their sample registers and clamps
  logic [15:0] sample_i [4];
  logic [15:0] sample_q [4];
  logic        sample_vld [4];
  logic [15:0] smp_i_pin [4];
  logic [15:0] smp_q_pin [4];
  logic        smp_vld_pin [4];
  logic [3:0]  trig_ext_part;
  logic [3:0]  trig_slot_part;
  logic [3:0][1:0] scan_clamped;

  assign smp_i_pin = '{smp0_i, smp1_i, smp2_i, smp3_i};
  assign smp_q_pin = '{smp0_q, smp1_q, smp2_q, smp3_q};
  assign smp_vld_pin = '{smp0_vld, smp1_vld, smp2_vld, smp3_vld};

  // Partition outputs ahead of their clamps
  logic [3:0][STATUS_W-1:0] part_raw;
  logic [3:0][1:0]          part_scan_out;

  for (genvar n = 0; n < 4; n++) begin : g_channel
    logic [STATUS_W-1:0] captured;
    logic                pass;

    // A valid registered while the partition's clock is stopped is not
    // passed on. The partition's own valid register holds its last value
    // while the gate is closed, and a live valid right behind that stale one
    // would be taken as an overrun at the first edge after the gate opens.
    bpa_sample_regs u_sample (
      .clk          (sample_clk),
      .rst_n        (part_rst_n[n]),
      .smp_i_in     (smp_i_pin[n]),
      .smp_q_in     (smp_q_pin[n]),
      .smp_vld_in   (smp_vld_pin[n] && part_clk_en[n]),
      .trig_ext_in  (trig_ext),
      .trig_slot_in (trig_slot),
      .smp_i        (sample_i[n]),
      .smp_q        (sample_q[n]),
      .smp_vld      (sample_vld[n]),
      .trig_ext     (trig_ext_part[n]),
      .trig_slot    (trig_slot_part[n])
    );

    // Scan shift must never close a clamp on a partition's scan output
    assign pass = !(clamp_en[n] && !test_mode);

    bpa_clamp_bank #(
      .WIDTH (STATUS_W)
    ) u_clamps (
      .clk     (core_clk),
      .pass    (pass),
      .data_in (part_raw[n]),
      .data_q  (captured)
    );

    for (genvar b = 0; b < 2; b++) begin : g_scan_clamp
      bpa_clamp u_clamp (
        .data_in  (part_scan_out[n][b]),
        .pass     (pass),
        .data_out (scan_clamped[n][b])
      );
    end

    assign part_pb_ack[n] = captured[0];
    assign part_pb_err[n] = captured[1];
    assign part_pb_rdata[n] = captured[33:2];
    assign part_rd_sum[n] = captured[65:34];
    assign part_bist_fail[n] = captured[69:66];
    assign st_state[n] = captured[71:70];
    assign st_bursts[n] = captured[80:72];
    assign st_nbins_m1[n] = captured[90:81];
    assign st_overrun[n] = captured[91];
    assign st_mask_fail[n] = captured[92];
    assign st_fail_burst[n] = captured[100:93];
    assign st_fail_bin[n] = captured[110:101];
    assign st_above[n] = captured[121:111];
    assign st_below[n] = captured[132:122];
    assign st_ignored[n] = captured[148:133];
  end

  // Hardened partitions, west to east
  bpa_part u_part0 (
    .clk            (part_clk[0]),
    .rst_n          (part_rst_n[0]),
    .smp_i          (sample_i[0]),
    .smp_q          (sample_q[0]),
    .smp_vld        (sample_vld[0]),
    .trig_ext       (trig_ext_part[0]),
    .trig_slot      (trig_slot_part[0]),
    .cfg_coef       (cfg_coef[0]),
    .cfg_thr_hi     (cfg_thr_hi[0]),
    .cfg_thr_lo     (cfg_thr_lo[0]),
    .cfg_pretrig    (cfg_pretrig[0]),
    .cfg_log2len    (cfg_log2len[0]),
    .cfg_nbins_m1   (cfg_nbins_m1[0]),
    .cfg_nbursts_m1 (cfg_nbursts_m1[0]),
    .cfg_trig_sel   (cfg_trig_sel[0]),
    .ctl_arm        (ctl_arm[0]),
    .ctl_abort      (ctl_abort[0]),
    .ctl_trig       (ctl_trig[0]),
    .ctl_release    (ctl_release[0]),
    .pb_req         (pb_req[0]),
    .pb_write       (pb_write),
    .pb_sum         (pb_sum),
    .pb_addr        (pb_addr),
    .pb_wdata       (pb_wdata),
    .pb_ack         (part_raw[0][0]),
    .pb_err         (part_raw[0][1]),
    .pb_rdata       (part_raw[0][33:2]),
    .rd_en          (rd_en[0]),
    .rd_addr        (rd_addr),
    .rd_sum         (part_raw[0][65:34]),
    .bist_en        (bist_part_en),
    .bist_we        (bist_we),
    .bist_rd        (bist_rd),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_exp       (bist_exp),
    .bist_clr       (bist_clr),
    .bist_fail      (part_raw[0][69:66]),
    .st_state       (part_raw[0][71:70]),
    .st_bursts      (part_raw[0][80:72]),
    .st_nbins_m1    (part_raw[0][90:81]),
    .st_overrun     (part_raw[0][91]),
    .st_mask_fail   (part_raw[0][92]),
    .st_fail_burst  (part_raw[0][100:93]),
    .st_fail_bin    (part_raw[0][110:101]),
    .st_above       (part_raw[0][121:111]),
    .st_below       (part_raw[0][132:122]),
    .st_ignored     (part_raw[0][148:133]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (part_scan_out[0])
  );

  bpa_part u_part1 (
    .clk            (part_clk[1]),
    .rst_n          (part_rst_n[1]),
    .smp_i          (sample_i[1]),
    .smp_q          (sample_q[1]),
    .smp_vld        (sample_vld[1]),
    .trig_ext       (trig_ext_part[1]),
    .trig_slot      (trig_slot_part[1]),
    .cfg_coef       (cfg_coef[1]),
    .cfg_thr_hi     (cfg_thr_hi[1]),
    .cfg_thr_lo     (cfg_thr_lo[1]),
    .cfg_pretrig    (cfg_pretrig[1]),
    .cfg_log2len    (cfg_log2len[1]),
    .cfg_nbins_m1   (cfg_nbins_m1[1]),
    .cfg_nbursts_m1 (cfg_nbursts_m1[1]),
    .cfg_trig_sel   (cfg_trig_sel[1]),
    .ctl_arm        (ctl_arm[1]),
    .ctl_abort      (ctl_abort[1]),
    .ctl_trig       (ctl_trig[1]),
    .ctl_release    (ctl_release[1]),
    .pb_req         (pb_req[1]),
    .pb_write       (pb_write),
    .pb_sum         (pb_sum),
    .pb_addr        (pb_addr),
    .pb_wdata       (pb_wdata),
    .pb_ack         (part_raw[1][0]),
    .pb_err         (part_raw[1][1]),
    .pb_rdata       (part_raw[1][33:2]),
    .rd_en          (rd_en[1]),
    .rd_addr        (rd_addr),
    .rd_sum         (part_raw[1][65:34]),
    .bist_en        (bist_part_en),
    .bist_we        (bist_we),
    .bist_rd        (bist_rd),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_exp       (bist_exp),
    .bist_clr       (bist_clr),
    .bist_fail      (part_raw[1][69:66]),
    .st_state       (part_raw[1][71:70]),
    .st_bursts      (part_raw[1][80:72]),
    .st_nbins_m1    (part_raw[1][90:81]),
    .st_overrun     (part_raw[1][91]),
    .st_mask_fail   (part_raw[1][92]),
    .st_fail_burst  (part_raw[1][100:93]),
    .st_fail_bin    (part_raw[1][110:101]),
    .st_above       (part_raw[1][121:111]),
    .st_below       (part_raw[1][132:122]),
    .st_ignored     (part_raw[1][148:133]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (part_scan_out[1])
  );

  bpa_part u_part2 (
    .clk            (part_clk[2]),
    .rst_n          (part_rst_n[2]),
    .smp_i          (sample_i[2]),
    .smp_q          (sample_q[2]),
    .smp_vld        (sample_vld[2]),
    .trig_ext       (trig_ext_part[2]),
    .trig_slot      (trig_slot_part[2]),
    .cfg_coef       (cfg_coef[2]),
    .cfg_thr_hi     (cfg_thr_hi[2]),
    .cfg_thr_lo     (cfg_thr_lo[2]),
    .cfg_pretrig    (cfg_pretrig[2]),
    .cfg_log2len    (cfg_log2len[2]),
    .cfg_nbins_m1   (cfg_nbins_m1[2]),
    .cfg_nbursts_m1 (cfg_nbursts_m1[2]),
    .cfg_trig_sel   (cfg_trig_sel[2]),
    .ctl_arm        (ctl_arm[2]),
    .ctl_abort      (ctl_abort[2]),
    .ctl_trig       (ctl_trig[2]),
    .ctl_release    (ctl_release[2]),
    .pb_req         (pb_req[2]),
    .pb_write       (pb_write),
    .pb_sum         (pb_sum),
    .pb_addr        (pb_addr),
    .pb_wdata       (pb_wdata),
    .pb_ack         (part_raw[2][0]),
    .pb_err         (part_raw[2][1]),
    .pb_rdata       (part_raw[2][33:2]),
    .rd_en          (rd_en[2]),
    .rd_addr        (rd_addr),
    .rd_sum         (part_raw[2][65:34]),
    .bist_en        (bist_part_en),
    .bist_we        (bist_we),
    .bist_rd        (bist_rd),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_exp       (bist_exp),
    .bist_clr       (bist_clr),
    .bist_fail      (part_raw[2][69:66]),
    .st_state       (part_raw[2][71:70]),
    .st_bursts      (part_raw[2][80:72]),
    .st_nbins_m1    (part_raw[2][90:81]),
    .st_overrun     (part_raw[2][91]),
    .st_mask_fail   (part_raw[2][92]),
    .st_fail_burst  (part_raw[2][100:93]),
    .st_fail_bin    (part_raw[2][110:101]),
    .st_above       (part_raw[2][121:111]),
    .st_below       (part_raw[2][132:122]),
    .st_ignored     (part_raw[2][148:133]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (part_scan_out[2])
  );

  bpa_part u_part3 (
    .clk            (part_clk[3]),
    .rst_n          (part_rst_n[3]),
    .smp_i          (sample_i[3]),
    .smp_q          (sample_q[3]),
    .smp_vld        (sample_vld[3]),
    .trig_ext       (trig_ext_part[3]),
    .trig_slot      (trig_slot_part[3]),
    .cfg_coef       (cfg_coef[3]),
    .cfg_thr_hi     (cfg_thr_hi[3]),
    .cfg_thr_lo     (cfg_thr_lo[3]),
    .cfg_pretrig    (cfg_pretrig[3]),
    .cfg_log2len    (cfg_log2len[3]),
    .cfg_nbins_m1   (cfg_nbins_m1[3]),
    .cfg_nbursts_m1 (cfg_nbursts_m1[3]),
    .cfg_trig_sel   (cfg_trig_sel[3]),
    .ctl_arm        (ctl_arm[3]),
    .ctl_abort      (ctl_abort[3]),
    .ctl_trig       (ctl_trig[3]),
    .ctl_release    (ctl_release[3]),
    .pb_req         (pb_req[3]),
    .pb_write       (pb_write),
    .pb_sum         (pb_sum),
    .pb_addr        (pb_addr),
    .pb_wdata       (pb_wdata),
    .pb_ack         (part_raw[3][0]),
    .pb_err         (part_raw[3][1]),
    .pb_rdata       (part_raw[3][33:2]),
    .rd_en          (rd_en[3]),
    .rd_addr        (rd_addr),
    .rd_sum         (part_raw[3][65:34]),
    .bist_en        (bist_part_en),
    .bist_we        (bist_we),
    .bist_rd        (bist_rd),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_exp       (bist_exp),
    .bist_clr       (bist_clr),
    .bist_fail      (part_raw[3][69:66]),
    .st_state       (part_raw[3][71:70]),
    .st_bursts      (part_raw[3][80:72]),
    .st_nbins_m1    (part_raw[3][90:81]),
    .st_overrun     (part_raw[3][91]),
    .st_mask_fail   (part_raw[3][92]),
    .st_fail_burst  (part_raw[3][100:93]),
    .st_fail_bin    (part_raw[3][110:101]),
    .st_above       (part_raw[3][121:111]),
    .st_below       (part_raw[3][132:122]),
    .st_ignored     (part_raw[3][148:133]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (part_scan_out[3])
  );

  // Host access, clk_cfg
  logic        acc_valid;
  logic        acc_write;
  logic [15:2] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_strb_ok;
  logic        acc_done;
  logic [1:0]  acc_resp;
  logic [31:0] acc_rdata;
  logic        core_req;
  logic [2:0]  core_kind;
  logic [1:0]  core_chan;
  logic [9:0]  core_bin;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic        core_err;
  logic [31:0] core_rdata;
  logic        core_ready;
  logic [3:0]  lock;
  logic [23:0] bist_status;
  logic        readout_busy;
  logic [1:0]  readout_channel;
  logic [7:0]  frames_sent;
  logic [9:0]  irq_event;

  bpa_axi_slave u_axi (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_n),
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
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_strb_ok (acc_strb_ok),
    .acc_done    (acc_done),
    .acc_resp    (acc_resp),
    .acc_rdata   (acc_rdata)
  );

  bpa_regfile u_regfile (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_strb_ok       (acc_strb_ok),
    .acc_done          (acc_done),
    .acc_resp          (acc_resp),
    .acc_rdata         (acc_rdata),
    .cfg_coef          (cfg_coef),
    .cfg_thr_hi        (cfg_thr_hi),
    .cfg_thr_lo        (cfg_thr_lo),
    .cfg_pretrig       (cfg_pretrig),
    .cfg_log2len       (cfg_log2len),
    .cfg_nbins_m1      (cfg_nbins_m1),
    .cfg_nbursts_m1    (cfg_nbursts_m1),
    .cfg_trig_sel      (cfg_trig_sel),
    .pwr_timeout       (pwr_timeout),
    .axi_irq           (axi_irq),
    .core_ready        (core_ready),
    .lock              (lock),
    .st_state          (st_state),
    .st_bursts         (st_bursts),
    .st_overrun        (st_overrun),
    .st_mask_fail      (st_mask_fail),
    .st_fail_burst     (st_fail_burst),
    .st_fail_bin       (st_fail_bin),
    .st_above          (st_above),
    .st_below          (st_below),
    .st_ignored        (st_ignored),
    .pwr_state         (seq_state),
    .pwr_good          (good_sync),
    .pwr_timeout_error (timeout_error),
    .pwr_loss          (power_loss),
    .bist_status       (bist_status),
    .rd_busy           (readout_busy),
    .rd_channel        (readout_channel),
    .frames_sent       (frames_sent),
    .irq_event         (irq_event),
    .core_req          (core_req),
    .core_kind         (core_kind),
    .core_chan         (core_chan),
    .core_bin          (core_bin),
    .core_wdata        (core_wdata),
    .core_ack          (core_ack),
    .core_err          (core_err),
    .core_rdata        (core_rdata)
  );

  // Commands and partition bus, clk_core
  logic        cmd_ack;
  logic        cmd_ready;
  logic        cmd_err;
  logic        pb_ack_host;
  logic        pb_err_host;
  logic [31:0] pb_rdata_host;
  logic [3:0]  pb_active;
  logic        pb_idle;
  logic [3:0]  settle_busy;
  logic        cmd_pending;
  logic [3:0]  frame_active;
  logic [3:0]  release_req;
  logic        stream_busy;
  logic        frame_sent_event;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_untested;
  logic        bist_done_event;
  logic        bist_start;
  logic        bist_include;
  logic        tap_bist_start;
  logic [1:0]  pingpong_fail;

  // The register file takes no answer or ready at a clk_cfg edge at which
  // the clk_core reset acts, since that edge clears the command and bus
  // logic behind them. The request then stays and is carried out after the
  // reset. core_rst_n is a clk_core register, so the register file and the
  // clk_core logic see the reset at the same edge.
  assign core_ack = (cmd_ack || pb_ack_host) && core_rst_n;
  assign core_ready = cmd_ready && core_rst_n;
  assign core_err = cmd_err || pb_err_host;
  assign core_rdata = pb_rdata_host;

  bpa_command u_command (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .core_req         (core_req),
    .core_kind        (core_kind),
    .core_chan        (core_chan),
    .core_wdata       (core_wdata[2:0]),
    .ack              (cmd_ack),
    .err              (cmd_err),
    .core_ready       (cmd_ready),
    .seq_state        (seq_state),
    .good_sync        (good_sync),
    .st_state         (st_state),
    .bist_busy        (bist_busy),
    .readout_busy     (readout_busy),
    .stream_busy      (stream_busy),
    .frame_active     (frame_active),
    .tap_bist_start   (tap_bist_start),
    .release_req      (release_req),
    .ctl_arm          (ctl_arm),
    .ctl_abort        (ctl_abort),
    .ctl_trig         (ctl_trig),
    .ctl_release      (ctl_release),
    .lock             (lock),
    .settle_busy      (settle_busy),
    .pending          (cmd_pending),
    .up_request       (up_request),
    .down_request     (down_request),
    .bist_start       (bist_start),
    .bist_include     (bist_include),
    .frame_sent_event (frame_sent_event),
    .up_done_event    (up_done_event),
    .down_done_event  (down_done_event),
    .error_event      (error_event),
    .loss_event       (loss_event),
    .bist_done_event  (bist_done_event),
    .irq_event        (irq_event)
  );

  bpa_pb_master u_pb_master (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .core_req     (core_req),
    .core_kind    (core_kind),
    .core_chan    (core_chan),
    .core_bin     (core_bin),
    .core_wdata   (core_wdata),
    .ack          (pb_ack_host),
    .err          (pb_err_host),
    .rdata        (pb_rdata_host),
    .seq_on       (seq_on),
    .seq_powered  (seq_on || seq_drain),
    // An access in the cycle of a BIST start is refused as it is one cycle
    // later
    .bist_busy    (bist_busy || bist_start),
    .frame_active (frame_active),
    .pb_req       (pb_req),
    .pb_write     (pb_write),
    .pb_sum       (pb_sum),
    .pb_addr      (pb_addr),
    .pb_wdata     (pb_wdata),
    .pb_ack       (part_pb_ack),
    .pb_err       (part_pb_err),
    .pb_rdata     (part_pb_rdata),
    .active       (pb_active),
    .idle         (pb_idle)
  );

  // Partition clocks run for a run, a readout, a bus access or BIST
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      part_active[n] = lock[n] || settle_busy[n] || (st_state[n] != ST_IDLE) || frame_active[n] || pb_active[n] || bist_part_en;
    end
  end

  assign drain_idle = pb_idle && !readout_busy && !bist_busy && !cmd_pending;

  // Readout, ping-pong buffer and stream
  logic [1:0]       readout_wr_en;
  logic [7:0]       readout_wr_addr;
  logic [63:0]      readout_wr_data;
  logic [1:0]       stream_rd_en;
  logic [7:0]       stream_rd_addr;
  logic [1:0][63:0] pingpong_rd_data;
  logic [1:0]       half_full;
  logic             frame_done;
  logic             frame_half;
  logic [8:0]       frame_words;
  logic [1:0]       frame_channel;
  logic [1:0]       frame_status;
  logic [9:0]       frame_nbins_m1;
  logic [8:0]       frame_bursts;

  bpa_readout u_readout (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .st_state       (st_state),
    .st_bursts      (st_bursts),
    .st_nbins_m1    (st_nbins_m1),
    .rd_sum         (part_rd_sum),
    .settle_busy    (settle_busy),
    .abort          (ctl_abort),
    .seq_on         (seq_on),
    .seq_drain      (seq_drain),
    .bist_busy      (bist_busy),
    .half_full      (half_full),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .wr_en          (readout_wr_en),
    .wr_addr        (readout_wr_addr),
    .wr_data        (readout_wr_data),
    .frame_done     (frame_done),
    .frame_half     (frame_half),
    .frame_words    (frame_words),
    .frame_channel  (frame_channel),
    .frame_status   (frame_status),
    .frame_nbins_m1 (frame_nbins_m1),
    .frame_bursts   (frame_bursts),
    .release_req    (release_req),
    .frame_active   (frame_active),
    .busy           (readout_busy),
    .channel        (readout_channel)
  );

  bpa_pingpong u_pingpong (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .wr_en     (readout_wr_en),
    .wr_addr   (readout_wr_addr),
    .wr_data   (readout_wr_data),
    .rd_en     (stream_rd_en),
    .rd_addr   (stream_rd_addr),
    .rd_data   (pingpong_rd_data),
    .bist_en   (bist_top_en),
    .bist_we   (bist_we),
    .bist_rd   (bist_rd),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_exp  (bist_exp),
    .bist_clr  (bist_clr),
    .bist_fail (pingpong_fail)
  );

  bpa_stream_out u_stream (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .frame_done     (frame_done),
    .frame_half     (frame_half),
    .frame_words    (frame_words),
    .frame_channel  (frame_channel),
    .frame_status   (frame_status),
    .frame_nbins_m1 (frame_nbins_m1),
    .frame_bursts   (frame_bursts),
    .rd_data        (pingpong_rd_data),
    .rd_en          (stream_rd_en),
    .rd_addr        (stream_rd_addr),
    .half_full      (half_full),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tlast      (res_tlast),
    .res_tid        (res_tid),
    .busy           (stream_busy),
    .sent_event     (frame_sent_event),
    .frames_sent    (frames_sent)
  );

  // Memory BIST and TAP
  bpa_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (bist_start),
    .include_parts (bist_include),
    .parts_powered (seq_on || seq_drain),
    .busy          (bist_busy),
    .done          (bist_done),
    .untested      (bist_untested),
    .done_event    (bist_done_event),
    .part_en       (bist_part_en),
    .top_en        (bist_top_en),
    .bist_we       (bist_we),
    .bist_rd       (bist_rd),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_exp      (bist_exp),
    .bist_clr      (bist_clr)
  );

  assign bist_status = {bist_busy, bist_done, {4{bist_untested}}, pingpong_fail, part_bist_fail[3], part_bist_fail[2], part_bist_fail[1], part_bist_fail[0]};

  bpa_tap u_tap (
    .tck         (tck),
    .tap_rst_n   (tap_rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bist_status (bist_status),
    .bist_start  (tap_bist_start)
  );

  // Each partition's two chains end at their clamps, which pass in test mode.
  // The top's own two chains are stitched after synthesis: until then their
  // outputs are tied low and their inputs are left for the stitching.
  assign scan_out[7:0] = scan_clamped;
  assign scan_out[9:8] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^scan_in[9:8];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
