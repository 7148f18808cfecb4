// Request capture and beat assembly. Each beat goes from flops at the west
// pins into its slot of the assembly register, which the normalizer reads as
// the raw request. Because req_tready takes two edges to act, a beat 0 can
// arrive while a finished request still waits there, so it has a one-beat
// skid, and we raise req_tready only when every beat that may still arrive
// has a place.
module ucm_req_in (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         req_tvalid,
  output logic         req_tready,
  input  logic [255:0] req_tdata,
  input  logic [31:0]  req_tkeep,
  input  logic         req_tlast,
  input  logic [15:0]  req_tuser,

  input  logic         accept_ok,
  output logic         req_accepted,

  output logic         raw_valid,
  input  logic         raw_ready,
  output logic [511:0] raw_host,
  output logic [63:0]  raw_host_keep,
  output logic [511:0] raw_path,
  output logic [63:0]  raw_path_keep,
  output logic [15:0]  raw_tag,
  output logic         raw_frame_err
);

  // Pin registers
  logic         pin_valid;
  logic [255:0] pin_data;
  logic [31:0]  pin_keep;
  logic         pin_last;
  logic [15:0]  pin_user;

  always_ff @(posedge clk) begin
    pin_valid <= req_tvalid;
    pin_data  <= req_tdata;
    pin_keep  <= req_tkeep;
    pin_last  <= req_tlast;
    pin_user  <= req_tuser;
  end

  // Beat in the pin registers
  logic       ready_taken;
  logic       beat;
  logic       beat_first;
  logic       beat_end;
  logic [1:0] beat_index;

  assign beat       = pin_valid & ready_taken;
  assign beat_first = beat & (beat_index == 2'd0);
  assign beat_end   = beat & (pin_last | (beat_index == 2'd3));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_taken <= 1'b0;
      beat_index  <= 2'd0;
    end else begin
      ready_taken <= req_tready;
      if (beat) begin
        beat_index <= beat_end ? 2'd0 : beat_index + 2'd1;
      end
    end
  end

  // Assembly and skid state
  logic              assembly_used;
  logic              assembly_full;
  logic              assembly_frame;
  logic [15:0]       assembly_tag;
  logic [3:0][255:0] slot_data;
  logic [3:0][31:0]  slot_keep;
  logic              skid_valid;
  logic              skid_end;
  logic [255:0]      skid_data;
  logic [31:0]       skid_keep;
  logic [15:0]       skid_tag;

  // Hand-over. accept_ok counts a req_accepted pulse from the next cycle on,
  // and we register it, so it is stale for two cycles after a hand-over and
  // we hand nothing over in those cycles.
  logic accept_seen;
  logic accepted_before;
  logic credit;
  logic handover;

  assign credit    = accept_seen & ~req_accepted & ~accepted_before;
  assign raw_valid = assembly_full & credit;
  assign handover  = raw_valid & raw_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      accept_seen     <= 1'b0;
      req_accepted    <= 1'b0;
      accepted_before <= 1'b0;
    end else begin
      accept_seen     <= accept_ok;
      req_accepted    <= handover;
      accepted_before <= req_accepted;
    end
  end

  // Where the pin beat goes
  logic assembly_free;
  logic skid_move;
  logic beat_to_skid;
  logic beat_to_slot;
  logic new_request;
  logic landing_end;
  logic frame_at_end;

  assign assembly_free = ~assembly_used | handover;
  assign skid_move     = skid_valid & assembly_free;
  assign beat_to_skid  = beat_first & (skid_valid | ~assembly_free);
  assign beat_to_slot  = beat & ~beat_to_skid;
  assign new_request   = skid_move | (beat_to_slot & beat_first);
  assign landing_end   = beat_to_slot & beat_end;
  assign frame_at_end  = ~((beat_index == 2'd3) & pin_last);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      assembly_used <= 1'b0;
      assembly_full <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      assembly_used <= new_request | (assembly_used & ~handover);
      if (new_request) begin
        assembly_full <= (skid_move & skid_end) | landing_end;
      end else if (handover) begin
        assembly_full <= 1'b0;
      end else begin
        assembly_full <= assembly_full | landing_end;
      end
      skid_valid <= beat_to_skid | (skid_valid & ~skid_move);
    end
  end

  // Slots. A beat that never came reads as empty, so a new request clears
  // the keep bits of slots 1 to 3.
  always_ff @(posedge clk) begin
    if (skid_move) begin
      slot_data[0] <= skid_data;
      slot_keep[0] <= skid_keep;
      assembly_tag <= skid_tag;
    end else if (beat_to_slot && beat_first) begin
      slot_data[0] <= pin_data;
      slot_keep[0] <= pin_keep;
      assembly_tag <= pin_user;
    end
    for (int k = 1; k < 4; k++) begin
      if (beat_to_slot && beat_index == 2'(k)) begin
        slot_data[k] <= pin_data;
        slot_keep[k] <= pin_keep;
      end else if (new_request) begin
        slot_keep[k] <= '0;
      end
    end
    if (skid_move && skid_end) begin
      assembly_frame <= 1'b1;
    end else if (landing_end) begin
      assembly_frame <= frame_at_end;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_to_skid) begin
      skid_data <= pin_data;
      skid_keep <= pin_keep;
      skid_tag  <= pin_user;
      skid_end  <= pin_last;
    end
  end

  assign raw_host      = {slot_data[1], slot_data[0]};
  assign raw_host_keep = {slot_keep[1], slot_keep[0]};
  assign raw_path      = {slot_data[3], slot_data[2]};
  assign raw_path_keep = {slot_keep[3], slot_keep[2]};
  assign raw_tag       = assembly_tag;
  assign raw_frame_err = assembly_frame;

  // Ready. A beat let in now lands two edges later. Every request that has
  // ended, or may end, before it must be handed over by then or leave the
  // skid free for it. Only the first is promised a hand-over, by raw_ready,
  // which stays high until a request is taken, and by a fresh accept_ok.
  logic [1:0] complete_count;
  logic       promised;

  assign complete_count = 2'(assembly_full) + 2'(skid_valid & skid_end) + 2'(beat_end);
  assign promised       = raw_ready & credit;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      req_tready <= 1'b0;
    end else begin
      req_tready <= accept_seen & ((complete_count == 2'd0) | (promised & (complete_count == 2'd1)));
    end
  end

  // assertion: no beat is lost
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(beat_to_skid && skid_valid && !skid_move));
      assert (!(beat && !beat_first && !(skid_move && !skid_end) && !(assembly_used && !assembly_full)));
      assert (!(skid_valid && !assembly_full));
    end
  end

endmodule
