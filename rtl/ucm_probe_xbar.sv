// Probe crossbar between the lanes' requesters and the sixteen domain tiles.
// Each lane feeds two requesters (bucket 0 and bucket 1), every bank has its
// own arbiter, and the insert engine is the last requester of every bank. Both
// directions are plain register to register paths: a tile's request is an
// AND-OR of the request registers that select it, and a requester's result is
// an AND-OR of the tile responses under its select of three cycles before.
module ucm_probe_xbar
  import ucm_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst,

  input  logic                          pass_valid,
  input  logic [LANES-1:0]              pass_active,
  input  logic [LANES-1:0][43:0]        pass_sig,
  input  logic [LANES-1:0][11:0]        pass_bucket0,
  input  logic [LANES-1:0][11:0]        pass_bucket1,
  output logic                          pass_room,
  input  logic                          resolve_room,
  input  logic [1:0]                    pass_head,
  input  logic [1:0]                    pass_tail,

  input  logic [15:0]                   eng_req,
  input  logic [1:0]                    eng_op,
  input  logic [7:0]                    eng_row,
  input  logic [43:0]                   eng_sig,
  input  logic                          eng_slot,
  output logic [15:0]                   eng_grant,

  output logic [15:0]                   tile_req_valid,
  output logic [15:0][1:0]              tile_req_op,
  output logic [15:0][7:0]              tile_req_row,
  output logic [15:0][43:0]             tile_req_sig,
  output logic [15:0]                   tile_req_slot,
  input  logic [15:0]                   tile_resp_valid,
  input  logic [15:0]                   tile_resp_hit,
  input  logic [15:0][15:0]             tile_resp_category,
  input  logic [15:0][3:0]              tile_resp_flags,

  output logic [2*LANES-1:0]            probe_done,
  output logic [2*LANES-1:0]            probe_hit,
  output logic [2*LANES-1:0][15:0]      probe_category,
  output logic [2*LANES-1:0][3:0]       probe_flags,
  output logic [2*LANES-1:0][1:0]       probe_pass
);

  localparam int REQUESTERS = 2 * LANES;
  localparam int BANKS = 16;

  // Requester signals
  logic [REQUESTERS-1:0]             room;
  logic [REQUESTERS-1:0][BANKS-1:0]  bank_want;
  logic [REQUESTERS-1:0][3:0]        want_age;
  logic [REQUESTERS-1:0]             grant;
  logic [REQUESTERS-1:0][BANKS-1:0]  req_select;
  logic [REQUESTERS-1:0][7:0]        req_row;
  logic [REQUESTERS-1:0][43:0]       req_sig;
  logic [REQUESTERS-1:0][BANKS-1:0]  return_select;
  logic [REQUESTERS-1:0]             return_hit;
  logic [REQUESTERS-1:0][15:0]       return_category;
  logic [REQUESTERS-1:0][3:0]        return_flags;

  // Arbiter signals, by bank
  logic [BANKS-1:0][REQUESTERS-1:0]  bank_request;
  logic [BANKS-1:0][REQUESTERS-1:0]  bank_grant;
  logic [BANKS-1:0]                  eng_select;
  logic [BANKS-1:0]                  write_banks;
  logic [7:0]                        write_row;

  assign pass_room = resolve_room & &room;

  // Requesters
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
    ucm_requester u_requester (
      .clk             (clk),
      .core_rst        (core_rst),
      .push            (pass_valid & pass_active[r/2]),
      .push_sig        (pass_sig[r/2]),
      .push_bucket     ((r % 2 == 0) ? pass_bucket0[r/2] : pass_bucket1[r/2]),
      .push_pass       (pass_tail),
      .room            (room[r]),
      .pass_head       (pass_head),
      .bank_want       (bank_want[r]),
      .want_age        (want_age[r]),
      .grant           (grant[r]),
      .write_banks     (write_banks),
      .write_row       (write_row),
      .req_select      (req_select[r]),
      .req_row         (req_row[r]),
      .req_sig         (req_sig[r]),
      .return_select   (return_select[r]),
      .return_hit      (return_hit[r]),
      .return_category (return_category[r]),
      .return_flags    (return_flags[r]),
      .probe_done      (probe_done[r]),
      .probe_hit       (probe_hit[r]),
      .probe_category  (probe_category[r]),
      .probe_flags     (probe_flags[r]),
      .probe_pass      (probe_pass[r])
    );
  end

  // Arbiters
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        bank_request[b][r] = bank_want[r][b];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    ucm_arbiter #(
      .REQUESTERS (REQUESTERS)
    ) u_arbiter (
      .clk         (clk),
      .core_rst    (core_rst),
      .probe_want  (bank_request[b]),
      .probe_age   (want_age),
      .eng_want    (eng_req[b]),
      .probe_grant (bank_grant[b]),
      .eng_grant   (eng_grant[b])
    );
  end

  // Each requester wants one bank at most, so an OR gathers its grant
  always_comb begin
    grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant = grant | bank_grant[b];
    end
  end

  // Engine selects, and the rows written, which end the reuse of a probe of
  // that row. A write reaches the SRAM after every probe granted before it.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      eng_select  <= '0;
      write_banks <= '0;
    end else begin
      eng_select  <= eng_grant;
      write_banks <= eng_select & {BANKS{eng_op[1]}};
    end
    write_row <= eng_row;
  end

  // Forward crossbar
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      tile_req_valid[b] = eng_select[b];
      tile_req_op[b]    = {2{eng_select[b]}} & eng_op;
      tile_req_row[b]   = {8{eng_select[b]}} & eng_row;
      tile_req_sig[b]   = {44{eng_select[b]}} & eng_sig;
      tile_req_slot[b]  = eng_select[b] & eng_slot;
      for (int r = 0; r < REQUESTERS; r++) begin
        tile_req_valid[b] = tile_req_valid[b] | req_select[r][b];
        tile_req_row[b]   = tile_req_row[b] | ({8{req_select[r][b]}} & req_row[r]);
        tile_req_sig[b]   = tile_req_sig[b] | ({44{req_select[r][b]}} & req_sig[r]);
      end
    end
  end

  // Return crossbar
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      return_hit[r]      = 1'b0;
      return_category[r] = '0;
      return_flags[r]    = '0;
      for (int b = 0; b < BANKS; b++) begin
        return_hit[r]      = return_hit[r] | (return_select[r][b] & tile_resp_hit[b]);
        return_category[r] = return_category[r] | ({16{return_select[r][b]}} & tile_resp_category[b]);
        return_flags[r]    = return_flags[r] | ({4{return_select[r][b]}} & tile_resp_flags[b]);
      end
    end
  end

  // Checks: one request per tile cycle, never a write beside a probe, a
  // response only from a tile that was asked three cycles before, and every
  // probe back in its requester's result register four cycles after it left
  // the request register.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    logic [REQUESTERS-1:0] sources;

    always_comb begin
      for (int r = 0; r < REQUESTERS; r++) begin
        sources[r] = req_select[r][b];
      end
    end

    assert property (@(posedge clk) disable iff (core_rst) $onehot0({sources, eng_select[b]}));
    assert property (@(posedge clk) disable iff (core_rst) ~(eng_select[b] & eng_op[1] & |sources));

    for (genvar r = 0; r < REQUESTERS; r++) begin : g_pair
      assert property (@(posedge clk) disable iff (core_rst)
        return_select[r][b] |-> tile_resp_valid[b] & $past(tile_req_valid[b], 3));
      assert property (@(posedge clk) disable iff (core_rst)
        $past(req_select[r][b], 4) |-> probe_done[r]
          & ({probe_hit[r], probe_category[r], probe_flags[r]}
             == $past({tile_resp_hit[b], tile_resp_category[b], tile_resp_flags[b]})));
    end
  end

  assert property (@(posedge clk) disable iff (core_rst) pass_valid |-> pass_room);

endmodule
