// Self-checking testbench of the ucm_bank tile alone
`timescale 1ns/1ps

module ucm_bank_tb;

  localparam logic [1:0] OP_PROBE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;
  localparam int SIG_POOL = 12;
  localparam int ROW_POOL = 8;

  // Clock and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 1.0;

  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  wire scan_out;
  logic req_valid = 1'b0;
  logic [1:0] req_op = '0;
  logic [7:0] req_row = '0;
  logic [43:0] req_sig = '0;
  logic req_slot = 1'b0;
  logic [63:0] wr_entry = '0;
  wire resp_valid;
  wire resp_hit;
  wire resp_slot;
  wire [15:0] resp_category;
  wire [3:0] resp_flags;
  wire rb_valid;
  wire rb_hit;
  wire rb_hit_slot;
  wire [1:0] rb_used;
  wire [63:0] rb_entry;

  ucm_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_row(req_row),
    .req_sig(req_sig),
    .req_slot(req_slot),
    .wr_entry(wr_entry),
    .resp_valid(resp_valid),
    .resp_hit(resp_hit),
    .resp_slot(resp_slot),
    .resp_category(resp_category),
    .resp_flags(resp_flags),
    .rb_valid(rb_valid),
    .rb_hit(rb_hit),
    .rb_hit_slot(rb_hit_slot),
    .rb_used(rb_used),
    .rb_entry(rb_entry)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Run state
  int cycle = 0;
  int errors = 0;
  int seed = 1;
  int cycles_to_run = 20000;
  int probes = 0;
  int reads = 0;
  int writes = 0;
  int clears = 0;
  int resets = 0;
  int hits [2];
  int both_hits = 0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic finish_bench();
    $display("summary: %0d cycles, %0d probes, %0d reads, %0d writes, %0d clears, %0d resets, hits in slot 0 %0d, slot 1 %0d, both %0d",
             cycle, probes, reads, writes, clears, resets, hits[0], hits[1], both_hits);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      // End with $stop, not $fatal, so that the exit status is non-zero and
      // the simulator prints no message of its own after the verdict.
      $display("BENCH FAIL (%0d errors)", errors);
      $stop;
    end
  endtask

  task automatic fail(string message);
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    errors++;
    if (errors >= 8) finish_bench();
  endtask

  // Watchdog
  initial begin
    #(period_ns * 200000.0);
    fail("watchdog: run did not end");
    finish_bench();
  end

  // Table model and expected outputs. Slot e of expected holds what the
  // outputs must show in the cycles whose number is e modulo 4.
  logic [127:0] table_rows [256];
  logic [127:0] held_row;
  bit table_known [256];

  typedef struct packed {
    logic resp_valid;
    logic resp_hit;
    logic resp_slot;
    logic [15:0] resp_category;
    logic [3:0] resp_flags;
    logic rb_valid;
    logic rb_hit;
    logic rb_hit_slot;
    logic [1:0] rb_used;
    logic [63:0] rb_entry;
  } outputs_t;

  outputs_t expected [4];
  bit expected_known [4];

  function automatic outputs_t answer(logic [1:0] op, logic [127:0] row, logic [43:0] sig, logic slot);
    outputs_t o = '0;
    logic [63:0] entry0 = row[63:0];
    logic [63:0] entry1 = row[127:64];
    logic hit0 = entry0[60] && entry0[43:0] == sig;
    logic hit1 = entry1[60] && entry1[43:0] == sig;
    logic [63:0] winner = hit0 ? entry0 : entry1;
    o.resp_valid = 1'b1;
    if (hit0 || hit1) begin
      o.resp_hit = 1'b1;
      o.resp_slot = !hit0;
      o.resp_category = winner[59:44];
      o.resp_flags = winner[63:60];
    end
    if (op == OP_READ) begin
      o.rb_valid = 1'b1;
      o.rb_hit = hit0 || hit1;
      o.rb_hit_slot = !hit0 && hit1;
      o.rb_used = {entry1[60], entry0[60]};
      o.rb_entry = slot ? entry1 : entry0;
    end
    return o;
  endfunction

  function automatic string show(outputs_t o);
    return $sformatf("resp %b hit %b slot %b cat %04x flags %x, rb %b hit %b slot %b used %b entry %016x",
                     o.resp_valid, o.resp_hit, o.resp_slot, o.resp_category, o.resp_flags,
                     o.rb_valid, o.rb_hit, o.rb_hit_slot, o.rb_used, o.rb_entry);
  endfunction

  // Output check, every cycle before the inputs change
  task automatic check_outputs();
    outputs_t got;
    int e = cycle % 4;
    got.resp_valid = resp_valid;
    got.resp_hit = resp_hit;
    got.resp_slot = resp_slot;
    got.resp_category = resp_category;
    got.resp_flags = resp_flags;
    got.rb_valid = rb_valid;
    got.rb_hit = rb_hit;
    got.rb_hit_slot = rb_hit_slot;
    got.rb_used = rb_used;
    got.rb_entry = rb_entry;
    if (scan_out !== 1'b0) fail("scan_out not low");
    if (expected_known[e] && got !== expected[e]) begin
      fail($sformatf("outputs %s, expected %s", show(got), show(expected[e])));
    end
  endtask

  // Signatures and entries from small pools, so that rows often hold a
  // signature twice and probes often hit
  logic [43:0] sig_pool [SIG_POOL];
  logic [7:0] row_pool [ROW_POOL];

  function automatic logic [43:0] pick_sig();
    return sig_pool[next_random() % SIG_POOL];
  endfunction

  function automatic logic [7:0] pick_row();
    logic [31:0] r = next_random();
    return (r[3:0] == 4'd0) ? r[15:8] : row_pool[r[31:8] % ROW_POOL];
  endfunction

  function automatic logic [63:0] new_entry();
    logic [63:0] e;
    logic [31:0] r = next_random();
    e[43:0] = pick_sig();
    e[59:44] = 16'(next_random());
    e[63:60] = 4'(r[7:4]);
    e[60] = (r[2:0] != 3'd0);
    if (r[9:8] == 2'd0) e = '0;
    return e;
  endfunction

  // One request in this cycle, or none; the model follows it at once
  task automatic drive(bit valid, logic [1:0] op, logic [7:0] row, logic [43:0] sig, logic slot,
                       logic [63:0] entry);
    int e = (cycle + 3) % 4;
    req_valid = valid;
    req_op = op;
    req_row = row;
    req_sig = sig;
    req_slot = slot;
    wr_entry = entry;
    expected[e] = '0;
    expected_known[e] = 1'b1;
    if (!valid || !rst_n) return;
    case (op)
      OP_PROBE, OP_READ: begin
        if (!table_known[row]) begin
          expected_known[e] = 1'b0;
        end else begin
          expected[e] = answer(op, table_rows[row], sig, slot);
          if (expected[e].resp_hit) hits[expected[e].resp_slot]++;
          if (table_rows[row][60] && table_rows[row][124] && table_rows[row][43:0] == sig &&
              table_rows[row][107:64] == sig) both_hits++;
        end
        if (op == OP_READ) begin
          held_row = table_rows[row];
          reads++;
        end else begin
          probes++;
        end
      end
      OP_WRITE: begin
        table_rows[row] = slot ? {entry, held_row[63:0]} : {held_row[127:64], entry};
        writes++;
      end
      default: begin
        table_rows[row] = '0;
        table_known[row] = 1'b1;
        clears++;
      end
    endcase
  endtask

  // Idle inputs carry noise, with req_valid low
  task automatic drive_idle();
    drive(1'b0, 2'(next_random()), 8'(next_random()), pick_sig(), next_random() % 2,
          {next_random(), next_random()});
  endtask

  // A reset of rst_n lasting one or more cycles. A request is answered only
  // when rst_n is high in its own cycle and the next.
  task automatic set_reset(bit value);
    rst_n = value;
    if (!value) begin
      expected[(cycle + 2) % 4] = '0;
      expected[(cycle + 3) % 4] = '0;
    end
  endtask

  // Traffic
  int write_ready = -1;
  logic [7:0] write_row;
  int reset_left = 0;

  task automatic step();
    logic [31:0] r = next_random();
    logic [31:0] mix = next_random();
    @(negedge clk);
    cycle++;
    check_outputs();

    // Resets in mid-traffic
    if (reset_left > 0) begin
      reset_left--;
      set_reset(reset_left == 0);
    end else if (mix[11:0] < 12'd12) begin
      reset_left = 1 + int'(mix[14:12] % 3);
      resets++;
      set_reset(1'b0);
      write_ready = -1;
    end

    // Engine write of the row read, at least two cycles later
    if (write_ready >= 0 && cycle >= write_ready && r[2:0] < 3'd3) begin
      drive(1'b1, OP_WRITE, write_row, pick_sig(), r[3], new_entry());
      write_ready = -1;
      return;
    end

    case (r[7:4])
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6:
        drive(1'b1, OP_PROBE, pick_row(), pick_sig(), r[8], {next_random(), next_random()});
      4'd7, 4'd8: begin
        if (write_ready < 0) begin
          write_row = pick_row();
          drive(1'b1, OP_READ, write_row, pick_sig(), r[8], {next_random(), next_random()});
          if (rst_n) write_ready = cycle + 2 + int'(r[10:9]);
        end else begin
          drive(1'b1, OP_PROBE, pick_row(), pick_sig(), r[8], {next_random(), next_random()});
        end
      end
      4'd9: begin
        if (write_ready < 0 && r[11:9] == 3'd0) drive(1'b1, OP_CLEAR, pick_row(), pick_sig(), r[8], '1);
        else drive_idle();
      end
      default: drive_idle();
    endcase
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles_to_run));
    random_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    for (int k = 0; k < SIG_POOL; k++) sig_pool[k] = {12'(next_random()), next_random()};
    for (int k = 0; k < ROW_POOL; k++) row_pool[k] = 8'(next_random());
    for (int k = 0; k < 256; k++) table_known[k] = 1'b0;
    for (int k = 0; k < 4; k++) expected_known[k] = 1'b0;

    // Reset, then outputs are checked from the third cycle of it on
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      cycle++;
      drive_idle();
    end
    for (int k = 0; k < 4; k++) begin
      expected[k] = '0;
      expected_known[k] = 1'b1;
    end
    repeat (4) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_idle();
    end

    // Clear every row, with probes of cleared rows in between
    @(negedge clk);
    cycle++;
    check_outputs();
    rst_n = 1'b1;
    drive_idle();
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive(1'b1, OP_CLEAR, 8'(row), pick_sig(), 1'b0, '1);
      if (row % 16 == 15) begin
        @(negedge clk);
        cycle++;
        check_outputs();
        drive(1'b1, OP_PROBE, 8'(row), 44'd0, 1'b0, '0);
      end
    end

    // Fill the pool's rows through reads and writes, then random traffic
    for (int k = 0; k < 4 * ROW_POOL; k++) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      write_row = row_pool[k % ROW_POOL];
      drive(1'b1, OP_READ, write_row, pick_sig(), 1'b0, '0);
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_idle();
      @(negedge clk);
      cycle++;
      check_outputs();
      drive(1'b1, OP_WRITE, write_row, pick_sig(), 1'(k / ROW_POOL), new_entry());
    end
    while (cycle < cycles_to_run) step();
    repeat (4) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_idle();
    end
    if (hits[0] == 0 || hits[1] == 0 || both_hits == 0 || resets == 0) fail("traffic missed a hit case or a reset");
    finish_bench();
  end

endmodule
