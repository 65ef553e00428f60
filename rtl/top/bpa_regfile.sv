// Register file on clk_cfg. It decodes one access from the AXI slave at a
// time, keeps the channel configuration and the interrupt registers, and
// passes commands and partition bus accesses to clk_core as a four-phase
// request. Status comes straight from clk_core flops through a two-stage read
// mux, and status reads wait while the clk_core logic is in reset.
module bpa_regfile
  import bpa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Access from the slave
  input  logic                     acc_valid,
  input  logic                     acc_write,
  input  logic [15:2]              acc_addr,
  input  logic [31:0]              acc_wdata,
  input  logic                     acc_strb_ok,
  output logic                     acc_done,
  output logic [1:0]               acc_resp,
  output logic [31:0]              acc_rdata,

  // Channel configuration
  output logic [3:0][NCOEF*16-1:0] cfg_coef,
  output logic [3:0][23:0]         cfg_thr_hi,
  output logic [3:0][23:0]         cfg_thr_lo,
  output logic [3:0][5:0]          cfg_pretrig,
  output logic [3:0][3:0]          cfg_log2len,
  output logic [3:0][9:0]          cfg_nbins_m1,
  output logic [3:0][7:0]          cfg_nbursts_m1,
  output logic [3:0][3:0]          cfg_trig_sel,
  output logic [15:0]              pwr_timeout,
  output logic                     axi_irq,

  // clk_core status
  input  logic                     core_ready,
  input  logic [3:0]               lock,
  input  logic [3:0][1:0]          st_state,
  input  logic [3:0][8:0]          st_bursts,
  input  logic [3:0]               st_overrun,
  input  logic [3:0]               st_mask_fail,
  input  logic [3:0][7:0]          st_fail_burst,
  input  logic [3:0][9:0]          st_fail_bin,
  input  logic [3:0][10:0]         st_above,
  input  logic [3:0][10:0]         st_below,
  input  logic [3:0][15:0]         st_ignored,
  input  logic [2:0]               pwr_state,
  input  logic                     pwr_good,
  input  logic                     pwr_timeout_error,
  input  logic                     pwr_loss,
  input  logic [23:0]              bist_status,
  input  logic                     rd_busy,
  input  logic [1:0]               rd_channel,
  input  logic [7:0]               frames_sent,
  input  logic [9:0]               irq_event,

  // Request to clk_core
  output logic                     core_req,
  output logic [2:0]               core_kind,
  output logic [1:0]               core_chan,
  output logic [9:0]               core_bin,
  output logic [31:0]              core_wdata,
  input  logic                     core_ack,
  input  logic                     core_err,
  input  logic [31:0]              core_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [2:0] KIND_CTRL = 3'd0;
  localparam logic [2:0] KIND_PWR = 3'd1;
  localparam logic [2:0] KIND_BIST = 3'd2;
  localparam logic [2:0] KIND_MASK_RD = 3'd4;
  localparam logic [2:0] KIND_MASK_WR = 3'd5;
  localparam logic [2:0] KIND_SUM_RD = 3'd6;

  // Register words: global at 0x0000, channel at 0x1000 * (N + 1)
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_PWR_CTRL = 10'd1;
  localparam logic [9:0] REG_PWR_STATUS = 10'd2;
  localparam logic [9:0] REG_PWR_TIMEOUT = 10'd3;
  localparam logic [9:0] REG_IRQ_STATUS = 10'd4;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'd5;
  localparam logic [9:0] REG_BIST_CTRL = 10'd6;
  localparam logic [9:0] REG_BIST_STATUS = 10'd7;
  localparam logic [9:0] REG_RD_STATUS = 10'd8;

  localparam logic [9:0] REG_CTRL = 10'd0;
  localparam logic [9:0] REG_STATUS = 10'd1;
  localparam logic [9:0] REG_CFG_RUN = 10'd2;
  localparam logic [9:0] REG_CFG_SIZE = 10'd3;
  localparam logic [9:0] REG_THR_HI = 10'd4;
  localparam logic [9:0] REG_THR_LO = 10'd5;
  localparam logic [9:0] REG_FAIL_INFO = 10'd6;
  localparam logic [9:0] REG_MASK_CNT = 10'd7;
  localparam logic [9:0] REG_IGNORED = 10'd8;
  localparam logic [9:0] REG_COEF = 10'd16;

  localparam logic [31:0] ID_VALUE = 32'h42504101;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] EXEC = 3'd1;
  localparam logic [2:0] READ_MUX = 3'd2;
  localparam logic [2:0] READ_SELECT = 3'd3;
  localparam logic [2:0] CORE = 3'd4;
  localparam logic [2:0] DONE = 3'd5;

  // Decode
  logic [3:0] region;
  logic [9:0] word;
  logic       is_global;
  logic       is_channel;
  logic       is_mask;
  logic       is_sum;
  logic       is_coef;
  logic       mapped;
  logic       core_read;
  logic       core_command;
  logic       config_reg;

  assign region = acc_addr[15:12];
  assign word = acc_addr[11:2];
  assign is_global = (region == 4'd0);
  assign is_channel = (region >= 4'd1) && (region <= 4'd4);
  assign is_mask = (region[3:2] == 2'b10);
  assign is_sum = (region[3:2] == 2'b11);
  assign is_coef = (word >= REG_COEF) && (word < REG_COEF + 10'(NCOEF));
  assign mapped = (is_global && (word <= REG_RD_STATUS)) || (is_channel && ((word <= REG_IGNORED) || is_coef)) || is_mask || is_sum;
  assign core_read = is_global ? ((word == REG_PWR_STATUS) || (word == REG_BIST_STATUS) || (word == REG_RD_STATUS)) : ((word == REG_STATUS) || (word >= REG_FAIL_INFO));
  assign core_command = is_global ? ((word == REG_PWR_CTRL) || (word == REG_BIST_CTRL)) : (word == REG_CTRL);
  assign config_reg = is_coef || ((word >= REG_CFG_RUN) && (word <= REG_THR_LO));

  // Decoded access
  logic [2:0]  state;
  logic        dec_write;
  logic        dec_global;
  logic        dec_partition;
  logic        dec_core_read;
  logic        dec_command;
  logic        dec_config;
  logic        dec_coef;
  logic [1:0]  dec_chan;
  logic [9:0]  dec_word;
  logic [1:0]  dec_error;
  logic [2:0]  dec_kind;
  logic [31:0] dec_wdata;

  always_ff @(posedge clk) begin
    if ((state == IDLE) && acc_valid) begin
      dec_write <= acc_write;
      dec_global <= is_global;
      dec_partition <= is_mask || is_sum;
      dec_core_read <= is_mask || is_sum || ((is_global || is_channel) && core_read);
      dec_command <= (is_global || is_channel) && core_command;
      dec_config <= is_channel && config_reg;
      dec_coef <= is_coef;
      dec_chan <= is_channel ? 2'(region - 4'd1) : region[1:0];
      dec_word <= word;
      dec_wdata <= acc_wdata;
      if (!mapped) begin
        dec_error <= RESP_DECERR;
      end else if (acc_write && (!acc_strb_ok || is_sum)) begin
        dec_error <= RESP_SLVERR;
      end else begin
        dec_error <= RESP_OKAY;
      end
      if (is_mask) begin
        dec_kind <= acc_write ? KIND_MASK_WR : KIND_MASK_RD;
      end else if (is_sum) begin
        dec_kind <= KIND_SUM_RD;
      end else if (is_channel) begin
        dec_kind <= KIND_CTRL;
      end else if (word == REG_PWR_CTRL) begin
        dec_kind <= KIND_PWR;
      end else begin
        dec_kind <= KIND_BIST;
      end
    end
  end

  // Configuration and interrupt registers
  logic [9:0] irq_status;
  logic [9:0] irq_enable;
  logic       local_write;
  logic       locked;

  assign locked = lock[dec_chan];
  assign local_write = (state == EXEC) && dec_write && (dec_error == RESP_OKAY) && !dec_partition && !dec_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_timeout <= 16'hFFFF;
      irq_enable <= '0;
    end else if (local_write && dec_global) begin
      case (dec_word)
        REG_PWR_TIMEOUT: pwr_timeout <= dec_wdata[15:0];
        REG_IRQ_ENABLE: irq_enable <= dec_wdata[9:0];
        default: ;
      endcase
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_config
    logic write_config;

    assign write_config = local_write && dec_config && !locked && (dec_chan == 2'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_thr_hi[c] <= '0;
        cfg_thr_lo[c] <= '0;
        cfg_pretrig[c] <= '0;
        cfg_log2len[c] <= '0;
        cfg_nbins_m1[c] <= '0;
        cfg_nbursts_m1[c] <= '0;
        cfg_trig_sel[c] <= '0;
      end else if (write_config) begin
        case (dec_word)
          REG_CFG_RUN: begin
            cfg_log2len[c] <= (dec_wdata[3:0] > 4'd8) ? 4'd8 : dec_wdata[3:0];
            cfg_trig_sel[c] <= dec_wdata[11:8];
            cfg_pretrig[c] <= dec_wdata[21:16];
          end
          REG_CFG_SIZE: begin
            cfg_nbins_m1[c] <= dec_wdata[9:0];
            cfg_nbursts_m1[c] <= dec_wdata[23:16];
          end
          REG_THR_HI: cfg_thr_hi[c] <= dec_wdata[23:0];
          REG_THR_LO: cfg_thr_lo[c] <= dec_wdata[23:0];
          default: ;
        endcase
      end
    end

    for (genvar k = 0; k < NCOEF; k++) begin : g_coef
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cfg_coef[c][16*k +: 16] <= '0;
        end else if (write_config && (dec_word == REG_COEF + 10'(k))) begin
          cfg_coef[c][16*k +: 16] <= dec_wdata[15:0];
        end
      end
    end
  end

  // Events are two clk_core cycles long, so exactly one clk_cfg edge sees each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      axi_irq <= 1'b0;
    end else begin
      if (local_write && dec_global && (dec_word == REG_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~dec_wdata[9:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      axi_irq <= |(irq_status & irq_enable);
    end
  end

  // Read mux, first stage: one word per group
  // Each channel picks its field first and only then is the channel chosen,
  // so that 32 bits per channel, not every configuration and status bit,
  // travel along the spine to the slave.
  logic [31:0] global_word;
  logic [31:0] channel_word;
  logic [31:0] global_next;
  logic [31:0] channel_next;
  logic [3:0][31:0] channel_field;

  always_comb begin
    case (dec_word)
      REG_ID: global_next = ID_VALUE;
      REG_PWR_STATUS: global_next = {22'd0, pwr_loss, pwr_timeout_error, 3'd0, pwr_good, 1'b0, pwr_state};
      REG_PWR_TIMEOUT: global_next = {16'd0, pwr_timeout};
      REG_IRQ_STATUS: global_next = {22'd0, irq_status};
      REG_IRQ_ENABLE: global_next = {22'd0, irq_enable};
      REG_BIST_STATUS: global_next = {8'd0, bist_status};
      REG_RD_STATUS: global_next = {16'd0, frames_sent, 5'd0, rd_channel, rd_busy};
      default: global_next = '0;
    endcase
  end

  for (genvar c = 0; c < 4; c++) begin : g_read
    logic [15:0] coef_read;

    assign coef_read = cfg_coef[c][16*dec_word[3:0] +: 16];

    always_comb begin
      case (dec_word)
        REG_STATUS: channel_field[c] = {7'd0, st_bursts[c], 11'd0, st_mask_fail[c], st_overrun[c], lock[c], st_state[c]};
        REG_CFG_RUN: channel_field[c] = {10'd0, cfg_pretrig[c], 4'd0, cfg_trig_sel[c], 4'd0, cfg_log2len[c]};
        REG_CFG_SIZE: channel_field[c] = {8'd0, cfg_nbursts_m1[c], 6'd0, cfg_nbins_m1[c]};
        REG_THR_HI: channel_field[c] = {8'd0, cfg_thr_hi[c]};
        REG_THR_LO: channel_field[c] = {8'd0, cfg_thr_lo[c]};
        REG_FAIL_INFO: channel_field[c] = {8'd0, st_fail_burst[c], 6'd0, st_fail_bin[c]};
        REG_MASK_CNT: channel_field[c] = {5'd0, st_below[c], 5'd0, st_above[c]};
        REG_IGNORED: channel_field[c] = {16'd0, st_ignored[c]};
        default: channel_field[c] = dec_coef ? {16'd0, coef_read} : 32'd0;
      endcase
    end
  end

  assign channel_next = channel_field[dec_chan];

  always_ff @(posedge clk) begin
    global_word <= global_next;
    channel_word <= channel_next;
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acc_done <= 1'b0;
      acc_resp <= RESP_OKAY;
      acc_rdata <= '0;
      core_req <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      case (state)
        IDLE: begin
          if (acc_valid) begin
            state <= EXEC;
          end
        end
        EXEC: begin
          if (dec_error != RESP_OKAY) begin
            state <= DONE;
            acc_done <= 1'b1;
            acc_resp <= dec_error;
            acc_rdata <= '0;
          end else if (dec_partition || (dec_command && dec_write)) begin
            if (!core_ack) begin
              state <= CORE;
              core_req <= 1'b1;
            end
          end else if (dec_write) begin
            state <= DONE;
            acc_done <= 1'b1;
            acc_resp <= (dec_config && locked) ? RESP_SLVERR : RESP_OKAY;
            acc_rdata <= '0;
          end else if (core_ready || !dec_core_read) begin
            state <= READ_MUX;
          end
        end
        // The status word is sampled at this edge, so a status read waits
        // again if the clk_core reset has acted since it was ready
        READ_MUX: begin
          state <= (dec_core_read && !core_ready) ? EXEC : READ_SELECT;
        end
        READ_SELECT: begin
          state <= DONE;
          acc_done <= 1'b1;
          acc_resp <= RESP_OKAY;
          acc_rdata <= dec_global ? global_word : channel_word;
        end
        CORE: begin
          if (core_ack) begin
            state <= DONE;
            core_req <= 1'b0;
            acc_done <= 1'b1;
            acc_resp <= core_err ? RESP_SLVERR : RESP_OKAY;
            acc_rdata <= core_rdata;
          end
        end
        default: begin
          if (!acc_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign core_kind = dec_kind;
  assign core_chan = dec_chan;
  assign core_bin = dec_word;
  assign core_wdata = dec_wdata;

endmodule
