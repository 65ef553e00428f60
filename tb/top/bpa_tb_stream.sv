`timescale 1ns/1ps

// Result stream sink: backpressure, AXI4-Stream rules and frame compare
module bpa_tb_stream (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  output logic        res_tready,
  input  logic        res_tlast,
  input  logic [1:0]  res_tid
);

  localparam int QUEUE = 16;
  localparam int WORDS = 8192;

  // Ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  int          errors = 0;
  int          ready_mode = READY_HIGH;
  int          ready_percent = 50;
  bit          monitor_on = 0;
  bit          check_order = 0;
  real         skew = 0.1;
  logic [31:0] random_state = 32'h1234_5678;

  longint      cycle = 0;

  // Expected words of every frame, loaded from a case file
  logic [63:0] expected_words [0:WORDS-1];

  // Expected frames, one queue for each channel
  int          frame_start [0:3][0:QUEUE-1];
  int          frame_data [0:3][0:QUEUE-1];
  int          frame_status [0:3][0:QUEUE-1];
  int          head [0:3];
  int          tail [0:3];

  // Frame being received
  bit          in_frame = 0;
  int          current_tid;
  int          current_index;
  int          current_slot;
  int          last_tid = -1;

  // Frame expected with status -1: the test judges its status and data
  // words, and only the trailer's other fields are compared here
  logic [63:0] judged_words [0:255];
  int          judged_words_seen = 0;
  int          judged_status = -1;
  realtime     judged_time = -1;
  realtime     judged_first_time = -1;

  // Frame faults counted for a race test instead of failing the bench
  bit          count_faults = 0;
  int          faults = 0;
  string       fault_text = "";

  // Results
  int          frames_received = 0;
  int          early_words [0:3];
  longint      first_bin_cycle = -1;
  longint      last_bin_cycle = -1;
  int          bins_timed = 0;

  initial begin
    res_tready = 1'b0;
    for (int c = 0; c < 4; c++) begin
      head[c] = 0;
      tail[c] = 0;
      early_words[c] = 0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t stream: %s", $realtime, text);
  endtask

  task automatic frame_error(input string text);
    if (!count_faults) begin
      error(text);
    end else begin
      faults++;
      if (fault_text == "")
        fault_text = text;
    end
  endtask

  task automatic load(input string name);
    $readmemh(name, expected_words);
  endtask

  // A frame whose complete form is the data words from start on and a trailer
  // after them. A status other than 0 lets it end early, and status -1 takes
  // any status and keeps the frame for the test.
  task automatic expect_frame(input int channel, input int start, input int data, input int status = 0);
    if (tail[channel] - head[channel] >= QUEUE) begin
      error("expected frame queue full");
      return;
    end
    frame_start[channel][tail[channel] % QUEUE] = start;
    frame_data[channel][tail[channel] % QUEUE] = data;
    frame_status[channel][tail[channel] % QUEUE] = status;
    tail[channel]++;
  endtask

  function automatic int pending();
    int total;
    total = 0;
    for (int c = 0; c < 4; c++)
      total += tail[c] - head[c];
    return total + (in_frame ? 1 : 0);
  endfunction

  task automatic flush;
    for (int c = 0; c < 4; c++)
      head[c] = tail[c];
    in_frame = 0;
  endtask

  task automatic reset_timing;
    first_bin_cycle = -1;
    last_bin_cycle = -1;
    bins_timed = 0;
  endtask

  // xorshift32, seeded by the test, so a run repeats whatever the simulator
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Ready drive
  always @(posedge clk_core) begin
    #(skew);
    case (ready_mode)
      READY_HIGH: res_tready = 1'b1;
      READY_RANDOM: res_tready = (next_random() % 100) < ready_percent;
      READY_LOW: res_tready = 1'b0;
      default: res_tready = 1'bx;
    endcase
  end

  // Lanes that an early end may leave at the empty code
  function automatic bit lanes_match(input logic [63:0] seen, input logic [63:0] expected, input bit allow_empty);
    for (int lane = 0; lane < 4; lane++) begin
      if (seen[16*lane +: 16] !== expected[16*lane +: 16]
          && !(allow_empty && seen[16*lane +: 16] === 16'h8000))
        return 0;
    end
    return 1;
  endfunction

  task automatic accept_word(input logic [63:0] data, input logic last, input logic [1:0] tid);
    int slot;
    int start;
    int data_words;
    int status;
    logic [63:0] trailer;
    logic [63:0] expected;

    if (!in_frame) begin
      if (tail[tid] == head[tid]) begin
        frame_error($sformatf("frame of channel %0d not expected (tdata 0x%016h tlast %b)", tid, data, last));
        in_frame = 1;
        current_tid = tid;
        current_index = 0;
        current_slot = -1;
      end else begin
        if (check_order && last_tid >= 0 && tid != (last_tid + 1) % 4)
          frame_error($sformatf("frame order: after channel %0d expected channel %0d seen %0d",
                                last_tid, (last_tid + 1) % 4, tid));
        in_frame = 1;
        current_tid = tid;
        current_index = 0;
        current_slot = head[tid] % QUEUE;
        head[tid]++;
      end
    end else if (tid != current_tid) begin
      frame_error($sformatf("tid changed inside a frame: expected %0d seen %0d", current_tid, tid));
    end

    if (current_slot < 0) begin
      if (last)
        in_frame = 0;
      return;
    end

    start = frame_start[current_tid][current_slot];
    data_words = frame_data[current_tid][current_slot];
    status = frame_status[current_tid][current_slot];
    trailer = expected_words[start + data_words];
    trailer[33:32] = status < 0 ? data[33:32] : status[1:0];

    if (last) begin
      if (data !== trailer)
        frame_error($sformatf("channel %0d trailer after %0d data words: expected 0x%016h seen 0x%016h",
                              current_tid, current_index, trailer, data));
      if (status == 0 && current_index != data_words)
        frame_error($sformatf("channel %0d frame length: expected %0d data words seen %0d",
                              current_tid, data_words, current_index));
      if (status != 0) begin
        if (current_index > data_words)
          frame_error($sformatf("channel %0d early frame too long: %0d data words, at most %0d",
                                current_tid, current_index, data_words));
        early_words[current_tid] = current_index;
      end
      if (status == 2)
        check_loss_frame(current_index);
      if (status < 0) begin
        if (current_index == 0)
          judged_first_time = $realtime;
        judged_words_seen = current_index;
        judged_status = data[33:32];
        judged_time = $realtime;
      end
      in_frame = 0;
      last_tid = current_tid;
      frames_received++;
    end else begin
      if (current_index >= data_words) begin
        frame_error($sformatf("channel %0d word %0d: expected trailer 0x%016h with tlast, seen 0x%016h tlast %b",
                              current_tid, current_index, trailer, data, last));
      end else begin
        expected = expected_words[start + current_index];
        if (status == 0) begin
          if (data !== expected)
            frame_error($sformatf("channel %0d word %0d: expected 0x%016h seen 0x%016h",
                                  current_tid, current_index, expected, data));
        end else if (status == 2) begin
          // After a loss the last words may hold clamped sums
          if ($isunknown(data))
            frame_error($sformatf("channel %0d word %0d after loss: unknown 0x%016h", current_tid, current_index, data));
        end else if (status < 0) begin
          if (current_index == 0)
            judged_first_time = $realtime;
          if (current_index < 256)
            judged_words[current_index] = data;
        end else if (!lanes_match(data, expected, 1)) begin
          frame_error($sformatf("channel %0d word %0d of early frame: expected 0x%016h (or lanes 0x8000) seen 0x%016h",
                                current_tid, current_index, expected, data));
        end
        if (status == 2)
          check_loss_word(data, expected, current_index);
        if (first_bin_cycle < 0)
          first_bin_cycle = cycle;
        last_bin_cycle = cycle;
        bins_timed += 4;
      end
      current_index++;
    end
  endtask

  // Words before the last two of a frame cut by a loss must still be exact
  logic [63:0] loss_seen [0:1023];
  logic [63:0] loss_expected [0:1023];

  task automatic check_loss_word(input logic [63:0] data, input logic [63:0] expected, input int index);
    if (index < 1024) begin
      loss_seen[index] = data;
      loss_expected[index] = expected;
    end
  endtask

  task automatic check_loss_frame(input int words);
    for (int index = 0; index < words - 2 && index < 1024; index++)
      if (loss_seen[index] !== loss_expected[index])
        frame_error($sformatf("word %0d of frame cut by loss: expected 0x%016h seen 0x%016h",
                              index, loss_expected[index], loss_seen[index]));
  endtask

  // Stream rules, checked before each clk_core edge
  logic        hold;
  logic [66:0] held;

  initial begin
    hold = 0;
    forever begin
      @(negedge clk_core);
      if (!monitor_on || rst_core_n !== 1'b1) begin
        hold = 0;
        continue;
      end
      if ($isunknown(res_tvalid))
        error("res_tvalid unknown");
      if (res_tvalid === 1'b1 && ($isunknown(res_tdata) || $isunknown(res_tlast) || $isunknown(res_tid)))
        error($sformatf("unknown word: tdata 0x%016h tlast %b tid %b", res_tdata, res_tlast, res_tid));
      if (hold && (res_tvalid !== 1'b1 || {res_tdata, res_tlast, res_tid} !== held))
        error($sformatf("word changed while stalled: tvalid %b tdata 0x%016h tlast %b tid %0d, held 0x%016h tlast %b tid %0d",
                        res_tvalid, res_tdata, res_tlast, res_tid, held[66:3], held[2], held[1:0]));
      hold = res_tvalid === 1'b1 && res_tready !== 1'b1;
      held = {res_tdata, res_tlast, res_tid};
      if (res_tvalid === 1'b1 && res_tready === 1'b1)
        accept_word(res_tdata, res_tlast, res_tid);
    end
  end

endmodule
