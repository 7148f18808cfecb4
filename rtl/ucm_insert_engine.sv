// Insert engine. It carries out one register command at a time through the
// banks' arbiters, one grant per access: a read returns the row's compare and
// one entry on the read-back bus and leaves the row in the tile, and a write
// merges an entry into that row, so every write follows a read of its row.
// An insert drains the stash, looks for the key in both buckets and the
// stash, and plans any kick-out path with reads alone before it writes; the
// moves are then made from the far end backwards, MOVE_GAP cycles apart.
// After reset the engine writes zeros to every row of all twenty banks.
module ucm_insert_engine
  import ucm_pkg::*;
#(
  parameter int KICK_LIMIT = 8,
  parameter int MOVE_GAP   = 64
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             both_reset,

  // Command from the register file
  input  logic             cmd_request,
  input  logic [1:0]       cmd_op,
  input  logic             cmd_path,
  input  logic [43:0]      cmd_sig,
  input  logic [11:0]      cmd_bucket,
  input  logic [15:0]      cmd_category,
  input  logic [3:0]       cmd_flags,
  output logic             cmd_ack,
  output logic [3:0]       result_outcome,
  output logic [3:0]       result_kicks,
  output logic             result_stash,
  output logic [127:0]     result_row,

  // Bank access
  output logic [19:0]      eng_req,
  output logic [1:0]       eng_op,
  output logic [7:0]       eng_row,
  output logic [43:0]      eng_sig,
  output logic             eng_slot,
  output logic [63:0]      eng_entry,
  input  logic [19:0]      eng_grant,
  input  logic             tile_rb_valid,
  input  logic             tile_rb_hit,
  input  logic             tile_rb_hit_slot,
  input  logic [1:0]       tile_rb_used,
  input  logic [63:0]      tile_rb_entry,

  // Stash and entry in flight, for the lookups
  output logic [3:0]       stash_valid,
  output logic [3:0]       stash_path,
  output logic [3:0][63:0] stash_entry,
  output logic [3:0][11:0] stash_bucket,
  output logic             flight_valid,
  output logic             flight_path,
  output logic [63:0]      flight_entry,
  output logic [11:0]      flight_bucket,
  output logic             core_ready
);

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  localparam logic [1:0] CMD_INSERT = 2'd0;
  localparam logic [1:0] CMD_DELETE = 2'd1;
  localparam logic [1:0] CMD_READ   = 2'd2;

  localparam logic [3:0] OUT_INSERTED  = 4'd1;
  localparam logic [3:0] OUT_UPDATED   = 4'd2;
  localparam logic [3:0] OUT_DELETED   = 4'd3;
  localparam logic [3:0] OUT_NOT_FOUND = 4'd4;
  localparam logic [3:0] OUT_REFUSED   = 4'd5;
  localparam logic [3:0] OUT_ABORTED   = 4'd6;
  localparam logic [3:0] OUT_ROW       = 4'd7;

  // The gap is counted from the grant of a write, which reaches the SRAM two
  // cycles later, so four cycles are added to cover that and the stash's
  // immediate update.
  localparam int GAP_WAIT   = MOVE_GAP + 4;
  localparam int GAP_BITS   = $clog2(GAP_WAIT + 1);
  localparam int STEP_BITS  = $clog2(KICK_LIMIT + 1);

  typedef enum logic [4:0] {
    S_CLEAR,
    S_CLEAR_TAIL,
    S_IDLE,
    S_DRAIN_NEXT,
    S_DRAIN_READ_A,
    S_DRAIN_READ_B,
    S_DRAIN_REREAD,
    S_DRAIN_WRITE,
    S_DRAIN_CLEAR,
    S_FIND_A,
    S_FIND_B,
    S_DECIDE,
    S_WRITE_REREAD,
    S_WRITE,
    S_PLAN,
    S_MOVE_STASH,
    S_MOVE_VICTIM,
    S_MOVE_REREAD,
    S_MOVE_WRITE,
    S_ROW_A,
    S_ROW_B,
    S_FINISH
  } state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_HOLD,
    ACCESS_READBACK
  } access_state_t;

  state_t        state;
  access_state_t access_state;

  function automatic logic [19:0] bank_select(input logic path, input logic [3:0] bank_field);
    logic [4:0] bank;
    bank = path ? {3'b100, bank_field[1:0]} : {1'b0, bank_field};
    return 20'd1 << bank;
  endfunction

  function automatic logic [11:0] other_bucket(input logic path, input logic [11:0] bucket,
                                               input logic [43:0] sig);
    return path ? {bucket[11:8], bucket[7:0] ^ alt8(sig)} : bucket ^ alt12(sig);
  endfunction

  // Command fields
  logic [11:0] bucket0;
  logic [11:0] bucket1;
  logic [63:0] new_entry;

  assign bucket0   = cmd_path ? {2'b00, cmd_bucket[9:0]} : cmd_bucket;
  assign bucket1   = other_bucket(cmd_path, bucket0, cmd_sig);
  assign new_entry = {cmd_flags | 4'b0001, cmd_category, cmd_sig};

  // Read-back capture
  logic        readback_valid;
  logic        readback_hit;
  logic        readback_hit_slot;
  logic [1:0]  readback_used;
  logic [63:0] readback_entry;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= tile_rb_valid;
    end
    if (tile_rb_valid) begin
      readback_hit      <= tile_rb_hit;
      readback_hit_slot <= tile_rb_hit_slot;
      readback_used     <= tile_rb_used;
      readback_entry    <= tile_rb_entry;
    end
  end

  // Stash search
  logic [3:0] stash_match;
  logic       stash_hit;
  logic [1:0] stash_hit_index;
  logic       stash_full;
  logic [1:0] stash_free_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stash_match[i] = stash_valid[i] && stash_path[i] == cmd_path
                       && stash_entry[i][43:0] == cmd_sig
                       && (!cmd_path || stash_bucket[i][9:8] == bucket0[9:8]);
    end
    stash_hit        = |stash_match;
    stash_hit_index  = stash_match[0] ? 2'd0 : stash_match[1] ? 2'd1 : stash_match[2] ? 2'd2 : 2'd3;
    stash_full       = &stash_valid;
    stash_free_index = !stash_valid[0] ? 2'd0 : !stash_valid[1] ? 2'd1 : !stash_valid[2] ? 2'd2 : 2'd3;
  end

  // Working registers
  logic                  issued;
  logic [GAP_BITS-1:0]   gap_count;
  logic                  gap_done;
  logic [1:0]            drain_index;
  logic [11:0]           target_bucket;
  logic                  target_slot;
  logic                  found_a;
  logic                  found_a_slot;
  logic [1:0]            used_a;
  logic [63:0]           victim;
  logic [KICK_LIMIT:0][11:0] place;
  logic [STEP_BITS-1:0]  step;
  logic [STEP_BITS-1:0]  moves;
  logic [STEP_BITS-1:0]  move;
  logic                  end_stash;
  logic                  end_free_slot;
  logic [1:0]            end_stash_index;
  logic [63:0]           row_low;
  logic [3:0]            outcome;
  logic [3:0]            kicks;
  logic                  to_stash;
  logic [19:0]           clear_granted;
  logic [8:0]            clear_rounds;
  logic                  clear_advance;

  assign gap_done = gap_count == GAP_WAIT[GAP_BITS-1:0];

  // Kick-out planning
  logic [11:0] plan_dest;
  logic        plan_visited;

  function automatic logic [11:0] place_at(input logic [KICK_LIMIT:0][11:0] places,
                                           input logic [STEP_BITS-1:0] index);
    logic [11:0] value;
    value = '0;
    for (int k = 0; k <= KICK_LIMIT; k++) begin
      if (int'(index) == k) begin
        value = places[k];
      end
    end
    return value;
  endfunction

  assign plan_dest = other_bucket(cmd_path, place_at(place, step), victim[43:0]);

  always_comb begin
    plan_visited = 1'b0;
    for (int k = 0; k <= KICK_LIMIT; k++) begin
      if (k <= int'(step) && place[k] == plan_dest) begin
        plan_visited = 1'b1;
      end
    end
  end

  // Access request of the current state
  logic        start_wanted;
  logic [1:0]  start_op;
  logic        start_path;
  logic [11:0] start_bucket;
  logic        start_slot;
  logic [43:0] start_sig;
  logic [63:0] start_entry;
  logic        access_done;

  always_comb begin
    start_wanted = 1'b0;
    start_op     = OP_READ;
    start_path   = cmd_path;
    start_bucket = bucket0;
    start_slot   = 1'b0;
    start_sig    = cmd_sig;
    start_entry  = '0;
    case (state)
      S_DRAIN_READ_A: begin
        start_wanted = 1'b1;
        start_path   = stash_path[drain_index];
        start_bucket = stash_bucket[drain_index];
        start_sig    = stash_entry[drain_index][43:0];
      end
      S_DRAIN_READ_B: begin
        start_wanted = 1'b1;
        start_path   = stash_path[drain_index];
        start_bucket = other_bucket(stash_path[drain_index], stash_bucket[drain_index],
                                    stash_entry[drain_index][43:0]);
        start_sig    = stash_entry[drain_index][43:0];
      end
      S_DRAIN_REREAD: begin
        start_wanted = 1'b1;
        start_path   = stash_path[drain_index];
        start_bucket = target_bucket;
      end
      S_DRAIN_WRITE: begin
        start_wanted = gap_done;
        start_op     = OP_WRITE;
        start_path   = stash_path[drain_index];
        start_bucket = target_bucket;
        start_slot   = target_slot;
        start_entry  = stash_entry[drain_index];
      end
      S_FIND_A: begin
        start_wanted = 1'b1;
      end
      S_FIND_B: begin
        start_wanted = 1'b1;
        start_bucket = bucket1;
      end
      S_WRITE_REREAD: begin
        start_wanted = 1'b1;
        start_bucket = target_bucket;
      end
      S_WRITE: begin
        start_wanted = 1'b1;
        start_op     = OP_WRITE;
        start_bucket = target_bucket;
        start_slot   = target_slot;
        start_entry  = (cmd_op == CMD_DELETE) ? '0 : new_entry;
      end
      S_PLAN: begin
        start_wanted = 1'b1;
        start_bucket = plan_dest;
        start_slot   = ~step[0];
      end
      S_MOVE_VICTIM: begin
        start_wanted = 1'b1;
        start_bucket = place_at(place, move - 1'b1);
        start_slot   = ~move[0];
      end
      S_MOVE_REREAD: begin
        start_wanted = 1'b1;
        start_bucket = place_at(place, move);
      end
      S_MOVE_WRITE: begin
        start_wanted = gap_done;
        start_op     = OP_WRITE;
        start_bucket = place_at(place, move);
        start_slot   = (move == moves) ? end_free_slot : move[0];
        start_entry  = (move == 0) ? new_entry : victim;
      end
      S_ROW_A: begin
        start_wanted = 1'b1;
      end
      S_ROW_B: begin
        start_wanted = 1'b1;
        start_slot   = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign access_done = issued && access_state == ACCESS_IDLE;

  // Bank access, one grant at a time. The fields stay put in the cycle after
  // the grant, when the tile takes them. Only the request and the access
  // state see the grant itself; the rest of the engine sees it a cycle later
  // (write_granted), to keep the late grant off the wide registers.
  logic granted;
  logic write_granted;
  logic dependent_grant;

  assign granted         = |(eng_grant & eng_req);
  assign dependent_grant = (state == S_DRAIN_WRITE || state == S_MOVE_WRITE) && write_granted;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      access_state  <= ACCESS_IDLE;
      eng_req       <= '0;
      eng_op        <= OP_CLEAR;
      eng_row       <= '0;
      eng_sig       <= '0;
      eng_slot      <= 1'b0;
      eng_entry     <= '0;
      issued        <= 1'b0;
      clear_granted <= '0;
      clear_rounds  <= '0;
      clear_advance <= 1'b0;
      write_granted <= 1'b0;
    end else if (state == S_CLEAR) begin
      // Every bank clears the same row. A bank drops out of the request once
      // granted, and the row moves on one cycle after the last grant of a round.
      clear_advance <= &(clear_granted | eng_grant);
      if (clear_advance) begin
        eng_row <= eng_row + 8'd1;
      end
      if (&(clear_granted | eng_grant)) begin
        clear_granted <= '0;
        clear_rounds  <= clear_rounds + 9'd1;
        eng_req       <= (clear_rounds == 9'd255) ? '0 : '1;
      end else begin
        clear_granted <= clear_granted | eng_grant;
        eng_req       <= ~(clear_granted | eng_grant);
      end
    end else begin
      write_granted <= access_state == ACCESS_REQUEST && granted && eng_op == OP_WRITE;
      case (access_state)
        ACCESS_IDLE: begin
          if (start_wanted && !issued) begin
            access_state <= ACCESS_REQUEST;
            eng_req      <= bank_select(start_path, start_bucket[11:8]);
            eng_op       <= start_op;
            eng_row      <= start_bucket[7:0];
            eng_sig      <= start_sig;
            eng_slot     <= start_slot;
            eng_entry    <= start_entry;
            issued       <= 1'b1;
          end else if (issued) begin
            issued <= 1'b0;
          end
        end
        ACCESS_REQUEST: begin
          if (granted) begin
            eng_req      <= '0;
            access_state <= ACCESS_HOLD;
          end
        end
        ACCESS_HOLD: begin
          access_state <= (eng_op == OP_READ) ? ACCESS_READBACK : ACCESS_IDLE;
        end
        ACCESS_READBACK: begin
          if (readback_valid) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Gap between dependent writes
  logic stash_update;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gap_count <= GAP_WAIT[GAP_BITS-1:0];
    end else if (dependent_grant || stash_update) begin
      gap_count <= '0;
    end else if (!gap_done) begin
      gap_count <= gap_count + 1'b1;
    end
  end

  assign stash_update = (state == S_DRAIN_CLEAR || state == S_MOVE_STASH) && gap_done;

  // Command sequence
  logic request_seen;
  logic command_pending;

  assign command_pending = request_seen != cmd_ack;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state        <= S_CLEAR;
      core_ready   <= 1'b0;
      stash_valid  <= '0;
      flight_valid <= 1'b0;
      drain_index  <= '0;
    end else begin
      if (flight_valid && gap_done) begin
        flight_valid <= 1'b0;
      end

      case (state)
        S_CLEAR: begin
          if (clear_rounds == 9'd255 && &(clear_granted | eng_grant)) begin
            state <= S_CLEAR_TAIL;
          end
        end

        S_CLEAR_TAIL: begin
          core_ready <= 1'b1;
          state      <= S_IDLE;
        end

        S_IDLE: begin
          if (command_pending) begin
            drain_index <= '0;
            case (cmd_op)
              CMD_INSERT: state <= S_DRAIN_NEXT;
              CMD_DELETE: state <= S_FIND_A;
              CMD_READ:   state <= S_ROW_A;
              // The register file refuses operation 3, so it never arrives
              default: begin
                outcome  <= OUT_REFUSED;
                kicks    <= '0;
                to_stash <= 1'b0;
                state    <= S_FINISH;
              end
            endcase
          end
        end

        // Stash drain, in index order
        S_DRAIN_NEXT: begin
          if (stash_valid[drain_index]) begin
            state <= S_DRAIN_READ_A;
          end else if (drain_index != 2'd3) begin
            drain_index <= drain_index + 2'd1;
          end else begin
            state <= (cmd_op == CMD_INSERT) ? S_FIND_A : S_FINISH;
          end
        end

        S_DRAIN_READ_A: begin
          if (access_done) begin
            target_bucket <= stash_bucket[drain_index];
            target_slot   <= readback_used[0];
            state         <= (readback_used != 2'b11) ? S_DRAIN_REREAD : S_DRAIN_READ_B;
          end
        end

        S_DRAIN_READ_B: begin
          target_bucket <= start_bucket;
          if (access_done) begin
            target_slot <= readback_used[0];
            if (readback_used != 2'b11) begin
              state <= S_DRAIN_REREAD;
            end else if (drain_index != 2'd3) begin
              drain_index <= drain_index + 2'd1;
              state       <= S_DRAIN_NEXT;
            end else begin
              state <= (cmd_op == CMD_INSERT) ? S_FIND_A : S_FINISH;
            end
          end
        end

        S_DRAIN_REREAD: begin
          if (access_done) begin
            state <= S_DRAIN_WRITE;
          end
        end

        S_DRAIN_WRITE: begin
          if (dependent_grant) begin
            flight_valid  <= 1'b1;
            flight_path   <= stash_path[drain_index];
            flight_entry  <= stash_entry[drain_index];
            flight_bucket <= target_bucket;
          end
          if (access_done) begin
            state <= S_DRAIN_CLEAR;
          end
        end

        S_DRAIN_CLEAR: begin
          if (gap_done) begin
            stash_valid[drain_index] <= 1'b0;
            if (drain_index != 2'd3) begin
              drain_index <= drain_index + 2'd1;
              state       <= S_DRAIN_NEXT;
            end else begin
              state <= (cmd_op == CMD_INSERT) ? S_FIND_A : S_FINISH;
            end
          end
        end

        // Both buckets and the stash
        S_FIND_A: begin
          if (access_done) begin
            found_a      <= readback_hit;
            found_a_slot <= readback_hit_slot;
            used_a       <= readback_used;
            victim       <= readback_entry;
            state        <= S_FIND_B;
          end
        end

        S_FIND_B: begin
          if (access_done) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          kicks    <= '0;
          to_stash <= 1'b0;
          state    <= S_WRITE_REREAD;
          if (found_a) begin
            target_bucket <= bucket0;
            target_slot   <= found_a_slot;
            outcome       <= (cmd_op == CMD_DELETE) ? OUT_DELETED : OUT_UPDATED;
          end else if (readback_hit) begin
            target_bucket <= bucket1;
            target_slot   <= readback_hit_slot;
            outcome       <= (cmd_op == CMD_DELETE) ? OUT_DELETED : OUT_UPDATED;
          end else if (stash_hit) begin
            if (cmd_op == CMD_DELETE) begin
              stash_valid[stash_hit_index] <= 1'b0;
              outcome                      <= OUT_DELETED;
              state                        <= S_DRAIN_NEXT;
            end else begin
              stash_entry[stash_hit_index] <= new_entry;
              outcome                      <= OUT_UPDATED;
              state                        <= S_FINISH;
            end
          end else if (cmd_op == CMD_DELETE) begin
            outcome <= OUT_NOT_FOUND;
            state   <= S_DRAIN_NEXT;
          end else if (used_a != 2'b11) begin
            target_bucket <= bucket0;
            target_slot   <= used_a[0];
            outcome       <= OUT_INSERTED;
          end else if (readback_used != 2'b11) begin
            target_bucket <= bucket1;
            target_slot   <= readback_used[0];
            outcome       <= OUT_INSERTED;
          end else begin
            place[0] <= bucket0;
            step     <= '0;
            state    <= S_PLAN;
          end
        end

        // Single write: update, insert into a free slot or delete
        S_WRITE_REREAD: begin
          if (access_done) begin
            state <= S_WRITE;
          end
        end

        S_WRITE: begin
          if (access_done) begin
            state <= (cmd_op == CMD_DELETE) ? S_DRAIN_NEXT : S_FINISH;
          end
        end

        // Kick-out path, planned with reads alone
        S_PLAN: begin
          if (access_done) begin
            for (int k = 1; k <= KICK_LIMIT; k++) begin
              if (int'(step) + 1 == k) begin
                place[k] <= plan_dest;
              end
            end
            moves              <= step + 1'b1;
            move               <= step + 1'b1;
            end_free_slot      <= readback_used[0];
            end_stash_index    <= stash_free_index;
            if (readback_used != 2'b11) begin
              end_stash <= 1'b0;
              state <= S_MOVE_REREAD;
            end else if (int'(step) == KICK_LIMIT - 1 || plan_visited) begin
              end_stash <= 1'b1;
              if (stash_full) begin
                outcome  <= OUT_REFUSED;
                kicks    <= '0;
                to_stash <= 1'b0;
                state    <= S_FINISH;
              end else begin
                state <= S_MOVE_STASH;
              end
            end else begin
              victim <= readback_entry;
              step   <= step + 1'b1;
            end
          end
        end

        // Moves from the far end backwards
        S_MOVE_STASH: begin
          if (gap_done) begin
            stash_valid[end_stash_index]  <= 1'b1;
            stash_path[end_stash_index]   <= cmd_path;
            stash_entry[end_stash_index]  <= victim;
            stash_bucket[end_stash_index] <= place_at(place, moves);
            flight_valid                  <= 1'b1;
            flight_path                   <= cmd_path;
            flight_entry                  <= victim;
            flight_bucket                 <= place_at(place, moves);
            move                          <= move - 1'b1;
            state                         <= (move == 1) ? S_MOVE_REREAD : S_MOVE_VICTIM;
          end
        end

        S_MOVE_VICTIM: begin
          if (access_done) begin
            victim <= readback_entry;
            state  <= S_MOVE_REREAD;
          end
        end

        S_MOVE_REREAD: begin
          if (access_done) begin
            state <= S_MOVE_WRITE;
          end
        end

        S_MOVE_WRITE: begin
          if (dependent_grant && move != 0) begin
            flight_valid  <= 1'b1;
            flight_path   <= cmd_path;
            flight_entry  <= victim;
            flight_bucket <= place_at(place, move);
          end
          if (access_done) begin
            if (move == 0) begin
              outcome  <= OUT_INSERTED;
              kicks    <= 4'(moves);
              to_stash <= end_stash;
              state    <= S_FINISH;
            end else begin
              move  <= move - 1'b1;
              state <= (move == 1) ? S_MOVE_REREAD : S_MOVE_VICTIM;
            end
          end
        end

        // Read row, one slot per read
        S_ROW_A: begin
          if (access_done) begin
            row_low <= readback_entry;
            state   <= S_ROW_B;
          end
        end

        S_ROW_B: begin
          if (access_done) begin
            outcome  <= OUT_ROW;
            kicks    <= '0;
            to_stash <= 1'b0;
            state    <= S_FINISH;
          end
        end

        S_FINISH: begin
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign result_row = {readback_entry, row_low};

  // Command handshake. Neither toggle is reset by its own domain alone: a
  // command that the core reset cuts short is acknowledged as aborted, and
  // both toggles clear only when both resets are asserted.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      request_seen   <= 1'b0;
      cmd_ack        <= 1'b0;
      result_outcome <= '0;
      result_kicks   <= '0;
      result_stash   <= 1'b0;
    end else begin
      request_seen <= cmd_request;
      if (core_rst) begin
        if (command_pending) begin
          cmd_ack        <= request_seen;
          result_outcome <= OUT_ABORTED;
          result_kicks   <= '0;
          result_stash   <= 1'b0;
        end
      end else if (state == S_FINISH) begin
        cmd_ack        <= ~cmd_ack;
        result_outcome <= outcome;
        result_kicks   <= kicks;
        result_stash   <= to_stash;
      end
    end
  end

endmodule
