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
  logic [RECORDS-1:0][5:0]              rec_base;
  logic [RECORDS-1:0]                   rec_first;
  logic [RECORDS-1:0][LANES-1:0]        rec_whole;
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

  // Record that the next pass takes, decoded a cycle ahead because its
  // enable reaches every register of the record
  logic [RECORDS-1:0] tail_select;
  logic [RECORDS-1:0] allocate;

  assign allocate = {RECORDS{pass_valid}} & tail_select;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tail_select <= RECORDS'(1);
    end else if (pass_valid) begin
      tail_select <= {tail_select[RECORDS-2:0], tail_select[RECORDS-1]};
    end
  end

  // Labels before the pass's first lane, and the lane whose suffix is the
  // whole name, which alone may hit an exact entry
  logic [5:0]       new_base;
  logic [LANES-1:0] new_whole;

  assign new_base = 6'(LANES * int'(pass_index));

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      new_whole[k] = req_labels == new_base + 6'(k + 1);
    end
  end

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
      if (allocate[e]) begin
        rec_active[e]     <= pass_active;
        rec_sig[e]        <= pass_sig;
        rec_base[e]       <= new_base;
        rec_first[e]      <= pass_index == '0;
        rec_whole[e]      <= new_whole;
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
      if (allocate[e]) begin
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

  // The oldest record, selected one-hot
  logic [RECORDS-1:0]                 head_select;
  logic [LANES-1:0]                   head_active;
  logic [LANES-1:0][43:0]             head_sig;
  logic [5:0]                         head_base;
  logic                               head_first;
  logic [LANES-1:0]                   head_whole;
  logic                               head_last;
  logic [5:0]                         head_labels;
  logic [15:0]                        head_tag;
  logic [3:0]                         head_error;
  logic [2:0]                         head_segments;
  logic [3:0][63:0]                   head_path_state;
  logic [REQUESTERS-1:0]              head_done;
  logic [LANES-1:0]                   head_hit;
  logic [LANES-1:0][15:0]             head_category;
  logic [LANES-1:0][3:0]              head_flags;
  logic [REQUESTERS-1:0]              head_arrive;

  always_comb begin
    head_active     = '0;
    head_sig        = '0;
    head_base       = '0;
    head_first      = 1'b0;
    head_whole      = '0;
    head_last       = 1'b0;
    head_labels     = '0;
    head_tag        = '0;
    head_error      = '0;
    head_segments   = '0;
    head_path_state = '0;
    head_done       = '0;
    head_hit        = '0;
    head_category   = '0;
    head_flags      = '0;
    for (int e = 0; e < RECORDS; e++) begin
      head_active     = head_active | ({LANES{head_select[e]}} & rec_active[e]);
      head_sig        = head_sig | ({LANES*44{head_select[e]}} & rec_sig[e]);
      head_base       = head_base | ({6{head_select[e]}} & rec_base[e]);
      head_first      = head_first | (head_select[e] & rec_first[e]);
      head_whole      = head_whole | ({LANES{head_select[e]}} & rec_whole[e]);
      head_last       = head_last | (head_select[e] & rec_last[e]);
      head_labels     = head_labels | ({6{head_select[e]}} & rec_labels[e]);
      head_tag        = head_tag | ({16{head_select[e]}} & rec_tag[e]);
      head_error      = head_error | ({4{head_select[e]}} & rec_error[e]);
      head_segments   = head_segments | ({3{head_select[e]}} & rec_segments[e]);
      head_path_state = head_path_state | ({256{head_select[e]}} & rec_path_state[e]);
      head_done       = head_done | ({REQUESTERS{head_select[e]}} & rec_done[e]);
      head_hit        = head_hit | ({LANES{head_select[e]}} & rec_hit[e]);
      head_category   = head_category | ({LANES*16{head_select[e]}} & rec_category[e]);
      head_flags      = head_flags | ({LANES*4{head_select[e]}} & rec_flags[e]);
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      head_arrive[r] = probe_done[r] & head_select[probe_pass[r]];
    end
  end

  // Stash and in-flight compare of the oldest record, the first stash entry
  // first. It runs every cycle and is used one cycle later, when the last
  // result of the pass has landed, so it always follows the pass's reads.
  logic [LANES-1:0]       stash_hit;
  logic [LANES-1:0][15:0] stash_category;
  logic [LANES-1:0][3:0]  stash_flags;
  logic [LANES-1:0]       stash_found;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      stash_hit[k]      = 1'b0;
      stash_category[k] = '0;
      stash_flags[k]    = '0;
      stash_found[k]    = 1'b0;
      if (flight_valid && !flight_path && flight_entry[60]
          && flight_entry[43:0] == head_sig[k]) begin
        stash_hit[k]      = 1'b1;
        stash_category[k] = flight_entry[59:44];
        stash_flags[k]    = flight_entry[63:60];
      end
      for (int s = 3; s >= 0; s--) begin
        if (stash_valid[s] && !stash_path[s] && stash_entry[s][60]
            && stash_entry[s][43:0] == head_sig[k]) begin
          stash_hit[k]      = 1'b1;
          stash_category[k] = stash_entry[s][59:44];
          stash_flags[k]    = stash_entry[s][63:60];
          stash_found[k]    = 1'b1;
        end
      end
      stash_hit[k] = stash_hit[k] & head_active[k];
    end
  end

  logic                   held_fresh;
  logic [LANES-1:0]       held_hit;
  logic [LANES-1:0][15:0] held_category;
  logic [LANES-1:0][3:0]  held_flags;
  logic [LANES-1:0]       held_found;

  logic final_go;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      held_fresh <= 1'b0;
    end else begin
      held_fresh <= ~final_go;
    end
    held_hit      <= stash_hit;
    held_category <= stash_category;
    held_flags    <= stash_flags;
    held_found    <= stash_found;
  end

  // The oldest record is final once its last result arrives, and once the
  // held compare is its own
  logic head_ready;

  assign head_ready = (head_ptr != tail_ptr) & held_fresh & &(head_done | head_arrive);

  // Results arriving now count with those already in
  logic [LANES-1:0]       table_hit;
  logic [LANES-1:0][15:0] table_category;
  logic [LANES-1:0][3:0]  table_flags;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (head_hit[k]) begin
        table_hit[k]      = 1'b1;
        table_category[k] = head_category[k];
        table_flags[k]    = head_flags[k];
      end else if (head_arrive[2*k] && probe_hit[2*k]) begin
        table_hit[k]      = 1'b1;
        table_category[k] = probe_category[2*k];
        table_flags[k]    = probe_flags[2*k];
      end else begin
        table_hit[k]      = head_arrive[2*k+1] & probe_hit[2*k+1];
        table_category[k] = probe_category[2*k+1];
        table_flags[k]    = probe_flags[2*k+1];
      end
    end
  end

  // Table hits first, then the stash; exact entries need the whole name
  logic [LANES-1:0]       lane_hit;
  logic [LANES-1:0][15:0] lane_category;
  logic [LANES-1:0][3:0]  lane_flags;
  logic [LANES-1:0]       lane_stash;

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
      lane_hit[k] = (table_hit[k] | held_hit[k]) & (~lane_flags[k][2] | head_whole[k]);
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
        pass_match    = head_base + 6'(k + 1);
        pass_category = lane_category[k];
        pass_flags    = lane_flags[k];
        pass_sig_won  = head_sig[k];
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

  assign first_pass = head_first;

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

  assign final_go = head_ready & (~head_last | ~dom_valid | dom_ready);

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
    end else if (final_go && head_last) begin
      dom_valid <= 1'b1;
    end else if (dom_ready) begin
      dom_valid <= 1'b0;
    end
    if (final_go && head_last) begin
      dom_tag        <= head_tag;
      dom_error      <= head_error;
      dom_labels     <= head_labels;
      dom_segments   <= head_segments;
      dom_path_state <= head_path_state;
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
      head_ptr    <= '0;
      head_select <= RECORDS'(1);
    end else begin
      if (pass_valid) begin
        tail_ptr <= tail_ptr + 3'd1;
      end
      if (final_go) begin
        head_ptr    <= head_ptr + 3'd1;
        head_select <= {head_select[RECORDS-2:0], head_select[RECORDS-1]};
      end
    end
  end

  // Lookup span. The insert engine's kick-out order is only safe while no
  // pass takes longer than LOOKUP_SPAN cycles from its hand-over to its stash
  // compare, so every compare checks the age of its record.
  logic [RECORDS-1:0][5:0] rec_span;

  always_ff @(posedge clk) begin
    for (int e = 0; e < RECORDS; e++) begin
      if (allocate[e]) begin
        rec_span[e] <= 6'd1;
      end else if (rec_span[e] != 6'd63) begin
        rec_span[e] <= rec_span[e] + 6'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (core_rst)
    final_go |-> rec_span[head_ptr[1:0]] <= 6'(LOOKUP_SPAN));
  assert property (@(posedge clk) disable iff (core_rst) pass_valid |-> resolve_room);
  assert property (@(posedge clk) disable iff (core_rst) tail_select == RECORDS'(1) << tail_ptr[1:0]);
  assert property (@(posedge clk) disable iff (core_rst) head_select == RECORDS'(1) << head_ptr[1:0]);
  for (genvar e = 0; e < RECORDS; e++) begin : g_record_check
    assert property (@(posedge clk) disable iff (core_rst) (arrive[e] & rec_done[e]) == '0);
  end

endmodule
