// Arbiter of one domain bank. Among the requesters that want the bank, those
// of the oldest pass win and the lowest index among them takes the cycle. The
// insert engine gets only cycles that no probe wants, until it has waited 16
// cycles, after which it takes the next cycle whatever the probes want.
module ucm_arbiter #(
  parameter int REQUESTERS = 16
) (
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic [REQUESTERS-1:0]      probe_want,
  input  logic [REQUESTERS-1:0][3:0] probe_age,
  input  logic                       eng_want,
  output logic [REQUESTERS-1:0]      probe_grant,
  output logic                       eng_grant
);

  // Oldest pass present, the age being a one-hot count of passes
  logic [3:0]            age_present;
  logic [3:0]            oldest;
  logic [REQUESTERS-1:0] eligible;

  always_comb begin
    age_present = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      age_present = age_present | ({4{probe_want[r]}} & probe_age[r]);
    end
  end

  assign oldest[0] = age_present[0];
  assign oldest[1] = age_present[1] & ~age_present[0];
  assign oldest[2] = age_present[2] & ~|age_present[1:0];
  assign oldest[3] = age_present[3] & ~|age_present[2:0];

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      eligible[r] = probe_want[r] & |(probe_age[r] & oldest);
    end
  end

  // Lowest eligible index
  logic [REQUESTERS-1:0] below;
  logic [REQUESTERS-1:0] first;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      below[r] = seen;
      seen = seen | eligible[r];
    end
  end

  assign first = eligible & ~below;

  // Engine wait
  logic [4:0] wait_count;
  logic       starved;
  logic       engine_turn;

  assign starved     = wait_count[4];
  assign engine_turn = eng_want & (starved | ~|probe_want);
  assign eng_grant   = engine_turn;
  assign probe_grant = engine_turn ? '0 : first;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      wait_count <= '0;
    end else if (eng_want && !engine_turn) begin
      wait_count <= wait_count + 5'd1;
    end else begin
      wait_count <= '0;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (core_rst) $onehot0({probe_grant, eng_grant}));
  assert property (@(posedge clk) disable iff (core_rst) (probe_grant & ~probe_want) == '0);

endmodule
