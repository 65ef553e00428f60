// Partition bus master on clk_core. It refuses an access itself while VDD_BA
// is not ON, during BIST, or for a sum read of a channel under readout. An
// accepted access turns its partition clock on two cycles before the request
// and waits for the acknowledge, or answers SLVERR if the rail is lost first.
// A sum access taken in the cycle that its channel's readout starts sees the
// readout one cycle later, in its first PREP cycle, and is refused there,
// before its request can meet the readout's reads.
module bpa_pb_master (
  input  logic             clk,
  input  logic             rst_n,

  // Request from the register file
  input  logic             core_req,
  input  logic [2:0]       core_kind,
  input  logic [1:0]       core_chan,
  input  logic [9:0]       core_bin,
  input  logic [31:0]      core_wdata,
  output logic             ack,
  output logic             err,
  output logic [31:0]      rdata,

  // Block state
  input  logic             seq_on,
  input  logic             seq_powered,
  input  logic             bist_busy,
  input  logic [3:0]       frame_active,

  // Partition bus
  output logic [3:0]       pb_req,
  output logic             pb_write,
  output logic             pb_sum,
  output logic [9:0]       pb_addr,
  output logic [31:0]      pb_wdata,
  input  logic [3:0]       pb_ack,
  input  logic [3:0]       pb_err,
  input  logic [3:0][31:0] pb_rdata,
  output logic [3:0]       active,
  output logic             idle
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREP = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0] state;
  logic       prep_count;
  logic [1:0] channel;
  logic       refused;

  assign refused = !seq_on || bist_busy || (core_kind[1] && frame_active[core_chan]);
  assign idle = (state == IDLE) || (state == DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      prep_count <= 1'b0;
      channel <= '0;
      ack <= 1'b0;
      err <= 1'b0;
      rdata <= '0;
      active <= '0;
      pb_req <= '0;
      pb_write <= 1'b0;
      pb_sum <= 1'b0;
      pb_addr <= '0;
      pb_wdata <= '0;
    end else begin
      pb_req <= '0;
      case (state)
        IDLE: begin
          if (core_req && core_kind[2]) begin
            channel <= core_chan;
            pb_write <= core_kind[0];
            pb_sum <= core_kind[1];
            pb_addr <= core_bin;
            pb_wdata <= core_wdata;
            rdata <= '0;
            if (refused) begin
              state <= DONE;
              ack <= 1'b1;
              err <= 1'b1;
            end else begin
              state <= PREP;
              prep_count <= 1'b1;
              active <= 4'b0001 << core_chan;
            end
          end
        end
        PREP: begin
          prep_count <= 1'b0;
          if (prep_count && pb_sum && frame_active[channel]) begin
            state <= DONE;
            ack <= 1'b1;
            err <= 1'b1;
            active <= '0;
          end else if (!prep_count) begin
            state <= WAIT;
            pb_req <= 4'b0001 << channel;
          end
        end
        WAIT: begin
          if (pb_ack[channel]) begin
            state <= DONE;
            ack <= 1'b1;
            err <= pb_err[channel];
            rdata <= pb_rdata[channel];
            active <= '0;
          end else if (!seq_powered) begin
            state <= DONE;
            ack <= 1'b1;
            err <= 1'b1;
            active <= '0;
          end
        end
        default: begin
          if (!core_req) begin
            state <= IDLE;
            ack <= 1'b0;
            err <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
