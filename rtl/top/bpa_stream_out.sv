// Result stream: sends each full half as data words and a trailer. SRAM reads
// are issued only while the output register and its two-entry skid queue have
// room for every word in flight, so res_tready reaches no SRAM input.
module bpa_stream_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_done,
  input  logic             frame_half,
  input  logic [8:0]       frame_words,
  input  logic [1:0]       frame_channel,
  input  logic [1:0]       frame_status,
  input  logic [9:0]       frame_nbins_m1,
  input  logic [8:0]       frame_bursts,
  input  logic [1:0][63:0] rd_data,
  output logic [1:0]       rd_en,
  output logic [7:0]       rd_addr,
  output logic [1:0]       half_full,
  output logic [63:0]      res_tdata,
  output logic             res_tvalid,
  input  logic             res_tready,
  output logic             res_tlast,
  output logic [1:0]       res_tid,
  output logic             busy,
  output logic             sent_event,
  output logic [7:0]       frames_sent
);

  // Closed frames
  logic [1:0][8:0]  half_words;
  logic [1:0][1:0]  half_channel;
  logic [1:0][21:0] half_trailer;

  // Sending
  logic       sending;
  logic       send_half;
  logic [8:0] send_addr;
  logic       issue;
  logic       issue_trailer;

  // Word returning from the SRAM
  logic        return_valid;
  logic        return_trailer;
  logic        return_half;
  logic [1:0]  return_channel;
  logic [21:0] return_fields;
  logic [66:0] incoming;

  // Output register and skid queue, entry 0 drives the port
  logic [2:0][66:0] queue;
  logic [1:0]       count;
  logic             pop;
  logic [1:0]       after_pop;

  assign issue = sending && ({1'b0, count} + {2'b00, return_valid} <= 3'd2);
  assign issue_trailer = issue && (send_addr == half_words[send_half]);

  always_comb begin
    rd_en = '0;
    rd_en[send_half] = issue && !issue_trailer;
  end

  assign rd_addr = send_addr[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= '0;
      sending <= 1'b0;
      send_half <= 1'b0;
      send_addr <= '0;
      return_valid <= 1'b0;
    end else begin
      if (frame_done) begin
        half_full[frame_half] <= 1'b1;
      end
      if (!sending) begin
        sending <= half_full[send_half];
        send_addr <= '0;
      end else if (issue_trailer) begin
        half_full[send_half] <= 1'b0;
        sending <= 1'b0;
        send_half <= !send_half;
      end else if (issue) begin
        send_addr <= send_addr + 9'd1;
      end
      return_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      half_words[frame_half] <= frame_words;
      half_channel[frame_half] <= frame_channel;
      half_trailer[frame_half] <= {frame_status, frame_bursts, 11'(frame_nbins_m1) + 11'd1};
    end
    return_trailer <= issue_trailer;
    return_half <= send_half;
    return_channel <= half_channel[send_half];
    return_fields <= half_trailer[send_half];
  end

  // Trailer: [10:0] bins, [24:16] bursts, [33:32] status
  assign incoming = return_trailer ? {1'b1, return_channel, 30'd0, return_fields[21:20], 7'd0, return_fields[19:11], 5'd0, return_fields[10:0]} : {1'b0, return_channel, rd_data[return_half]};

  assign pop = res_tvalid && res_tready;
  assign after_pop = count - {1'b0, pop};

  // Next value of each entry with and without a pop, so that res_tready
  // only selects between the two at the end of the path
  logic [2:0][66:0] queue_pop;
  logic [2:0][66:0] queue_hold;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      queue_hold[k] = (return_valid && (count == 2'(k))) ? incoming : queue[k];
      if (return_valid && (count == 2'(k + 1))) begin
        queue_pop[k] = incoming;
      end else if (k < 2 && count > 2'(k + 1)) begin
        queue_pop[k] = queue[(k < 2) ? k + 1 : k];
      end else begin
        queue_pop[k] = queue[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    // Only valid entries move up, so the port never shows an unknown word
    for (int k = 0; k < 3; k++) begin
      queue[k] <= pop ? queue_pop[k] : queue_hold[k];
    end
    if (!rst_n) begin
      queue[0] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      res_tvalid <= 1'b0;
      sent_event <= 1'b0;
      frames_sent <= '0;
    end else begin
      count <= after_pop + {1'b0, return_valid};
      res_tvalid <= (after_pop != 2'd0) || return_valid;
      sent_event <= pop && res_tlast;
      if (pop && res_tlast) begin
        frames_sent <= frames_sent + 8'd1;
      end
    end
  end

  assign {res_tlast, res_tid, res_tdata} = queue[0];

  assign busy = sending || (half_full != 2'b00) || return_valid || (count != 2'd0);

endmodule
