// Longest-suffix stage. Every pass gets a record, indexed by its pass number
// modulo four, that collects the probe results of its active lanes as they
// come back in any order. Once a pass's last result is in, its signatures are
// compared with the stash and the engine's entry in flight, the exact flag is
// applied, and its longest hit replaces the request's best so far. The last
// pass of a request hands the winner on to the path stage.
module ucm_resolve
  import ucm_pkg::*;
#(
  parameter int LOOKUP_SPAN = 56
) (
  input  logic                          clk,
  input  logic                          core_rst,

  input  logic                          pass_valid,
  input  logic [LANES-1:0]              pass_active,
  input  logic [LANES-1:0][43:0]        pass_sig,
  input  logic [PASS_BITS-1:0]          pass_index,
  input  logic                          pass_last,
  input  logic [15:0]                   req_tag,
  input  logic [3:0]                    req_error,
  input  logic [5:0]                    req_labels,
  input  logic [2:0]                    req_segments,
  input  logic [3:0][63:0]              req_path_state,
  output logic                          resolve_room,
  output logic [1:0]                    pass_head,
  output logic [1:0]                    pass_tail,

  input  logic [2*LANES-1:0]            probe_done,
  input  logic [2*LANES-1:0]            probe_hit,
  input  logic [2*LANES-1:0][15:0]      probe_category,
  input  logic [2*LANES-1:0][3:0]       probe_flags,
  input  logic [2*LANES-1:0][1:0]       probe_pass,

  input  logic [3:0]                    stash_valid,
  input  logic [3:0]                    stash_path,
  input  logic [3:0][63:0]              stash_entry,
  input  logic                          flight_valid,
  input  logic                          flight_path,
  input  logic [63:0]                   flight_entry,

  output logic                          dom_valid,
  input  logic                          dom_ready,
  output logic [15:0]                   dom_tag,
  output logic [3:0]                    dom_error,
  output logic [5:0]                    dom_labels,
  output logic [2:0]                    dom_segments,
  output logic [3:0][63:0]              dom_path_state,
  output logic                          dom_hit,
  output logic [5:0]                    dom_match,
  output logic [15:0]                   dom_category,
  output logic [3:0]                    dom_flags,
  output logic [43:0]                   dom_sig,
  output logic                          dom_stash
);

  localparam int RECORDS = 4;
  localparam int REQUESTERS = 2 * LANES;

  // Pass records
  logic [RECORDS-1:0][LANES-1:0]        rec_active;
  logic [RECORDS-1:0][LANES-1:0][43:0]  rec_sig;
  logic [RECORDS-1:0][PASS_BITS-1:0]    rec_index;
  logic [RECORDS-1:0]                   rec_last;
  logic [RECORDS-1:0][5:0]              rec_labels;
  logic [RECORDS-1:0][15:0]             rec_tag;
  logic [RECORDS-1:0][3:0]              rec_error;
  logic [RECORDS-1:0][2:0]              rec_segments;
  logic [RECORDS-1:0][3:0][63:0]        rec_path_state;
  logic [RECORDS-1:0][REQUESTERS-1:0]   rec_done;
  logic [RECORDS-1:0][LANES-1:0]        rec_hit;
  logic [RECORDS-1:0][LANES-1:0][15:0]  rec_category;
  logic [RECORDS-1:0][LANES-1:0][3:0]   rec_flags;

  // Pointers
  logic [2:0] tail_ptr;
  logic [2:0] head_ptr;
  logic [2:0] in_use;

  assign in_use       = tail_ptr - head_ptr;
  assign resolve_room = in_use != 3'(RECORDS);
  assign pass_head    = head_ptr[1:0];
  assign pass_tail    = tail_ptr[1:0];

  // Results arriving for each record
  logic [RECORDS-1:0][REQUESTERS-1:0] arrive;

  always_comb begin
    for (int e = 0; e < RECORDS; e++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        arrive[e][r] = probe_done[r] & (probe_pass[r] == 2'(e));
      end
    end
  end

  // New record
  always_ff @(posedge clk) begin
    for (int e = 0; e < RECORDS; e++) begin
      if (pass_valid && tail_ptr[1:0] == 2'(e)) begin
        rec_active[e]     <= pass_active;
        rec_sig[e]        <= pass_sig;
        rec_index[e]      <= pass_index;
        rec_last[e]       <= pass_last;
        rec_labels[e]     <= req_labels;
        rec_tag[e]        <= req_tag;
        rec_error[e]      <= req_error;
        rec_segments[e]   <= req_segments;
        rec_path_state[e] <= req_path_state;
      end
    end
  end

  // Collected results. An inactive lane counts as done from the start. When
  // both buckets of a lane hit in one cycle, bucket 0 is kept.
  always_ff @(posedge clk) begin
    for (int e = 0; e < RECORDS; e++) begin
      if (pass_valid && tail_ptr[1:0] == 2'(e)) begin
        for (int k = 0; k < LANES; k++) begin
          rec_done[e][2*k]   <= ~pass_active[k];
          rec_done[e][2*k+1] <= ~pass_active[k];
        end
        rec_hit[e] <= '0;
      end else begin
        rec_done[e] <= rec_done[e] | arrive[e];
        for (int k = 0; k < LANES; k++) begin
          if (arrive[e][2*k] && probe_hit[2*k]) begin
            rec_hit[e][k]      <= 1'b1;
            rec_category[e][k] <= probe_category[2*k];
            rec_flags[e][k]    <= probe_flags[2*k];
          end else if (arrive[e][2*k+1] && probe_hit[2*k+1]) begin
            rec_hit[e][k]      <= 1'b1;
            rec_category[e][k] <= probe_category[2*k+1];
            rec_flags[e][k]    <= probe_flags[2*k+1];
          end
        end
      end
    end
  end

  // Stash and in-flight compare of the oldest record, the first stash entry
  // first. It runs every cycle and is used one cycle later, when the last
  // result of the pass has landed, so it always follows the pass's reads.
  logic [1:0]             head_index;
  logic [LANES-1:0]       stash_hit;
  logic [LANES-1:0][15:0] stash_category;
  logic [LANES-1:0][3:0]  stash_flags;
  logic [LANES-1:0]       stash_found;

  assign head_index = head_ptr[1:0];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      stash_hit[k]      = 1'b0;
      stash_category[k] = '0;
      stash_flags[k]    = '0;
      stash_found[k]    = 1'b0;
      if (flight_valid && !flight_path && flight_entry[60]
          && flight_entry[43:0] == rec_sig[head_index][k]) begin
        stash_hit[k]      = 1'b1;
        stash_category[k] = flight_entry[59:44];
        stash_flags[k]    = flight_entry[63:60];
      end
      for (int s = 3; s >= 0; s--) begin
        if (stash_valid[s] && !stash_path[s] && stash_entry[s][60]
            && stash_entry[s][43:0] == rec_sig[head_index][k]) begin
          stash_hit[k]      = 1'b1;
          stash_category[k] = stash_entry[s][59:44];
          stash_flags[k]    = stash_entry[s][63:60];
          stash_found[k]    = 1'b1;
        end
      end
      stash_hit[k] = stash_hit[k] & rec_active[head_index][k];
    end
  end

  logic [2:0]             held_ptr;
  logic [LANES-1:0]       held_hit;
  logic [LANES-1:0][15:0] held_category;
  logic [LANES-1:0][3:0]  held_flags;
  logic [LANES-1:0]       held_found;

  always_ff @(posedge clk) begin
    held_ptr      <= head_ptr;
    held_hit      <= stash_hit;
    held_category <= stash_category;
    held_flags    <= stash_flags;
    held_found    <= stash_found;
  end

  // The oldest record is final once its last result arrives
  logic head_ready;
  logic final_go;

  assign head_ready = (head_ptr != tail_ptr) & (held_ptr == head_ptr)
                    & &(rec_done[head_index] | arrive[head_index]);

  // Results arriving now count with those already in
  logic [LANES-1:0]       table_hit;
  logic [LANES-1:0][15:0] table_category;
  logic [LANES-1:0][3:0]  table_flags;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (rec_hit[head_index][k]) begin
        table_hit[k]      = 1'b1;
        table_category[k] = rec_category[head_index][k];
        table_flags[k]    = rec_flags[head_index][k];
      end else if (arrive[head_index][2*k] && probe_hit[2*k]) begin
        table_hit[k]      = 1'b1;
        table_category[k] = probe_category[2*k];
        table_flags[k]    = probe_flags[2*k];
      end else begin
        table_hit[k]      = arrive[head_index][2*k+1] & probe_hit[2*k+1];
        table_category[k] = probe_category[2*k+1];
        table_flags[k]    = probe_flags[2*k+1];
      end
    end
  end

  // Table hits first, then the stash; exact entries need the whole name
  logic [5:0]             pass_base;
  logic [5:0]             whole_lane;
  logic [LANES-1:0]       lane_hit;
  logic [LANES-1:0][15:0] lane_category;
  logic [LANES-1:0][3:0]  lane_flags;
  logic [LANES-1:0]       lane_stash;

  assign pass_base  = 6'(LANES * int'(rec_index[head_index]));
  assign whole_lane = rec_labels[head_index] - pass_base - 6'd1;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (table_hit[k]) begin
        lane_category[k] = table_category[k];
        lane_flags[k]    = table_flags[k];
        lane_stash[k]    = 1'b0;
      end else begin
        lane_category[k] = held_category[k];
        lane_flags[k]    = held_flags[k];
        lane_stash[k]    = held_found[k];
      end
      lane_hit[k] = (table_hit[k] | held_hit[k]) & (~lane_flags[k][2] | (whole_lane == 6'(k)));
    end
  end

  // Longest hit of the pass
  logic        pass_hit;
  logic [5:0]  pass_match;
  logic [15:0] pass_category;
  logic [3:0]  pass_flags;
  logic [43:0] pass_sig_won;
  logic        pass_stash;

  always_comb begin
    pass_hit      = 1'b0;
    pass_match    = '0;
    pass_category = '0;
    pass_flags    = '0;
    pass_sig_won  = '0;
    pass_stash    = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_hit[k]) begin
        pass_hit      = 1'b1;
        pass_match    = pass_base + 6'(k + 1);
        pass_category = lane_category[k];
        pass_flags    = lane_flags[k];
        pass_sig_won  = rec_sig[head_index][k];
        pass_stash    = lane_stash[k];
      end
    end
  end

  // Request's best over its passes
  logic        best_hit;
  logic [5:0]  best_match;
  logic [15:0] best_category;
  logic [3:0]  best_flags;
  logic [43:0] best_sig;
  logic        best_stash;
  logic        keep_hit;
  logic [5:0]  keep_match;
  logic [15:0] keep_category;
  logic [3:0]  keep_flags;
  logic [43:0] keep_sig;
  logic        keep_stash;
  logic        first_pass;

  assign first_pass = rec_index[head_index] == '0;

  always_comb begin
    if (pass_hit) begin
      keep_hit      = 1'b1;
      keep_match    = pass_match;
      keep_category = pass_category;
      keep_flags    = pass_flags;
      keep_sig      = pass_sig_won;
      keep_stash    = pass_stash;
    end else if (first_pass) begin
      keep_hit      = 1'b0;
      keep_match    = '0;
      keep_category = '0;
      keep_flags    = '0;
      keep_sig      = '0;
      keep_stash    = 1'b0;
    end else begin
      keep_hit      = best_hit;
      keep_match    = best_match;
      keep_category = best_category;
      keep_flags    = best_flags;
      keep_sig      = best_sig;
      keep_stash    = best_stash;
    end
  end

  assign final_go = head_ready & (~rec_last[head_index] | ~dom_valid | dom_ready);

  always_ff @(posedge clk) begin
    if (final_go) begin
      best_hit      <= keep_hit;
      best_match    <= keep_match;
      best_category <= keep_category;
      best_flags    <= keep_flags;
      best_sig      <= keep_sig;
      best_stash    <= keep_stash;
    end
  end

  // Hand-over to the path stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      dom_valid <= 1'b0;
    end else if (final_go && rec_last[head_index]) begin
      dom_valid <= 1'b1;
    end else if (dom_ready) begin
      dom_valid <= 1'b0;
    end
    if (final_go && rec_last[head_index]) begin
      dom_tag        <= rec_tag[head_index];
      dom_error      <= rec_error[head_index];
      dom_labels     <= rec_labels[head_index];
      dom_segments   <= rec_segments[head_index];
      dom_path_state <= rec_path_state[head_index];
      dom_hit        <= keep_hit;
      dom_match      <= keep_match;
      dom_category   <= keep_category;
      dom_flags      <= keep_flags;
      dom_sig        <= keep_sig;
      dom_stash      <= keep_stash;
    end
  end

  // Pointers, one bit wider than the index
  always_ff @(posedge clk) begin
    if (core_rst) begin
      tail_ptr <= '0;
      head_ptr <= '0;
    end else begin
      if (pass_valid) begin
        tail_ptr <= tail_ptr + 3'd1;
      end
      if (final_go) begin
        head_ptr <= head_ptr + 3'd1;
      end
    end
  end

  // Lookup span. The insert engine's kick-out order is only safe while no
  // pass takes longer than LOOKUP_SPAN cycles from its hand-over to its stash
  // compare, so every compare checks the age of its record.
  logic [RECORDS-1:0][5:0] rec_span;

  always_ff @(posedge clk) begin
    for (int e = 0; e < RECORDS; e++) begin
      if (pass_valid && tail_ptr[1:0] == 2'(e)) begin
        rec_span[e] <= 6'd1;
      end else if (rec_span[e] != 6'd63) begin
        rec_span[e] <= rec_span[e] + 6'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (core_rst)
    final_go |-> rec_span[head_index] <= 6'(LOOKUP_SPAN));
  assert property (@(posedge clk) disable iff (core_rst) pass_valid |-> resolve_room);
  for (genvar e = 0; e < RECORDS; e++) begin : g_record_check
    assert property (@(posedge clk) disable iff (core_rst) (arrive[e] & rec_done[e]) == '0);
  end

endmodule
