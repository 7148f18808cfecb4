// One suffix lane. In the fetch cycle we mark the bytes of a 16-byte chunk
// whose dot count is below this lane's label count, and in the next cycle a
// round mixes the marked bytes of the shared chunk register into the state.
// After the fourth round the finish unit runs both finish rounds and then
// holds the key until ucm_lanes hands the pass on.
module ucm_lane
  import ucm_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                 clk,

  input  logic [15:0][5:0]     dots_chunk,
  input  logic [127:0]         chunk,
  input  logic [PASS_BITS-1:0] pass,

  input  logic                 round_first,
  input  logic                 state_hold,
  input  logic                 finish_first,
  input  logic                 finish_second,

  output logic [43:0]          sig,
  output logic [11:0]          bucket0,
  output logic [11:0]          bucket1
);

  // Fetch
  logic [5:0]   label_count;
  logic [15:0]  byte_keep;
  logic [127:0] masked_chunk;

  assign label_count = 6'(LANES * int'(pass) + INDEX + 1);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      byte_keep[b] <= dots_chunk[b] < label_count;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      masked_chunk[8*b +: 8] = chunk[8*b +: 8] & {8{byte_keep[b]}};
    end
  end

  // Rounds
  logic [63:0] state;

  always_ff @(posedge clk) begin
    if (!state_hold) begin
      state <= hash_round(round_first ? IV_D : state, masked_chunk);
    end
  end

  // Finish, one round unit for both finish rounds
  logic [63:0] finish;

  always_ff @(posedge clk) begin
    if (finish_first || finish_second) begin
      finish <= hash_round(finish_first ? (state ^ K1) : (finish ^ K2), 128'd0);
    end
  end

  // Key
  assign sig     = finish[43:0];
  assign bucket0 = finish[55:44];
  assign bucket1 = finish[55:44] ^ alt12(finish[43:0]);

endmodule
