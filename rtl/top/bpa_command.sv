// Channel, power and BIST commands on clk_core. A command from the register
// file is checked and answered at once, and its partition pulse follows six
// cycles later, so the partition clock runs two cycles ahead of it and the
// pulse reaches the partition after the AXI write response. A channel is
// locked from its arming until it is seen IDLE again with no command or frame
// of its own still on the way. A TAP BIST start is taken only while no
// request from the register file is at clk_core, and an arm in the cycle
// after any BIST start is refused as one during BIST.
module bpa_command (
  input  logic            clk,
  input  logic            rst_n,

  // Request from the register file
  input  logic            core_req,
  input  logic [2:0]      core_kind,
  input  logic [1:0]      core_chan,
  input  logic [2:0]      core_wdata,
  output logic            ack,
  output logic            err,
  output logic            core_ready,

  // Block state
  input  logic [2:0]      seq_state,
  input  logic            good_sync,
  input  logic [3:0][1:0] st_state,
  input  logic            bist_busy,
  input  logic            readout_busy,
  input  logic            stream_busy,
  input  logic [3:0]      frame_active,
  input  logic            tap_bist_start,
  input  logic [3:0]      release_req,

  // Partition commands
  output logic [3:0]      ctl_arm,
  output logic [3:0]      ctl_abort,
  output logic [3:0]      ctl_trig,
  output logic [3:0]      ctl_release,
  output logic [3:0]      lock,
  output logic [3:0]      settle_busy,
  output logic            pending,

  // Sequencer and BIST
  output logic            up_request,
  output logic            down_request,
  output logic            bist_start,
  output logic            bist_include,

  // Interrupt events, stretched for clk_cfg
  input  logic            frame_sent_event,
  input  logic            up_done_event,
  input  logic            down_done_event,
  input  logic            error_event,
  input  logic            loss_event,
  input  logic            bist_done_event,
  output logic [9:0]      irq_event
);

  localparam logic [2:0] KIND_CTRL = 3'd0;
  localparam logic [2:0] KIND_PWR = 3'd1;

  localparam logic [2:0] SEQ_OFF = 3'd0;
  localparam logic [2:0] SEQ_ON = 3'd3;

  // After rst_core_n alone the sequencer is OFF while the rail may still be
  // discharging, so a power-up waits for power-good to be seen low.
  logic up_allowed;

  assign up_allowed = (seq_state == SEQ_OFF) && !good_sync;

  localparam logic [2:0] PULSE_DELAY = 3'd5;
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic       execute;
  logic       arm_refused;
  logic       bist_allowed;
  logic       any_locked;
  logic [3:0] channel_idle;
  logic [2:0] pend_count;
  logic [1:0] pend_chan;
  logic       pend_arm;
  logic       pend_abort;
  logic       pend_trig;
  logic [3:0][3:0] settle;

  assign execute = core_req && !core_kind[2] && !ack && !pending;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_idle[c] = (st_state[c] == bpa_pkg::ST_IDLE) && !lock[c];
      settle_busy[c] = (settle[c] != 4'd0);
    end
  end

  assign any_locked = (lock != 4'b0000);
  // bist_start is high in the one cycle between a start and BIST's busy flag
  assign arm_refused = lock[core_chan] || (seq_state != SEQ_ON) || bist_busy || bist_start;
  assign bist_allowed = (channel_idle == 4'b1111) && !any_locked && !readout_busy && !stream_busy && !bist_busy && !bist_start;

  // Command execution and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      err <= 1'b0;
      core_ready <= 1'b0;
      pending <= 1'b0;
      pend_count <= '0;
      pend_chan <= '0;
      pend_arm <= 1'b0;
      pend_abort <= 1'b0;
      pend_trig <= 1'b0;
      up_request <= 1'b0;
      down_request <= 1'b0;
      bist_start <= 1'b0;
      bist_include <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      up_request <= 1'b0;
      down_request <= 1'b0;
      bist_start <= 1'b0;
      if (pending) begin
        pend_count <= pend_count - 3'd1;
        if (pend_count == 3'd0) begin
          pending <= 1'b0;
        end
      end
      if (ack && !core_req) begin
        ack <= 1'b0;
        err <= 1'b0;
      end
      if (execute) begin
        ack <= 1'b1;
        err <= 1'b0;
        case (core_kind)
          KIND_CTRL: begin
            pend_chan <= core_chan;
            pend_count <= PULSE_DELAY;
            pend_abort <= core_wdata[1];
            pend_arm <= 1'b0;
            pend_trig <= 1'b0;
            if (core_wdata[1]) begin
              pending <= 1'b1;
            end else if (core_wdata[0] && arm_refused) begin
              err <= 1'b1;
            end else begin
              pending <= core_wdata[0] || core_wdata[2];
              pend_arm <= core_wdata[0];
              pend_trig <= core_wdata[2];
            end
          end
          KIND_PWR: begin
            err <= (core_wdata[0] && !up_allowed) || (core_wdata[1] && (seq_state != SEQ_ON));
            up_request <= core_wdata[0] && up_allowed;
            down_request <= core_wdata[1] && (seq_state == SEQ_ON);
          end
          default: begin
            err <= core_wdata[0] && !bist_allowed;
            bist_start <= core_wdata[0] && bist_allowed;
            bist_include <= (seq_state == SEQ_ON);
          end
        endcase
      end else if (tap_bist_start && bist_allowed && !core_req) begin
        // A TAP start is dropped while a command or a partition access from
        // the register file waits for its answer
        bist_start <= 1'b1;
        bist_include <= (seq_state == SEQ_ON);
      end
    end
  end

  // Partition pulses and channel locks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_arm <= '0;
      ctl_abort <= '0;
      ctl_trig <= '0;
      ctl_release <= '0;
      lock <= '0;
      settle <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        ctl_arm[c] <= pending && (pend_count == 3'd0) && pend_arm && (pend_chan == 2'(c));
        ctl_abort[c] <= pending && (pend_count == 3'd0) && pend_abort && (pend_chan == 2'(c));
        ctl_trig[c] <= pending && (pend_count == 3'd0) && pend_trig && (pend_chan == 2'(c));
        ctl_release[c] <= release_req[c];
        if (execute && (core_kind == KIND_CTRL) && (core_chan == 2'(c)) && (core_wdata[2:0] != 3'b000)) begin
          settle[c] <= SETTLE_CYCLES;
        end else if (release_req[c]) begin
          settle[c] <= SETTLE_CYCLES;
        end else if (settle[c] != 4'd0) begin
          settle[c] <= settle[c] - 4'd1;
        end
        if (execute && (core_kind == KIND_CTRL) && (core_chan == 2'(c)) && !core_wdata[1] && core_wdata[0] && !arm_refused) begin
          lock[c] <= 1'b1;
        end else if ((settle[c] == 4'd0) && (st_state[c] == bpa_pkg::ST_IDLE) && !frame_active[c]) begin
          lock[c] <= 1'b0;
        end
      end
    end
  end

  // Interrupt events
  logic [3:0] done_seen;
  logic [9:0] events;
  logic [9:0] events_q;

  always_comb begin
    events[9:4] = {bist_done_event, loss_event, error_event, down_done_event, up_done_event, frame_sent_event};
    for (int c = 0; c < 4; c++) begin
      events[c] = (st_state[c] == bpa_pkg::ST_DONE) && !done_seen[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      events_q <= '0;
      irq_event <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        done_seen[c] <= (st_state[c] == bpa_pkg::ST_DONE);
      end
      events_q <= events;
      irq_event <= events | events_q;
    end
  end

endmodule
