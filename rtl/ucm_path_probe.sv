// Path stage. A request whose domain winner has path rules finishes its path
// prefix states with the winner's signature, and each active depth d probes
// path bank d-1 in cycles 0 and 2 of a four-cycle slot, which starts as soon
// as the request is ready and the last slot has ended. The engine takes every
// cycle of a path bank that no probe takes, and the deepest prefix found in a
// bank or in the stash wins. Requests leave in order through a short queue,
// which those without path lookups pass without a slot.
module ucm_path_probe
  import ucm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,

  input  logic                 dom_valid,
  output logic                 dom_ready,
  input  logic [15:0]          dom_tag,
  input  logic [3:0]           dom_error,
  input  logic [5:0]           dom_labels,
  input  logic [2:0]           dom_segments,
  input  logic [3:0][63:0]     dom_path_state,
  input  logic                 dom_hit,
  input  logic [5:0]           dom_match,
  input  logic [15:0]          dom_category,
  input  logic [3:0]           dom_flags,
  input  logic [43:0]          dom_sig,
  input  logic                 dom_stash,

  input  logic [3:0]           eng_req,
  input  logic [1:0]           eng_op,
  input  logic [7:0]           eng_row,
  input  logic [43:0]          eng_sig,
  input  logic                 eng_slot,
  output logic [3:0]           eng_grant,

  input  logic [3:0]           stash_valid,
  input  logic [3:0]           stash_path,
  input  logic [3:0][63:0]     stash_entry,
  input  logic [3:0][11:0]     stash_bucket,
  input  logic                 flight_valid,
  input  logic                 flight_path,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          flight_entry,
  input  logic [11:0]          flight_bucket,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]           tile_req_valid,
  output logic [3:0][1:0]      tile_req_op,
  output logic [3:0][7:0]      tile_req_row,
  output logic [3:0][43:0]     tile_req_sig,
  output logic [3:0]           tile_req_slot,
  input  logic [3:0]           tile_resp_valid,
  input  logic [3:0]           tile_resp_hit,
  input  logic [3:0][15:0]     tile_resp_category,

  output logic                 fin_valid,
  output logic [15:0]          fin_tag,
  output logic [3:0]           fin_error,
  output logic [5:0]           fin_labels,
  output logic [2:0]           fin_segments,
  output logic [1:0]           fin_kind,
  output logic [15:0]          fin_category,
  output logic [5:0]           fin_match,
  output logic [2:0]           fin_depth,
  output logic                 fin_stash,
  output logic [3:0]           fin_flags
);

  localparam int DEPTHS = 4;
  localparam int ORDER = 4;

  // Request fields that ride along unchanged
  typedef struct packed {
    logic [15:0] tag;
    logic [3:0]  error;
    logic [5:0]  labels;
    logic [2:0]  segments;
    logic        hit;
    logic [5:0]  match;
    logic [15:0] category;
    logic [3:0]  flags;
    logic        stash;
  } info_t;

  // First finish round, seeded with the domain winner's signature
  logic                    first_valid;
  logic                    first_lookup;
  info_t                   first_info;
  logic [DEPTHS-1:0]       first_active;
  logic [DEPTHS-1:0][63:0] first_state;
  logic                    dom_lookup;
  logic                    start;

  assign dom_ready  = ~first_valid | start;
  assign dom_lookup = dom_hit & dom_flags[1] & (dom_segments != 3'd0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      first_valid <= 1'b0;
    end else if (dom_valid && dom_ready) begin
      first_valid <= 1'b1;
    end else if (start) begin
      first_valid <= 1'b0;
    end
    if (dom_valid && dom_ready) begin
      first_lookup <= dom_lookup;
      first_info   <= '{
        tag:      dom_tag,
        error:    dom_error,
        labels:   dom_labels,
        segments: dom_segments,
        hit:      dom_hit,
        match:    dom_match,
        category: dom_category,
        flags:    dom_flags,
        stash:    dom_stash
      };
      for (int d = 0; d < DEPTHS; d++) begin
        first_active[d] <= dom_lookup & (dom_segments > 3'(d));
        first_state[d]  <= hash_finish_1(dom_path_state[d] ^ {20'b0, dom_sig});
      end
    end
  end

  // Order queue
  logic [ORDER-1:0]                     order_valid;
  logic [ORDER-1:0]                     order_done;
  info_t [ORDER-1:0]                    order_info;
  logic [ORDER-1:0]                     order_path_hit;
  logic [ORDER-1:0][2:0]                order_depth;
  logic [ORDER-1:0][15:0]               order_category;
  logic [$clog2(ORDER)-1:0]             order_write;
  logic [$clog2(ORDER)-1:0]             order_read;
  logic                                 order_room;

  assign order_room = ~order_valid[order_write];

  // Slot phase, resting at 0 between slots
  logic [1:0] phase;
  logic       slot_start;

  assign start      = first_valid & order_room & (~first_lookup | (phase == 2'd0));
  assign slot_start = start & first_lookup;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= '0;
    end else if (slot_start || phase != 2'd0) begin
      phase <= phase + 2'd1;
    end
  end

  // Second finish round into the probe registers at the start of a slot
  logic [DEPTHS-1:0][63:0]  finished;
  logic [DEPTHS-1:0]        probe_next;
  logic [DEPTHS-1:0]        probe_active;
  logic [$clog2(ORDER)-1:0] probe_entry;
  logic [DEPTHS-1:0]        probe_req;
  logic [DEPTHS-1:0]        probe_second;
  logic [DEPTHS-1:0][7:0]   probe_row;
  logic [DEPTHS-1:0][43:0]  probe_sig;

  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      finished[d] = hash_finish_2(first_state[d]);
      if (slot_start) begin
        probe_next[d] = first_active[d];
      end else if (phase == 2'd2) begin
        probe_next[d] = probe_active[d];
      end else begin
        probe_next[d] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      probe_req    <= '0;
      probe_second <= '0;
    end else begin
      probe_req    <= probe_next;
      probe_second <= (phase == 2'd2) ? probe_next : '0;
    end
    if (slot_start) begin
      probe_active <= first_active;
      probe_entry  <= order_write;
      for (int d = 0; d < DEPTHS; d++) begin
        probe_row[d] <= finished[d][51:44];
        probe_sig[d] <= finished[d][43:0];
      end
    end else if (phase == 2'd2) begin
      for (int d = 0; d < DEPTHS; d++) begin
        probe_row[d] <= probe_row[d] ^ alt8(probe_sig[d]);
      end
    end
  end

  // Engine grants in the cycles the probes leave free
  logic [DEPTHS-1:0] eng_select;

  assign eng_grant = eng_req & ~probe_next;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      eng_select <= '0;
    end else begin
      eng_select <= eng_grant;
    end
  end

  // Tile requests
  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      tile_req_valid[d] = probe_req[d] | eng_select[d];
      tile_req_op[d]    = {2{eng_select[d]}} & eng_op;
      tile_req_row[d]   = ({8{probe_req[d]}} & probe_row[d]) | ({8{eng_select[d]}} & eng_row);
      tile_req_sig[d]   = ({44{probe_req[d]}} & probe_sig[d]) | ({44{eng_select[d]}} & eng_sig);
      tile_req_slot[d]  = eng_select[d] & eng_slot;
    end
  end

  // Return pipeline and result registers, one pair of rows per bank
  logic [DEPTHS-1:0]       flight_valid_1;
  logic [DEPTHS-1:0]       flight_valid_2;
  logic [DEPTHS-1:0]       return_valid;
  logic [DEPTHS-1:0]       flight_second_1;
  logic [DEPTHS-1:0]       flight_second_2;
  logic [DEPTHS-1:0]       return_second;
  logic [DEPTHS-1:0]       row0_hit;
  logic [DEPTHS-1:0][15:0] row0_category;
  logic [DEPTHS-1:0]       row1_hit;
  logic [DEPTHS-1:0][15:0] row1_category;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      flight_valid_1 <= '0;
      flight_valid_2 <= '0;
      return_valid   <= '0;
    end else begin
      flight_valid_1 <= probe_req;
      flight_valid_2 <= flight_valid_1;
      return_valid   <= flight_valid_2;
    end
    flight_second_1 <= probe_second;
    flight_second_2 <= flight_second_1;
    return_second   <= flight_second_2;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DEPTHS; d++) begin
      if (return_valid[d] && !return_second[d]) begin
        row0_hit[d]      <= tile_resp_hit[d];
        row0_category[d] <= tile_resp_category[d];
      end
      if (return_valid[d] && return_second[d]) begin
        row1_hit[d]      <= tile_resp_hit[d];
        row1_category[d] <= tile_resp_category[d];
      end
    end
  end

  // Result stage, taken over in the last cycle of the slot. Row 1 lands three
  // cycles later and the winner is chosen in the fourth.
  logic                     result_valid;
  logic [1:0]               result_wait;
  logic                     result_decide;
  logic [$clog2(ORDER)-1:0] result_entry;
  logic [DEPTHS-1:0]        result_active;
  logic [DEPTHS-1:0][43:0]  result_sig;

  assign result_decide = result_valid & (result_wait == 2'd3);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_valid <= 1'b0;
      result_wait  <= '0;
    end else if (phase == 2'd3) begin
      result_valid <= 1'b1;
      result_wait  <= '0;
    end else begin
      if (result_decide) begin
        result_valid <= 1'b0;
      end
      result_wait <= result_wait + 2'd1;
    end
    if (phase == 2'd3) begin
      result_entry  <= probe_entry;
      result_active <= probe_active;
      result_sig    <= probe_sig;
    end
  end

  // Path stash compare, after both rows have been read
  logic [DEPTHS-1:0]       stash_hit;
  logic [DEPTHS-1:0][15:0] stash_category;
  logic [DEPTHS-1:0]       stash_hit_held;
  logic [DEPTHS-1:0][15:0] stash_category_held;

  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      stash_hit[d]      = 1'b0;
      stash_category[d] = '0;
      if (flight_valid && flight_path && flight_entry[60] && flight_bucket[9:8] == 2'(d)
          && flight_entry[43:0] == result_sig[d]) begin
        stash_hit[d]      = 1'b1;
        stash_category[d] = flight_entry[59:44];
      end
      for (int s = 3; s >= 0; s--) begin
        if (stash_valid[s] && stash_path[s] && stash_entry[s][60] && stash_bucket[s][9:8] == 2'(d)
            && stash_entry[s][43:0] == result_sig[d]) begin
          stash_hit[d]      = 1'b1;
          stash_category[d] = stash_entry[s][59:44];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_wait == 2'd2) begin
      stash_hit_held      <= stash_hit;
      stash_category_held <= stash_category;
    end
  end

  // Deepest hit
  logic        path_hit;
  logic [2:0]  path_depth;
  logic [15:0] path_category;

  always_comb begin
    path_hit      = 1'b0;
    path_depth    = '0;
    path_category = '0;
    for (int d = 0; d < DEPTHS; d++) begin
      if (result_active[d] && (row0_hit[d] || row1_hit[d] || stash_hit_held[d])) begin
        path_hit   = 1'b1;
        path_depth = 3'(d + 1);
        if (row0_hit[d]) begin
          path_category = row0_category[d];
        end else if (row1_hit[d]) begin
          path_category = row1_category[d];
        end else begin
          path_category = stash_category_held[d];
        end
      end
    end
  end

  // Order queue entries. A request without path lookups is done when it
  // enters, and one with path lookups when its slot's winner is chosen,
  // which may also let it leave in that same cycle.
  logic        head_decided;
  logic        head_done;
  logic        head_path_hit;
  logic [2:0]  head_depth;
  logic [15:0] head_category;
  info_t       head_info;

  assign head_decided  = result_decide & (result_entry == order_read);
  assign head_done     = order_valid[order_read] & (order_done[order_read] | head_decided);
  assign head_info     = order_info[order_read];
  assign head_path_hit = head_decided ? path_hit : order_path_hit[order_read];
  assign head_depth    = head_decided ? path_depth : order_depth[order_read];
  assign head_category = head_decided ? path_category : order_category[order_read];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      order_valid <= '0;
      order_write <= '0;
      order_read  <= '0;
    end else begin
      if (start) begin
        order_valid[order_write] <= 1'b1;
        order_write <= order_write + 1'b1;
      end
      if (head_done) begin
        order_valid[order_read] <= 1'b0;
        order_read <= order_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ORDER; e++) begin
      if (start && order_write == $clog2(ORDER)'(e)) begin
        order_info[e]     <= first_info;
        order_done[e]     <= ~first_lookup;
        order_path_hit[e] <= 1'b0;
        order_depth[e]    <= '0;
      end else if (result_decide && result_entry == $clog2(ORDER)'(e)) begin
        order_done[e]     <= 1'b1;
        order_path_hit[e] <= path_hit;
        order_depth[e]    <= path_depth;
        order_category[e] <= path_category;
      end
    end
  end

  // Hand-over to the result stage, which registers it
  assign fin_valid    = head_done;
  assign fin_tag      = head_info.tag;
  assign fin_error    = head_info.error;
  assign fin_labels   = head_info.labels;
  assign fin_segments = head_info.segments;
  assign fin_match    = head_info.match;
  assign fin_stash    = head_info.stash;
  assign fin_flags    = head_info.flags;
  assign fin_kind     = head_path_hit ? 2'd2 : {1'b0, head_info.hit};
  assign fin_category = head_path_hit ? head_category : head_info.category;
  assign fin_depth    = head_depth;

  // Checks
  for (genvar d = 0; d < DEPTHS; d++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (core_rst) ~(probe_req[d] & eng_select[d]));
    assert property (@(posedge clk) disable iff (core_rst)
      return_valid[d] |-> tile_resp_valid[d] & $past(tile_req_valid[d], 3));
    assert property (@(posedge clk) disable iff (core_rst)
      $past(probe_req[d] & ~probe_second[d], 4) |-> {row0_hit[d], row0_category[d]}
        == $past({tile_resp_hit[d], tile_resp_category[d]}));
    assert property (@(posedge clk) disable iff (core_rst)
      $past(probe_req[d] & probe_second[d], 4) |-> {row1_hit[d], row1_category[d]}
        == $past({tile_resp_hit[d], tile_resp_category[d]}));
  end
  assert property (@(posedge clk) disable iff (core_rst) result_decide |-> order_valid[result_entry]);

endmodule
