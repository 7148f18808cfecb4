// Path lanes. In every pass we hash the four path prefixes from IV_P, chunk 0
// first, each masked to the bytes before its prefix length, and keep the
// state when the pass enters its finish. The normalizer holds a request until
// its last pass is fetched, so the state kept with each pass is the request's.
module ucm_path_lanes
  import ucm_pkg::*;
(
  input  logic             clk,

  input  logic [127:0]     path_chunk,
  input  logic [1:0]       chunk_index,
  input  logic [3:0][6:0]  prefix_len,

  input  logic             round_first,
  input  logic             state_hold,
  input  logic             capture,

  output logic [3:0][63:0] path_state
);

  // Fetch
  logic [127:0]     chunk;
  logic [3:0][15:0] byte_keep;

  always_ff @(posedge clk) begin
    chunk <= path_chunk;
    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < 16; b++) begin
        byte_keep[d][b] <= 7'({chunk_index, 4'(b)}) < prefix_len[d];
      end
    end
  end

  // Rounds
  logic [3:0][127:0] masked_chunk;
  logic [3:0][63:0]  state;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < 16; b++) begin
        masked_chunk[d][8*b +: 8] = chunk[8*b +: 8] & {8{byte_keep[d][b]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!state_hold) begin
      for (int d = 0; d < 4; d++) begin
        state[d] <= hash_round(round_first ? IV_P : state[d], masked_chunk[d]);
      end
    end
  end

  // Capture
  always_ff @(posedge clk) begin
    if (capture) begin
      path_state <= state;
    end
  end

endmodule
