// Suffix lanes and pass sequencing. We read the normalizer's output in place
// and run a pass as four fetch cycles, chunk 3 first, with every lane's round
// one cycle behind, so its state is final five cycles after the start. The
// finish unit of each lane then holds the keys until pass_room lets them go,
// and a pass starts only when the pass ahead of it will find that unit free.
module ucm_lanes
  import ucm_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst,

  input  logic                   norm_valid,
  output logic                   norm_ready,
  input  logic [511:0]           norm_name,
  input  logic [63:0][5:0]       norm_dots,
  input  logic [5:0]             norm_labels,
  input  logic [3:0]             norm_error,
  input  logic [15:0]            norm_tag,
  input  logic [511:0]           norm_path,
  input  logic [3:0][6:0]        norm_prefix_len,
  input  logic [2:0]             norm_segments,

  output logic                   pass_valid,
  input  logic                   pass_room,
  output logic [LANES-1:0]       pass_active,
  output logic [LANES-1:0][43:0] pass_sig,
  output logic [LANES-1:0][11:0] pass_bucket0,
  output logic [LANES-1:0][11:0] pass_bucket1,
  output logic [PASS_BITS-1:0]   pass_index,
  output logic                   pass_last,
  output logic [15:0]            req_tag,
  output logic [3:0]             req_error,
  output logic [5:0]             req_labels,
  output logic [2:0]             req_segments,
  output logic [3:0][63:0]       req_path_state
);

  localparam logic [1:0] FINISH_EMPTY = 2'd0;
  localparam logic [1:0] FINISH_FIRST = 2'd1;
  localparam logic [1:0] FINISH_KEYS = 2'd2;

  // Fetch sequencing: phase 0 fetches chunk 3 and may start a pass
  logic [1:0]           phase;
  logic [PASS_BITS-1:0] pass;
  logic [PASS_BITS-1:0] final_pass;
  logic                 last_pass;
  logic                 start;
  logic                 start_ok;

  assign final_pass = (norm_labels == 6'd0) ? '0 : PASS_BITS'((norm_labels - 6'd1) / 6'(LANES));
  assign last_pass  = pass == final_pass;
  assign start      = (phase == 2'd0) & norm_valid & start_ok;

  // norm_ready comes from a flop, high in the last fetch cycle of the last
  // pass, because the normalizer sits at the west edge and fans it out to
  // its output and transit registers.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase      <= 2'd0;
      pass       <= '0;
      norm_ready <= 1'b0;
    end else begin
      norm_ready <= (phase == 2'd2) & last_pass;
      if (phase == 2'd0) begin
        phase <= start ? 2'd1 : 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
      if (phase == 2'd3) begin
        pass <= last_pass ? '0 : pass + 1'b1;
      end
    end
  end

  // Rounds run in the four cycles after a start
  logic [4:1] round_step;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      round_step <= '0;
    end else begin
      round_step <= {round_step[3:1], start};
    end
  end

  // Finish and hand-over. We hand a pass over only if pass_room was high in
  // the cycle before and we handed none over then, because pass_room can
  // only fall by our own hand-overs.
  logic       room_seen;
  logic       handed_before;
  logic [1:0] finish_state;
  logic       state_wait;
  logic       finish_free;
  logic       finish_first;
  logic       finish_second;
  logic       state_hold;

  assign pass_valid    = (finish_state == FINISH_KEYS) & room_seen & ~handed_before;
  assign finish_free   = (finish_state == FINISH_EMPTY) | pass_valid;
  assign finish_first  = state_wait & finish_free;
  assign finish_second = finish_state == FINISH_FIRST;
  assign state_hold    = state_wait & ~finish_first;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      room_seen     <= 1'b0;
      handed_before <= 1'b0;
      state_wait    <= 1'b0;
      finish_state  <= FINISH_EMPTY;
    end else begin
      room_seen     <= pass_room;
      handed_before <= pass_valid;
      state_wait    <= round_step[4] | state_hold;
      if (finish_first) begin
        finish_state <= FINISH_FIRST;
      end else if (finish_second) begin
        finish_state <= FINISH_KEYS;
      end else if (pass_valid) begin
        finish_state <= FINISH_EMPTY;
      end
    end
  end

  // Start rule. A pass started now begins writing the lane states in two
  // cycles, so a state due in the next cycle must be able to enter the
  // finish unit then, judged without that cycle's hand-over.
  logic state_due;
  logic finish_free_next;

  assign state_due        = round_step[4] | state_hold;
  assign finish_free_next = ~finish_first & ((finish_state == FINISH_EMPTY) | ((finish_state == FINISH_KEYS) & pass_valid));
  assign start_ok         = ~state_due | finish_free_next;

  // Pass records: taken at the start, moved on as the state finishes
  logic [LANES-1:0]     active;
  logic [PASS_BITS-1:0] round_pass;
  logic [LANES-1:0]     round_active;
  logic                 round_last;
  logic [15:0]          round_tag;
  logic [3:0]           round_error;
  logic [5:0]           round_labels;
  logic [2:0]           round_segments;
  logic [PASS_BITS-1:0] wait_pass;
  logic [LANES-1:0]     wait_active;
  logic                 wait_last;
  logic [15:0]          wait_tag;
  logic [3:0]           wait_error;
  logic [5:0]           wait_labels;
  logic [2:0]           wait_segments;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      active[k] = 7'(LANES * int'(pass) + k) < 7'(norm_labels);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      round_pass     <= pass;
      round_active   <= active;
      round_last     <= last_pass;
      round_tag      <= norm_tag;
      round_error    <= norm_error;
      round_labels   <= norm_labels;
      round_segments <= norm_segments;
    end
    if (round_step[4]) begin
      wait_pass     <= round_pass;
      wait_active   <= round_active;
      wait_last     <= round_last;
      wait_tag      <= round_tag;
      wait_error    <= round_error;
      wait_labels   <= round_labels;
      wait_segments <= round_segments;
    end
    if (finish_first) begin
      pass_index   <= wait_pass;
      pass_active  <= wait_active;
      pass_last    <= wait_last;
      req_tag      <= wait_tag;
      req_error    <= wait_error;
      req_labels   <= wait_labels;
      req_segments <= wait_segments;
    end
  end

  // Chunks fetched this cycle, and the name chunk for the next cycle's round
  logic [1:0]       name_chunk_index;
  logic [15:0][5:0] dots_chunk;
  logic [127:0]     path_chunk;
  logic [127:0]     chunk;

  assign name_chunk_index = 2'd3 - phase;
  assign dots_chunk       = norm_dots[16*name_chunk_index +: 16];
  assign path_chunk       = norm_path[128*phase +: 128];

  always_ff @(posedge clk) begin
    chunk <= norm_name[128*name_chunk_index +: 128];
  end

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ucm_lane #(
      .INDEX (k)
    ) u_lane (
      .clk           (clk),
      .dots_chunk    (dots_chunk),
      .chunk         (chunk),
      .pass          (pass),
      .round_first   (round_step[1]),
      .state_hold    (state_hold),
      .finish_first  (finish_first),
      .finish_second (finish_second),
      .sig           (pass_sig[k]),
      .bucket0       (pass_bucket0[k]),
      .bucket1       (pass_bucket1[k])
    );
  end

  ucm_path_lanes u_path_lanes (
    .clk         (clk),
    .path_chunk  (path_chunk),
    .chunk_index (phase),
    .prefix_len  (norm_prefix_len),
    .round_first (round_step[1]),
    .state_hold  (state_hold),
    .capture     (finish_first),
    .path_state  (req_path_state)
  );

  // assertion: a finished state is never overwritten and keys leave only
  // into room
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(round_step[1] && state_wait && !finish_first));
      assert (!(pass_valid && !room_seen));
      assert (!(finish_first && !finish_free));
      assert (!(norm_ready && !norm_valid));
    end
  end

endmodule
