// One table bank: a 256x128 SRAM with its request register, signature
// compare, response register and the engine's row and read-back registers.
// A request is registered at the ports, reaches the SRAM in the next cycle,
// and its compare result is registered in the cycle after that. An engine
// read also keeps the row, which the next write of that row merges its entry
// into, and returns it on the read-back outputs, which stay zero otherwise so
// that the top can OR the tiles together.
module ucm_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out,
  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic [7:0]  req_row,
  input  logic [43:0] req_sig,
  input  logic        req_slot,
  input  logic [63:0] wr_entry,
  output logic        resp_valid,
  output logic        resp_hit,
  output logic        resp_slot,
  output logic [15:0] resp_category,
  output logic [3:0]  resp_flags,
  output logic        rb_valid,
  output logic        rb_hit,
  output logic        rb_hit_slot,
  output logic [1:0]  rb_used,
  output logic [63:0] rb_entry
);

  localparam logic [1:0] OP_PROBE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // Chains are stitched after placement
  assign scan_out = 1'b0;

  // Local copy of the reset for the wide output registers, so that the
  // reset net from the top loads only two flops in each tile
  logic reset_held;

  always_ff @(posedge clk) begin
    reset_held <= ~rst_n;
  end

  // Request registers
  logic        request_valid;
  logic [1:0]  request_op;
  logic [7:0]  request_row;
  logic [43:0] request_sig;
  logic        request_slot;
  logic [63:0] request_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
    request_op    <= req_op;
    request_row   <= req_row;
    request_sig   <= req_sig;
    request_slot  <= req_slot;
    request_entry <= wr_entry;
  end

  // SRAM access
  logic [127:0] held_row;
  logic [63:0]  write_slot0;
  logic [63:0]  write_slot1;
  logic [127:0] read_data;

  always_comb begin
    write_slot0 = request_slot ? held_row[63:0] : request_entry;
    write_slot1 = request_slot ? request_entry : held_row[127:64];
    if (request_op == OP_CLEAR) begin
      write_slot0 = '0;
      write_slot1 = '0;
    end
  end

  // The memory is disabled in scan shift so that shifting leaves the tables intact
  ucm_sram u_sram (
    .clk          (clk),
    .enable       (request_valid & ~scan_en),
    .write_enable (request_op[1]),
    .address      (request_row),
    .write_data   ({write_slot1, write_slot0}),
    .read_data    (read_data)
  );

  // Compare stage registers
  logic        compare_valid;
  logic        compare_read;
  logic [43:0] compare_sig;
  logic        compare_slot;

  always_ff @(posedge clk) begin
    if (reset_held) begin
      compare_valid <= 1'b0;
      compare_read  <= 1'b0;
    end else begin
      compare_valid <= request_valid & ~request_op[1];
      compare_read  <= request_valid & (request_op == OP_READ);
    end
    compare_sig  <= request_sig;
    compare_slot <= request_slot;
  end

  // Signature compare
  logic [63:0] entry0;
  logic [63:0] entry1;
  logic        hit0;
  logic        hit1;
  logic [63:44] hit_entry;

  assign entry0    = read_data[63:0];
  assign entry1    = read_data[127:64];
  assign hit0      = entry0[60] & (entry0[43:0] == compare_sig);
  assign hit1      = entry1[60] & (entry1[43:0] == compare_sig);
  assign hit_entry = hit0 ? entry0[63:44] : entry1[63:44];

  // Response registers
  always_ff @(posedge clk) begin
    if (reset_held) begin
      resp_valid    <= 1'b0;
      resp_hit      <= 1'b0;
      resp_slot     <= 1'b0;
      resp_category <= '0;
      resp_flags    <= '0;
    end else if (compare_valid && (hit0 || hit1)) begin
      resp_valid    <= 1'b1;
      resp_hit      <= 1'b1;
      resp_slot     <= ~hit0;
      resp_category <= hit_entry[59:44];
      resp_flags    <= hit_entry[63:60];
    end else begin
      resp_valid    <= compare_valid;
      resp_hit      <= 1'b0;
      resp_slot     <= 1'b0;
      resp_category <= '0;
      resp_flags    <= '0;
    end
  end

  // Row register, loaded by engine reads only
  logic row_clk;

  ucm_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (compare_read),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    held_row <= read_data;
  end

  // Read-back registers, clocked while loading and for the cycle that clears them
  logic readback_clk;

  ucm_clock_gate u_readback_gate (
    .clk       (clk),
    .enable    (compare_read | rb_valid | reset_held),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (reset_held || !compare_read) begin
      rb_valid    <= 1'b0;
      rb_hit      <= 1'b0;
      rb_hit_slot <= 1'b0;
      rb_used     <= '0;
      rb_entry    <= '0;
    end else begin
      rb_valid    <= 1'b1;
      rb_hit      <= hit0 | hit1;
      rb_hit_slot <= ~hit0 & hit1;
      rb_used     <= {entry1[60], entry0[60]};
      rb_entry    <= compare_slot ? entry1 : entry0;
    end
  end

  // Engine order checks. Every write must merge into the row that the last
  // engine read of this tile loaded, and must reach the SRAM at least two
  // cycles after that read did, when the row register holds it.
  logic       track_valid;
  logic [7:0] track_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else if (request_valid && request_op == OP_READ) begin
      track_valid <= 1'b1;
      track_row   <= request_row;
    end else if (request_valid && request_op[1]) begin
      track_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && req_valid) begin
      assert (!$isunknown({req_op, req_row}))
        else $error("ucm_bank: request with unknown operation or row");
    end
    if (rst_n && request_valid && request_op == OP_WRITE) begin
      assert (track_valid && track_row == request_row)
        else $error("ucm_bank: write of row %0d without a read of it since the last write", request_row);
      assert (!compare_read)
        else $error("ucm_bank: write in the cycle after a read, row register not loaded yet");
    end
  end

  // Probe against write. The port takes one request a cycle, so a write can
  // only meet a probe by taking its SRAM cycle or its response slot. Check
  // that every probe answers exactly three cycles after it was at the ports
  // and that no write or clear ever raises resp_valid.
  logic [1:0] probe_age;
  logic [1:0] store_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_age <= '0;
      store_age <= '0;
    end else begin
      probe_age <= {probe_age[0], req_valid && req_op == OP_PROBE};
      store_age <= {store_age[0], req_valid && req_op[1]};
      if (probe_age[1]) begin
        assert (compare_valid && !compare_read)
          else $error("ucm_bank: probe response not in its cycle");
      end
      if (store_age[1]) begin
        assert (!compare_valid)
          else $error("ucm_bank: write and probe in one SRAM cycle");
      end
    end
  end

endmodule
