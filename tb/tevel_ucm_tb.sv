// Self-checking top-level testbench of tevel_ucm, driven by tests/cases
`timescale 1ns/1ps

module tevel_ucm_tb;

  localparam int MAX_STRINGS = 1024;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_COMMANDS = 1024;
  localparam int MAX_SEQUENCE = 8192;
  localparam int NO_GATE = -1;
  localparam int MOVE_MARGIN = 80;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_KEY_LO = 12'h010;
  localparam logic [11:0] ADDR_KEY_HI = 12'h014;
  localparam logic [11:0] ADDR_BUCKET = 12'h018;
  localparam logic [11:0] ADDR_DATA = 12'h01c;
  localparam logic [11:0] ADDR_RESULT = 12'h020;
  localparam logic [11:0] ADDR_ROW0 = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h55434d31;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  real period_ns = 1.0;

  logic req_tvalid = 1'b0;
  wire req_tready;
  logic [255:0] req_tdata = '0;
  logic [31:0] req_tkeep = '0;
  logic req_tlast = 1'b0;
  logic [15:0] req_tuser = '0;
  wire res_tvalid;
  logic res_tready = 1'b0;
  wire [63:0] res_tdata;

  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  tevel_ucm dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .req_tvalid(req_tvalid),
    .req_tready(req_tready),
    .req_tdata(req_tdata),
    .req_tkeep(req_tkeep),
    .req_tlast(req_tlast),
    .req_tuser(req_tuser),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generation: axil_clk toggles on every rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Case files
  logic [575:0] string_mem [MAX_STRINGS];
  logic [127:0] request_mem [MAX_REQUESTS];
  logic [415:0] command_mem [MAX_COMMANDS];
  logic [31:0] info_mem [32];
  string test_name = "random";
  string case_folder = "tests/cases";
  int seed = 1;
  string case_base;
  int n_requests;
  int n_commands;
  int loops;
  int pool;
  int ready_mode;

  // Run state
  int errors = 0;
  int sent_count = 0;
  int first_accepted = 0;
  int recv_count = 0;
  int dropped = 0;
  int cmd_done = 0;
  int traffic_start = 0;
  int last_progress = 0;
  bit abort_traffic = 1'b0;
  bit monitor_on = 1'b0;
  bit in_core_reset = 1'b1;
  bit axil_lock = 1'b0;
  bit branch_done [3];
  int seq_desc [MAX_SEQUENCE];
  int seq_first_cycle [MAX_SEQUENCE];
  int seq_last_cycle [MAX_SEQUENCE];
  int latency_of_class [4];
  int latency_count [4];
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic finish_bench();
    $display("summary: %0d requests sent, %0d results checked, %0d dropped by resets, %0d commands, %0d cycles",
             sent_count, recv_count - dropped, dropped, cmd_done, cycle);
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

  // Timing points: inputs change at the falling edge of clk, and outputs are
  // sampled a quarter period later, well before the next rising edge.
  task automatic clk_drive();
    @(negedge clk);
  endtask

  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic axil_drive();
    do @(negedge clk); while (axil_clk !== 1'b0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Watchdog
  localparam int CYCLE_LIMIT = 600000;

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT) begin
        fail("watchdog: run longer than the cycle limit");
        finish_bench();
      end
      if (cycle - last_progress > 30000) begin
        fail("watchdog: no result or command finished for 30000 cycles");
        finish_bench();
      end
    end
  end

  // AXI4-Lite master
  task automatic axil_acquire();
    while (axil_lock) @(negedge clk);
    axil_lock = 1'b1;
  endtask

  task automatic axil_write_order(input logic [11:0] addr, input logic [31:0] data,
                                  input logic [3:0] strb, input int order,
                                  output logic [1:0] resp);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    int guard = 0;
    int delay = 0;
    axil_acquire();
    axil_drive();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    forever begin
      settle();
      if (s_axil_awvalid && s_axil_awready === 1'b1) aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) w_done = 1'b1;
      axil_drive();
      if (aw_done) s_axil_awvalid = 1'b0;
      if (w_done) s_axil_wvalid = 1'b0;
      if (aw_done && w_done) break;
      delay++;
      if (delay >= 3 && !aw_done) s_axil_awvalid = 1'b1;
      if (delay >= 3 && !w_done) s_axil_wvalid = 1'b1;
      if (++guard > 5000) begin
        fail($sformatf("AXI write to %03x: address or data never accepted", addr));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        axil_lock = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
    guard = 0;
    forever begin
      settle();
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        resp = s_axil_bresp;
        break;
      end
      axil_drive();
      if (++guard > 5000) begin
        fail($sformatf("AXI write to %03x: no response", addr));
        resp = 2'bxx;
        break;
      end
    end
    axil_lock = 1'b0;
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data,
                            output logic [1:0] resp);
    axil_write_order(addr, data, 4'hf, 0, resp);
  endtask

  task automatic axil_write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axil_write(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("write of %08x to %03x answered %b, expected OKAY", data, addr, resp));
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data,
                           output logic [1:0] resp);
    int guard = 0;
    axil_acquire();
    axil_drive();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    forever begin
      settle();
      if (s_axil_arready === 1'b1) break;
      axil_drive();
      if (++guard > 5000) begin
        fail($sformatf("AXI read of %03x: address never accepted", addr));
        s_axil_arvalid = 1'b0;
        axil_lock = 1'b0;
        data = 'x;
        resp = 2'bxx;
        return;
      end
    end
    axil_drive();
    s_axil_arvalid = 1'b0;
    guard = 0;
    forever begin
      settle();
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        break;
      end
      axil_drive();
      if (++guard > 5000) begin
        fail($sformatf("AXI read of %03x: no data", addr));
        data = 'x;
        resp = 2'bxx;
        break;
      end
    end
    axil_lock = 1'b0;
  endtask

  task automatic axil_read_ok(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %03x answered %b, expected OKAY", addr, resp));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== expected_resp || data !== value) begin
      fail($sformatf("read of %03x gave %08x %b, expected %08x %b", addr, data, resp, value, expected_resp));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb,
                              input logic [1:0] expected_resp);
    logic [1:0] resp;
    axil_write_order(addr, value, strb, 0, resp);
    if (resp !== expected_resp) begin
      fail($sformatf("write of %08x to %03x (strobes %b) answered %b, expected %b", value, addr, strb, resp, expected_resp));
    end
  endtask

  // Polls STATUS until busy and ready match; returns the last STATUS
  task automatic wait_status(input bit want_ready, input int limit, output logic [31:0] status);
    int start = cycle;
    forever begin
      axil_read_ok(ADDR_STATUS, status);
      if (status[0] === 1'b0 && (!want_ready || status[1] === 1'b1)) break;
      if (cycle - start > limit) begin
        fail($sformatf("STATUS %08x: still busy or not ready after %0d cycles", status, limit));
        break;
      end
    end
  endtask

  // Commands
  function automatic int cmd_gate(int c);
    logic [31:0] gate = command_mem[c][223:192];
    return (gate == 32'hffff_ffff) ? NO_GATE : int'(gate);
  endfunction

  function automatic bit cmd_prefill(int c);
    return command_mem[c][264];
  endfunction

  task automatic command_registers(int c);
    logic [415:0] w = command_mem[c];
    axil_write_ok(ADDR_KEY_LO, w[31:0]);
    axil_write_ok(ADDR_KEY_HI, w[63:32]);
    axil_write_ok(ADDR_BUCKET, w[95:64]);
    axil_write_ok(ADDR_DATA, w[127:96]);
  endtask

  // The bench runs one command at a time and waits for each to end, so the
  // engine is idle when the next COMMAND is written.
  task automatic command_start(int c);
    logic [1:0] resp;
    command_registers(c);
    axil_write(ADDR_COMMAND, command_mem[c][159:128], resp);
    if (resp !== OKAY) fail($sformatf("command %0d: COMMAND write answered %b", c, resp));
  endtask

  // Checks the outcome of command c once busy has fallen
  task automatic command_check(int c, bit in_traffic);
    logic [415:0] w = command_mem[c];
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] word;
    logic [127:0] row;
    int start;
    wait_status(1'b1, 20000, status);
    axil_read_ok(ADDR_RESULT, result);
    if (w[266] ? (result[3:0] !== w[227:224]) : (result !== w[255:224])) begin
      fail($sformatf("command %0d (op %0d, key %011x, bucket %03x): RESULT %08x, expected %08x",
                     c, w[129:128], w[43:0], w[75:64], result, w[255:224]));
    end
    if (w[129:128] == 2'd2) begin
      for (int k = 0; k < 4; k++) begin
        axil_read_ok(ADDR_ROW0 + 12'(4 * k), word);
        row[32*k +: 32] = word;
      end
      if (row !== w[415:288]) fail($sformatf("command %0d: row %032x, expected %032x", c, row, w[415:288]));
    end

    // A drained stash entry is cleared some cycles after its move
    start = cycle;
    while (status[4:2] !== w[258:256]) begin
      if (cycle - start > 400) begin
        fail($sformatf("command %0d: STATUS stash count %0d, expected %0d", c, status[4:2], w[258:256]));
        break;
      end
      axil_read_ok(ADDR_STATUS, status);
    end
    if (in_traffic) wait_cycles(MOVE_MARGIN);
    last_progress = cycle;
  endtask

  // Commands first to last, one after another. The next command's registers
  // are written while the engine is busy with the current one, which they
  // must not disturb.
  task automatic command_sequence(int first, int last);
    logic [1:0] resp;
    if (first >= last) return;
    command_registers(first);
    for (int c = first; c < last; c++) begin
      axil_write(ADDR_COMMAND, command_mem[c][159:128], resp);
      if (resp !== OKAY) fail($sformatf("command %0d: COMMAND write answered %b", c, resp));
      if (c + 1 < last) command_registers(c + 1);
      command_check(c, 1'b0);
      cmd_done = c + 1;
    end
  endtask

  task automatic command_run(int c, bit in_traffic);
    command_start(c);
    command_check(c, in_traffic);
    cmd_done = c + 1;
  endtask

  // Request driver
  task automatic send_request(int index);
    logic [127:0] d = request_mem[index];
    logic [575:0] host = string_mem[d[57:48]];
    logic [575:0] path = string_mem[d[67:58]];
    int last = int'(d[70:68]);
    int beats = (last < 3) ? last + 1 : 4;
    int gap = int'(d[74:71]);
    int seq = sent_count;
    logic [15:0] tag = seq[15:0];
    logic [575:0] field;

    // Gates and isolation
    while (!abort_traffic && cmd_done < n_commands && cmd_gate(cmd_done) != NO_GATE &&
           cmd_gate(cmd_done) <= index) begin
      clk_drive();
      req_tvalid = 1'b0;
    end
    if (d[76]) begin
      while (!abort_traffic && recv_count < sent_count) begin
        clk_drive();
        req_tvalid = 1'b0;
      end
      repeat (24) begin
        clk_drive();
        req_tvalid = 1'b0;
      end
    end
    repeat (gap) begin
      clk_drive();
      req_tvalid = 1'b0;
    end

    for (int b = 0; b < beats; b++) begin
      if (ready_mode[1] && b > 0 && next_random()[2:0] == 3'd0) begin
        clk_drive();
        req_tvalid = 1'b0;
      end
      clk_drive();
      if (abort_traffic) begin
        req_tvalid = 1'b0;
        return;
      end
      field = (b < 2) ? host : path;
      req_tvalid = 1'b1;
      req_tdata = field[64 + 256 * (b % 2) +: 256];
      req_tkeep = field[32 * (b % 2) +: 32];
      req_tlast = (b == last);
      req_tuser = (b == 0) ? tag : ~tag ^ 16'(b);
      settle();
      while (req_tready !== 1'b1) begin
        clk_drive();
        if (abort_traffic) begin
          req_tvalid = 1'b0;
          return;
        end
        settle();
      end
      if (b == 0) begin
        seq_first_cycle[seq] = cycle + 1;
        first_accepted = seq + 1;
      end
    end
    seq_desc[seq] = index;
    seq_last_cycle[seq] = cycle + 1;
    sent_count = seq + 1;
  endtask

  task automatic drive_range(int first, int last, int repeats);
    for (int l = 0; l < repeats; l++) begin
      for (int i = first; i < last; i++) begin
        if (abort_traffic) break;
        send_request(i);
      end
    end
    clk_drive();
    req_tvalid = 1'b0;
    req_tlast = 1'b0;
  endtask

  task automatic wait_results(int limit);
    int start = cycle;
    while (recv_count < sent_count) begin
      clk_drive();
      if (cycle - start > limit) begin
        fail($sformatf("%0d results missing after %0d cycles", sent_count - recv_count, limit));
        break;
      end
    end
  endtask

  // Result monitor
  function automatic string describe(logic [63:0] r);
    return $sformatf("tag %04x cat %04x kind %0d labels %0d depth %0d stash %0d err %0d total %0d seg %0d flags %x top %0d",
                     r[15:0], r[31:16], r[33:32], r[39:34], r[42:40], r[43], r[47:44], r[53:48],
                     r[56:54], r[60:57], r[63:61]);
  endfunction

  task automatic check_result(logic [63:0] got, int visible_cycle);
    int seq = recv_count;
    int index;
    logic [127:0] d;
    logic [63:0] exp0;
    logic [63:0] exp1;
    logic [63:0] mask;
    int latency;
    int klass;
    if (recv_count >= sent_count) begin
      fail($sformatf("result with no request outstanding: %016x (%s)", got, describe(got)));
      return;
    end
    index = seq_desc[seq];
    d = request_mem[index];
    exp0 = {d[47:0], seq[15:0]};
    exp1 = d[79] ? {d[127:80], seq[15:0]} : exp0;
    mask = d[75] ? ~(64'd1 << 43) : ~64'd0;
    if ((got & mask) !== (exp0 & mask) && (got & mask) !== (exp1 & mask)) begin
      fail($sformatf("request %0d (case %0d): got %016x (%s), expected %016x (%s)%s", seq, index, got,
                     describe(got), exp0, describe(exp0),
                     (exp1 != exp0) ? $sformatf(" or %016x", exp1) : ""));
    end
    if (d[76] || d[78:77] != 2'd0) begin
      latency = visible_cycle - seq_last_cycle[seq];
      klass = int'(d[78:77]);
      if (latency_count[klass] == 0) latency_of_class[klass] = latency;
      else if (latency != latency_of_class[klass]) begin
        fail($sformatf("request %0d (case %0d): latency %0d cycles, class %0d has %0d", seq, index,
                       latency, klass, latency_of_class[klass]));
      end
      latency_count[klass]++;
    end
    recv_count++;
    last_progress = cycle;
  endtask

  function automatic bit ready_policy();
    logic [31:0] r;
    if (!ready_mode[0]) return 1'b1;
    r = next_random();
    // Long stalls now and then, else about half the cycles
    if ((cycle % 512) < 40) return 1'b0;
    return r[0] | (r[3:1] == 3'd0);
  endfunction

  bit holding = 1'b0;
  logic [63:0] held;
  int visible = -1;

  initial begin
    forever begin
      clk_drive();
      res_tready = ready_policy();
      settle();
      if (!monitor_on || in_core_reset) begin
        holding = 1'b0;
        visible = -1;
        continue;
      end
      if (res_tvalid === 1'b1) begin
        if (holding && res_tdata !== held) begin
          fail($sformatf("res_tdata changed from %016x to %016x while res_tready was low", held, res_tdata));
        end
        if (visible < 0) visible = cycle;
        if (res_tready) begin
          check_result(res_tdata, visible);
          holding = 1'b0;
          visible = -1;
        end else begin
          holding = 1'b1;
          held = res_tdata;
        end
      end else begin
        if (res_tvalid !== 1'b0) fail("res_tvalid unknown");
        if (holding) fail("res_tvalid fell before the result was taken");
        holding = 1'b0;
        visible = -1;
      end
    end
  end

  // Resets
  // Both resets fall before the first clock edge, so that flops with an
  // asynchronous reset see an edge whatever their power-up state.
  task automatic start_from_reset();
    int release_cycle;
    #(period_ns * 0.1);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    in_core_reset = 1'b1;
    wait_cycles(12);
    settle();
    if (req_tready !== 1'b0) fail("req_tready not low in reset");
    if (res_tvalid !== 1'b0) fail("res_tvalid not low in reset");
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
      fail("AXI4-Lite ready high in reset");
    end
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    in_core_reset = 1'b0;
    monitor_on = 1'b1;
    release_cycle = cycle;
    check_table_clear(release_cycle);
  endtask

  // While the tables are cleared no request is taken
  task automatic check_table_clear(int release_cycle);
    logic [31:0] status;
    branch_done = '{default: 1'b0};
    fork
      begin
        while (cycle < release_cycle + 256) begin
          clk_drive();
          settle();
          if (req_tready !== 1'b0) begin
            fail($sformatf("req_tready high %0d cycles after reset, during the table clear", cycle - release_cycle));
            break;
          end
        end
        branch_done[0] = 1'b1;
      end
      begin
        expect_write(ADDR_COMMAND, 32'h0, 4'hf, SLVERR);
        axil_read_ok(ADDR_STATUS, status);
        if (status[1] !== 1'b0) fail($sformatf("STATUS %08x shows ready during the table clear", status));
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
    wait_status(1'b1, 2000, status);
  endtask

  task automatic core_reset(int hold);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    abort_traffic = 1'b1;
    // Results in the synchronizer's two cycles are still checked
    wait_cycles(4);
    in_core_reset = 1'b1;
    dropped += sent_count - recv_count;
    $display("core reset at cycle %0d: %0d requests in flight dropped", cycle, sent_count - recv_count);
    recv_count = sent_count;
    repeat (hold) begin
      clk_drive();
      settle();
      if (req_tready !== 1'b0) fail("req_tready high while rst_n is asserted");
      if (res_tvalid !== 1'b0) fail("res_tvalid high while rst_n is asserted");
    end
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    abort_traffic = 1'b0;
    in_core_reset = 1'b0;
  endtask

  task automatic register_reset(int hold);
    @(posedge axil_clk);
    #(period_ns * 0.3);
    axil_rst_n = 1'b0;
    wait_cycles(6);
    repeat (hold) begin
      clk_drive();
      settle();
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
        fail("AXI4-Lite ready high while axil_rst_n is asserted");
      end
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) fail("AXI4-Lite response valid while axil_rst_n is asserted");
    end
    @(posedge axil_clk);
    #(period_ns * 0.3);
    axil_rst_n = 1'b1;
  endtask

  // Runs
  task automatic register_checks();
    logic [31:0] data;
    logic [1:0] resp;
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(12'h00c, 32'h0, SLVERR);
    expect_read(12'h024, 32'h0, SLVERR);
    expect_read(12'h040, 32'h0, SLVERR);
    expect_read(12'hffc, 32'h0, SLVERR);
    expect_write(12'h00c, 32'h1, 4'hf, SLVERR);
    expect_write(ADDR_ID, 32'h1, 4'hf, SLVERR);
    expect_write(ADDR_STATUS, 32'h1, 4'hf, SLVERR);
    expect_write(ADDR_RESULT, 32'h1, 4'hf, SLVERR);
    expect_write(ADDR_ROW0 + 12'h8, 32'h1, 4'hf, SLVERR);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_write(ADDR_KEY_LO, 32'h1234_5678, 4'hf, OKAY);
    expect_read(ADDR_KEY_LO, 32'h1234_5678, OKAY);
    expect_write(ADDR_KEY_LO, 32'hffff_ffff, 4'h3, SLVERR);
    expect_write(ADDR_KEY_LO, 32'hffff_ffff, 4'h0, SLVERR);
    expect_read(ADDR_KEY_LO, 32'h1234_5678, OKAY);
    axil_write_order(ADDR_KEY_HI, 32'h0000_0abc, 4'hf, 1, resp);
    if (resp !== OKAY) fail("write with address first answered an error");
    expect_read(ADDR_KEY_HI, 32'h0000_0abc, OKAY);
    axil_write_order(ADDR_BUCKET, 32'h0000_05a5, 4'hf, 2, resp);
    if (resp !== OKAY) fail("write with data first answered an error");
    expect_read(ADDR_BUCKET, 32'h0000_05a5, OKAY);
    expect_write(ADDR_DATA, 32'h000f_ffff, 4'hf, OKAY);
    expect_read(ADDR_DATA, 32'h000f_ffff, OKAY);

    // Bits outside the fields, inexact addresses, COMMAND reads and operation 3
    expect_write(ADDR_KEY_HI, 32'hffff_ffff, 4'hf, OKAY);
    expect_read(ADDR_KEY_HI, 32'h0000_0fff, OKAY);
    expect_write(ADDR_BUCKET, 32'hffff_f000, 4'hf, OKAY);
    expect_read(ADDR_BUCKET, 32'h0000_0000, OKAY);
    expect_write(ADDR_DATA, 32'hfff0_0000, 4'hf, OKAY);
    expect_read(ADDR_DATA, 32'h0000_0000, OKAY);
    expect_read(12'h011, 32'h0, SLVERR);
    expect_write(12'h012, 32'h1, 4'hf, SLVERR);
    expect_read(ADDR_KEY_LO, 32'h1234_5678, OKAY);
    expect_read(ADDR_COMMAND, 32'h0, OKAY);
    expect_write(ADDR_COMMAND, 32'h3, 4'hf, SLVERR);

    // Partial strobes change no register and start no command
    expect_write(ADDR_KEY_HI, 32'h0000_0123, 4'hf, OKAY);
    expect_write(ADDR_BUCKET, 32'h0000_0456, 4'hf, OKAY);
    expect_write(ADDR_DATA, 32'h0007_89ab, 4'hf, OKAY);
    expect_write(ADDR_KEY_HI, 32'h0000_0fff, 4'he, SLVERR);
    expect_write(ADDR_BUCKET, 32'h0000_0fff, 4'h7, SLVERR);
    expect_write(ADDR_DATA, 32'h000f_ffff, 4'hb, SLVERR);
    expect_write(ADDR_COMMAND, 32'h0, 4'h1, SLVERR);
    expect_read(ADDR_KEY_HI, 32'h0000_0123, OKAY);
    expect_read(ADDR_BUCKET, 32'h0000_0456, OKAY);
    expect_read(ADDR_DATA, 32'h0007_89ab, OKAY);
    expect_read(ADDR_RESULT, 32'h0, OKAY);
    axil_read_ok(ADDR_STATUS, data);
    if (data[4:0] !== 5'b00010) fail($sformatf("STATUS %08x after reset, expected ready and idle", data));
  endtask

  // The first command is written a second time while busy, as a delete
  task automatic busy_command_check();
    logic [1:0] resp;
    command_start(0);
    axil_write(ADDR_COMMAND, 32'h1, resp);
    if (resp !== SLVERR) fail($sformatf("COMMAND write while busy answered %b, expected SLVERR", resp));
    command_check(0, 1'b0);
    cmd_done = 1;
  endtask

  task automatic run_commands();
    for (int c = 0; c < n_commands; c++) begin
      logic [415:0] w = command_mem[c];
      if (cmd_prefill(c)) continue;
      if (w[265]) begin
        while (cycle < traffic_start + int'(w[191:160])) clk_drive();
      end else begin
        while (first_accepted <= int'(w[191:160]) && !abort_traffic) clk_drive();
      end
      command_run(c, 1'b1);
    end
  endtask

  task automatic run_generic();
    int c = 0;
    int first;
    if (test_name == "errors") begin
      register_checks();
      busy_command_check();
      c = 1;
    end
    first = c;
    while (c < n_commands && cmd_prefill(c)) c++;
    command_sequence(first, c);
    traffic_start = cycle;
    branch_done = '{default: 1'b0};
    fork
      begin
        if (loops > 1) begin
          drive_range(0, pool, loops);
          drive_range(pool, n_requests, 1);
        end else begin
          drive_range(0, n_requests, 1);
        end
        branch_done[0] = 1'b1;
      end
      begin
        run_commands();
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
    wait_results(20000);
    if (test_name == "workload") workload_figures();
    for (int k = 0; k < 4; k++) begin
      if (latency_count[k] > 0) begin
        $display("latency class %0d: %0d lookups, each %0d cycles from last beat to result", k,
                 latency_count[k], latency_of_class[k]);
      end
    end
  endtask

  // Cycles per request between the first beats of two requests
  function automatic real request_rate(int first, int last);
    return real'(seq_first_cycle[last] - seq_first_cycle[first]) / real'(last - first);
  endfunction

  // Requests of one pass each come every four cycles, and a name that takes
  // more passes holds the stream for one slot a pass.
  task automatic workload_figures();
    int main_end = pool * loops;
    int offset = main_end - pool;
    int rep_end = offset + info_mem[8];
    int two_end = offset + info_mem[9];
    int three_end = offset + info_mem[10];
    real main_rate = request_rate(64, main_end - 1);
    real rep_rate = request_rate(main_end + 32, rep_end - 1);
    real two_rate = request_rate(rep_end + 16, two_end - 1);
    real three_rate = request_rate(two_end + 16, three_end - 1);
    $display("repeated hostname: %0.2f cycles per request", rep_rate);
    $display("names of two passes: %0.2f cycles per request", two_rate);
    $display("names of three passes: %0.2f cycles per request", three_rate);
    $display("FIGURE cycles_per_request %0.2f", main_rate);
    if (main_rate > 4.0) fail($sformatf("workload: %0.2f cycles per request, above 4.0", main_rate));
    if (rep_rate > 4.0) fail($sformatf("repeated hostname: %0.2f cycles per request, above 4.0", rep_rate));
    if (two_rate > 8.0) fail($sformatf("names of two passes: %0.2f cycles per request, above 8.0", two_rate));
    if (three_rate > 12.0) fail($sformatf("names of three passes: %0.2f cycles per request, above 12.0", three_rate));
  endtask

  // Reset run: core reset in mid-traffic, core reset in mid-command, register
  // reset in mid-command and in mid-transfer, each followed by an access in
  // the first cycle after it ends.
  task automatic run_reset();
    int a = info_mem[8];
    int b = info_mem[9];
    int c = info_mem[10];
    int r0 = info_mem[11];
    int r1 = info_mem[12];
    int r2 = info_mem[13];
    int at_request = info_mem[14];
    int gate = info_mem[15];
    int d = info_mem[16];
    int probe_both = info_mem[17];
    logic [31:0] status;
    bit aw_done;
    bit w_done;

    // Core reset in mid-traffic
    command_sequence(0, a);
    branch_done = '{default: 1'b0};
    fork
      begin
        drive_range(0, r0, 1);
        branch_done[0] = 1'b1;
      end
      begin
        while (first_accepted <= at_request) clk_drive();
        core_reset(6);
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
    after_core_reset(r0, command_mem[a - 1][31:0]);

    // Core reset in mid-command
    command_sequence(a, b);
    branch_done = '{default: 1'b0};
    fork
      begin
        drive_range(r0 + 1, r1, 1);
        branch_done[0] = 1'b1;
      end
      begin
        command_start(b);
        wait_cycles(150);
        axil_read_ok(ADDR_STATUS, status);
        if (status[0] !== 1'b1) fail($sformatf("STATUS %08x: long insert not busy after 150 cycles", status));
        core_reset(6);
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
    after_core_reset(r1, command_mem[b][31:0]);
    command_check(b, 1'b0);
    cmd_done = b + 1;

    // Register reset in mid-command, with traffic running on
    command_sequence(b + 1, c);
    branch_done = '{default: 1'b0};
    fork
      begin
        drive_range(r1 + 1, r2, 1);
        branch_done[0] = 1'b1;
      end
      begin
        command_start(c);
        wait_cycles(100);
        register_reset(4);
        expect_read(ADDR_ID, ID_VALUE, OKAY);
        expect_read(ADDR_KEY_LO, 32'h0, OKAY);
        expect_read(ADDR_RESULT, 32'h0, OKAY);
        axil_read_ok(ADDR_STATUS, status);
        if (status[0] !== 1'b1) fail($sformatf("STATUS %08x after register reset: command not shown busy", status));
        expect_write(ADDR_COMMAND, 32'h1, 4'hf, SLVERR);
        command_check(c, 1'b1);
        cmd_done = c + 1;
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
    if (gate > r2) fail("reset case gate beyond its traffic");

    // Register reset with a write response pending
    axil_acquire();
    s_axil_bready = 1'b0;
    axil_drive();
    s_axil_awaddr = ADDR_KEY_LO;
    s_axil_wdata = 32'habcd;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    for (int k = 0; k < 50 && (s_axil_awvalid || s_axil_wvalid); k++) begin
      settle();
      aw_done = s_axil_awvalid && s_axil_awready === 1'b1;
      w_done = s_axil_wvalid && s_axil_wready === 1'b1;
      axil_drive();
      if (aw_done) s_axil_awvalid = 1'b0;
      if (w_done) s_axil_wvalid = 1'b0;
    end
    for (int k = 0; k < 20; k++) begin
      settle();
      if (s_axil_bvalid === 1'b1) break;
      axil_drive();
    end
    if (s_axil_bvalid !== 1'b1) fail("write response not pending before the register reset");
    axil_lock = 1'b0;
    register_reset(4);
    s_axil_bready = 1'b1;
    expect_write(ADDR_KEY_LO, 32'h1234, 4'hf, OKAY);
    expect_read(ADDR_RESULT, 32'h0, OKAY);
    expect_read(ADDR_ROW0, 32'h0, OKAY);
    expect_read(ADDR_KEY_LO, 32'h1234, OKAY);
    command_sequence(c + 1, d);
    wait_results(20000);

    // Both resets during an insert: no command is left and RESULT is 0
    command_start(d);
    wait_cycles(3);
    both_reset(6);
    branch_done = '{default: 1'b0};
    fork
      begin
        send_request(probe_both);
        clk_drive();
        req_tvalid = 1'b0;
        branch_done[0] = 1'b1;
      end
      begin
        axil_read_ok(ADDR_STATUS, status);
        if (status[1:0] !== 2'b00) fail($sformatf("STATUS %08x right after both resets, expected not ready and idle", status));
        expect_read(ADDR_RESULT, 32'h0, OKAY);
        branch_done[1] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1]);
    command_check(d, 1'b0);
    command_sequence(d + 1, d + 2);
    wait_results(2000);

    // Both resets for the shortest time allowed, after an odd number of
    // commands, leave the handshake without an edge
    @(posedge axil_clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (2) @(posedge axil_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_status(1'b1, 2000, status);
    for (int k = 0; k < 20; k++) begin
      axil_read_ok(ADDR_STATUS, status);
      if (status[0] !== 1'b0) fail($sformatf("STATUS %08x: a command started after a short reset of both domains", status));
    end
    expect_read(ADDR_RESULT, 32'h0, OKAY);
    command_sequence(d + 2, n_commands);
    wait_results(20000);

    // Staggered resets after an odd number of commands. rst_n is released
    // in the cycle that axil_rst_n falls, so the core leaves its reset
    // before the cleared request toggle reaches it. Then the reverse order.
    staggered_reset(1'b1);
    after_staggered_reset(probe_both);
    staggered_reset(1'b0);
    after_staggered_reset(probe_both);
  endtask

  task automatic staggered_reset(bit core_first);
    @(posedge axil_clk);
    #(period_ns * 0.3);
    if (core_first) rst_n = 1'b0;
    else axil_rst_n = 1'b0;
    in_core_reset = 1'b1;
    repeat (3) @(posedge axil_clk);
    #(period_ns * 0.3);
    if (core_first) axil_rst_n = 1'b0;
    else rst_n = 1'b0;
    #(period_ns * 0.1);
    if (core_first) rst_n = 1'b1;
    else axil_rst_n = 1'b1;
    in_core_reset = core_first;
    repeat (3) @(posedge axil_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    in_core_reset = 1'b0;
  endtask

  task automatic after_staggered_reset(int probe);
    logic [31:0] status;
    send_request(probe);
    clk_drive();
    req_tvalid = 1'b0;
    wait_status(1'b1, 2000, status);
    for (int k = 0; k < 200; k++) begin
      axil_read_ok(ADDR_STATUS, status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("STATUS %08x: a command started after staggered resets", status));
        break;
      end
    end
    expect_read(ADDR_RESULT, 32'h0, OKAY);
    wait_results(2000);
  endtask

  task automatic both_reset(int hold);
    @(posedge axil_clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    abort_traffic = 1'b1;
    wait_cycles(4);
    in_core_reset = 1'b1;
    dropped += sent_count - recv_count;
    recv_count = sent_count;
    repeat (hold) begin
      clk_drive();
      settle();
      if (req_tready !== 1'b0 || res_tvalid !== 1'b0) fail("stream handshake high while both resets are asserted");
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
        fail("AXI4-Lite ready high while both resets are asserted");
      end
    end
    @(posedge axil_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    abort_traffic = 1'b0;
    in_core_reset = 1'b0;
  endtask

  // After a core reset: a request and a register access in the first cycle
  task automatic after_core_reset(int probe, logic [31:0] key_lo);
    int release_cycle = cycle;
    logic [31:0] status;
    branch_done = '{default: 1'b0};
    fork
      begin
        send_request(probe);
        clk_drive();
        req_tvalid = 1'b0;
        branch_done[0] = 1'b1;
      end
      begin
        expect_write(ADDR_COMMAND, 32'h0, 4'hf, SLVERR);
        axil_read_ok(ADDR_STATUS, status);
        if (status[1] !== 1'b0) fail($sformatf("STATUS %08x shows ready right after a core reset", status));
        expect_read(ADDR_KEY_LO, key_lo, OKAY);
        branch_done[1] = 1'b1;
      end
      begin
        while (cycle < release_cycle + 256) begin
          clk_drive();
          settle();
          if (req_tready !== 1'b0) begin
            fail($sformatf("req_tready high %0d cycles after a core reset", cycle - release_cycle));
            break;
          end
        end
        branch_done[2] = 1'b1;
      end
    join_none
    wait (branch_done[0] && branch_done[1] && branch_done[2]);
    wait_status(1'b1, 2000, status);
    if (status[4:2] !== 3'd0) fail($sformatf("STATUS %08x: stash not empty after a core reset", status));
    wait_results(2000);
  endtask

  task automatic load_cases();
    for (int i = 0; i < 32; i++) info_mem[i] = '0;
    $readmemh({case_base, ".info.hex"}, info_mem);
    $readmemh({case_base, ".str.hex"}, string_mem, 0, info_mem[0] - 1);
    $readmemh({case_base, ".req.hex"}, request_mem, 0, info_mem[1] - 1);
    $readmemh({case_base, ".cmd.hex"}, command_mem, 0, info_mem[2] - 1);
    n_requests = info_mem[1];
    n_commands = info_mem[2];
    loops = info_mem[3];
    pool = info_mem[4];
    ready_mode = info_mem[5];
    if (n_requests == 0 || info_mem[0] == 0) begin
      fail({"no cases read from ", case_base});
      finish_bench();
    end
    $display("run %s: %0d requests, %0d commands from %s", test_name, n_requests, n_commands, case_base);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    random_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    case_base = (test_name == "random") ? $sformatf("%s/random_%0d", case_folder, seed)
                                        : {case_folder, "/", test_name};
    load_cases();
    start_from_reset();
    if (test_name == "reset") run_reset();
    else run_generic();
    finish_bench();
  end

endmodule
