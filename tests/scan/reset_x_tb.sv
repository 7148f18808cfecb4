// Reset bench: control outputs of the top must be known after each reset
`timescale 1ns/1ps
module reset_x_tb;
  localparam int CHECK_CYCLES = 300;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n;
  logic axil_rst_n;

  logic        s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_bready = 1'b1;
  logic        s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rready = 1'b1;

  wire req_tready, res_tvalid;
  wire s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  wire [1:0] s_axil_bresp, s_axil_rresp;

  tevel_ucm dut (
    .clk(clk), .rst_n(rst_n), .axil_clk(axil_clk), .axil_rst_n(axil_rst_n),
    .req_tvalid(1'b0), .req_tready(req_tready), .req_tdata('0), .req_tkeep('0),
    .req_tlast(1'b0), .req_tuser('0),
    .res_tvalid(res_tvalid), .res_tready(1'b1), .res_tdata(),
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awprot('0),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(4'hf),
    .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready), .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr), .s_axil_arprot('0),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready), .s_axil_rdata(),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // Functional mode clocks, axil_clk rising on every other edge of clk
  always #0.5 clk = ~clk;
  always #1.0 axil_clk = ~axil_clk;

  // Unknown control outputs, counted in the low phase of clk
  string phase = "";
  bit checking = 1'b0;
  int checked [string];
  int unknown [string];
  int responses [string];

  always @(negedge clk) begin
    if (checking) begin
      string bad;
      bad = "";
      if ($isunknown(req_tready)) bad = {bad, " req_tready"};
      if ($isunknown(res_tvalid)) bad = {bad, " res_tvalid"};
      if ($isunknown(s_axil_awready)) bad = {bad, " s_axil_awready"};
      if ($isunknown(s_axil_wready)) bad = {bad, " s_axil_wready"};
      if ($isunknown(s_axil_bvalid)) bad = {bad, " s_axil_bvalid"};
      if ($isunknown(s_axil_arready)) bad = {bad, " s_axil_arready"};
      if ($isunknown(s_axil_rvalid)) bad = {bad, " s_axil_rvalid"};
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) bad = {bad, " s_axil_bresp"};
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp)) bad = {bad, " s_axil_rresp"};
      checked[phase]++;
      if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
        responses[phase]++;
      if (bad != "") begin
        if (unknown[phase] < 5)
          $display("reset check: %s at %0.1f ns unknown:%s", phase, $realtime, bad);
        unknown[phase]++;
      end
    end
  end

  // Resets are held for exactly two cycles of axil_clk, the minimum
  task automatic pulse(input bit core, input bit axil);
    if (core) rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    #4.0;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  // A write of KEY_LO and a read of ID, so that bresp and rresp are seen
  task automatic axil_traffic();
    @(negedge axil_clk);
    s_axil_awaddr = 12'h010;
    s_axil_wdata = 32'h0000_1234;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (4) @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    repeat (4) @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
  endtask

  task automatic run_phase(input string name, input bit core, input bit axil);
    phase = name;
    checked[name] = 0;
    unknown[name] = 0;
    responses[name] = 0;
    pulse(core, axil);
    s_axil_rready = 1'b1;
    checking = 1'b1;
    axil_traffic();
    repeat (CHECK_CYCLES) @(negedge clk);
  endtask

  initial begin
    // The first reset falls just after time zero, so that the design's own
    // assertions never see the unknown state ahead of it.
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    #0.1;
    run_phase("both", 1'b1, 1'b1);

    // A read left waiting on rready when each reset alone comes
    s_axil_rready = 1'b0;
    s_axil_arvalid = 1'b1;
    repeat (4) @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
    #0.1;
    run_phase("rst_n alone", 1'b1, 1'b0);

    s_axil_rready = 1'b0;
    s_axil_arvalid = 1'b1;
    repeat (4) @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
    #0.1;
    run_phase("axil_rst_n alone", 1'b0, 1'b1);

    foreach (checked[name])
      $display("reset check: phase %s: %0d cycles checked, %0d with an unknown output, %0d with a response",
               name, checked[name], unknown[name], responses[name]);
    foreach (unknown[name])
      if (unknown[name] != 0)
        $error("reset check: unknown control outputs after %s", name);
    $finish;
  end
endmodule
