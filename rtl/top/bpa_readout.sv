// Readout of DONE channels into the ping-pong buffer. A frame takes the free
// half, reads one bin per cycle from its partition, divides each sum by the
// burst count, converts the mean to dB and packs four bins into each 64-bit
// word. Every entry in the pipeline carries its half, so the next channel's
// frame starts into the other half while the last bins of the previous one
// are still on their way. The trailer fields stay in registers and the
// stream sends them after the data words. A half stays busy until its
// frame's trailer fields are out (frame_done), the cycle in which the stream
// marks it full, so no frame starts into it in between. A frame that sees
// the sequencer leave ON and DRAIN before its trailer is recorded ends with
// the power-loss status, since its last bins may have passed the clamps
// after they closed.
module bpa_readout (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][1:0] st_state,
  input  logic [3:0][8:0] st_bursts,
  input  logic [3:0][9:0] st_nbins_m1,
  input  logic [3:0][31:0] rd_sum,
  input  logic [3:0]      settle_busy,
  input  logic [3:0]      abort,
  input  logic            seq_on,
  input  logic            seq_drain,
  input  logic            bist_busy,
  input  logic [1:0]      half_full,
  output logic [3:0]      rd_en,
  output logic [9:0]      rd_addr,
  output logic [1:0]      wr_en,
  output logic [7:0]      wr_addr,
  output logic [63:0]     wr_data,
  output logic            frame_done,
  output logic            frame_half,
  output logic [8:0]      frame_words,
  output logic [1:0]      frame_channel,
  output logic [1:0]      frame_status,
  output logic [9:0]      frame_nbins_m1,
  output logic [8:0]      frame_bursts,
  output logic [3:0]      release_req,
  output logic [3:0]      frame_active,
  output logic            busy,
  output logic [1:0]      channel
);

  localparam int SUM_DELAY = 5;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREP = 2'd1;
  localparam logic [1:0] READ = 2'd2;

  localparam logic [1:0] STATUS_DOWN = 2'd1;
  localparam logic [1:0] STATUS_LOSS = 2'd2;
  localparam logic [1:0] STATUS_ABORT = 2'd3;

  logic        close_valid;
  logic        close_half;
  logic        word_data;
  logic [1:0]  word_lane;
  logic [63:0] packed_word;
  logic [63:0] word;
  logic [8:0]  word_count;
  logic        word_write;

  // Frames in flight, one per half
  logic [1:0]      half_busy;
  logic [1:0][1:0] half_channel;
  logic [1:0][9:0] half_nbins_m1;
  logic [1:0][8:0] half_bursts;
  logic [1:0][1:0] half_status;

  // A channel stays active until its release pulse has left, so it cannot
  // start a second frame while its state still reads DONE
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      frame_active[c] = release_req[c];
      for (int h = 0; h < 2; h++) begin
        if (half_busy[h] && (half_channel[h] == 2'(c))) begin
          frame_active[c] = 1'b1;
        end
      end
    end
  end

  assign busy = |half_busy;

  // Next channel in turn after the one read last
  logic [3:0] candidate;
  logic       found;
  logic [1:0] next_channel;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c] = (st_state[c] == bpa_pkg::ST_DONE) && !settle_busy[c] && !frame_active[c];
    end
    found = 1'b0;
    next_channel = channel;
    for (int k = 1; k <= 4; k++) begin
      if (!found && candidate[2'(channel + 2'(k))]) begin
        found = 1'b1;
        next_channel = 2'(channel + 2'(k));
      end
    end
  end

  // Issue
  logic [1:0] state;
  logic       write_half;
  logic [9:0] bin;
  logic       prep_count;
  logic       start;
  logic       stop;
  logic [1:0] stop_status;
  logic       issue_bin;
  logic       issue_close;
  logic       last_bin;

  assign start = (state == IDLE) && seq_on && !bist_busy && found && !half_busy[write_half] && !half_full[write_half];

  always_comb begin
    stop = 1'b1;
    if (!seq_on && !seq_drain) begin
      stop_status = STATUS_LOSS;
    end else if (seq_drain) begin
      stop_status = STATUS_DOWN;
    end else begin
      stop_status = STATUS_ABORT;
      stop = abort[channel];
    end
  end

  assign last_bin = (bin == half_nbins_m1[!write_half]);
  assign issue_bin = (state == READ) && !stop;
  assign issue_close = ((state == PREP) && stop) || ((state == READ) && (stop || last_bin));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_half <= 1'b0;
      channel <= 2'd3;
      bin <= '0;
      prep_count <= 1'b0;
      half_busy <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREP;
            write_half <= !write_half;
            channel <= next_channel;
            bin <= '0;
            prep_count <= 1'b1;
            half_busy[write_half] <= 1'b1;
          end
        end
        PREP: begin
          if (stop) begin
            state <= IDLE;
          end else if (!prep_count) begin
            state <= READ;
          end
          prep_count <= 1'b0;
        end
        default: begin
          if (stop || last_bin) begin
            state <= IDLE;
          end
          bin <= bin + 10'd1;
        end
      endcase
      // Released with the trailer fields, when the stream marks the half
      // full, not with the last word's write a cycle before
      if (frame_done) begin
        half_busy[frame_half] <= 1'b0;
      end
    end
  end

  // Frame parameters come from the partition's own status, not the registers
  always_ff @(posedge clk) begin
    if (start) begin
      half_channel[write_half] <= next_channel;
      half_nbins_m1[write_half] <= st_nbins_m1[next_channel];
      half_bursts[write_half] <= st_bursts[next_channel];
    end
    if (issue_close) begin
      half_status[!write_half] <= stop ? stop_status : 2'd0;
    end
    for (int h = 0; h < 2; h++) begin
      if (half_busy[h] && !seq_on && !seq_drain) begin
        half_status[h] <= STATUS_LOSS;
      end
    end
  end

  // Read port and the entry launched with it
  logic [SUM_DELAY:0]      pipe_valid;
  logic [SUM_DELAY:0]      pipe_data;
  logic [SUM_DELAY:0]      pipe_half;
  logic [SUM_DELAY:0][1:0] pipe_lane;
  logic [SUM_DELAY:0]      pipe_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
      rd_addr <= '0;
      pipe_valid <= '0;
    end else begin
      rd_en <= {4{issue_bin}} & (4'b0001 << channel);
      rd_addr <= bin;
      pipe_valid <= {pipe_valid[SUM_DELAY-1:0], issue_bin || issue_close};
    end
  end

  always_ff @(posedge clk) begin
    pipe_data <= {pipe_data[SUM_DELAY-1:0], issue_bin};
    pipe_half <= {pipe_half[SUM_DELAY-1:0], !write_half};
    pipe_lane <= {pipe_lane[SUM_DELAY-1:0], bin[1:0]};
    pipe_last <= {pipe_last[SUM_DELAY-1:0], issue_close};
  end

  // Division by the burst count, then dB
  logic [31:0] sum;
  logic        div_valid;
  logic        div_half;
  logic [3:0]  div_tag;
  logic [23:0] mean;
  logic        db_valid;
  logic [4:0]  db_tag;
  logic [15:0] db;

  assign sum = rd_sum[half_channel[pipe_half[SUM_DELAY]]];

  bpa_divider #(
    .TAG_W (4)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pipe_valid[SUM_DELAY]),
    .in_half   (pipe_half[SUM_DELAY]),
    .in_tag    ({pipe_data[SUM_DELAY], pipe_lane[SUM_DELAY], pipe_last[SUM_DELAY]}),
    .dividend  (sum),
    .divisor_0 (half_bursts[0]),
    .divisor_1 (half_bursts[1]),
    .out_valid (div_valid),
    .out_half  (div_half),
    .out_tag   (div_tag),
    .quotient  (mean)
  );

  bpa_db_conv #(
    .TAG_W (5)
  ) u_db (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (div_valid),
    .in_tag    ({div_half, div_tag}),
    .mean      (mean),
    .out_valid (db_valid),
    .out_tag   (db_tag),
    .db        (db)
  );

  // Packing into words

  assign {close_half, word_data, word_lane, close_valid} = {db_tag[4:1], db_valid && db_tag[0]};
  assign word_write = db_valid && word_data && ((word_lane == 2'd3) || db_tag[0]);

  always_comb begin
    word = (word_lane == 2'd0) ? {4{16'h8000}} : packed_word;
    // Constant selects per lane: a variable part-select here came out of
    // Yosys starting at a negative index, which Verilator reads as 0.
    for (int lane = 0; lane < 4; lane++) begin
      if (word_lane == lane) begin
        word[16*lane +: 16] = db;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (db_valid && word_data) begin
      packed_word <= word;
    end
    wr_addr <= word_count[7:0];
    wr_data <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= '0;
      word_count <= '0;
      frame_done <= 1'b0;
      release_req <= '0;
    end else begin
      wr_en <= {close_half && word_write, !close_half && word_write};
      frame_done <= close_valid;
      release_req <= {4{close_valid}} & (4'b0001 << half_channel[close_half]);
      if (close_valid) begin
        word_count <= '0;
      end else if (word_write) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // Trailer fields for the stream
  always_ff @(posedge clk) begin
    frame_half <= close_half;
    frame_words <= word_count + {8'h00, word_write};
    frame_channel <= half_channel[close_half];
    frame_status <= half_status[close_half];
    frame_nbins_m1 <= half_nbins_m1[close_half];
    frame_bursts <= half_bursts[close_half];
  end

endmodule
