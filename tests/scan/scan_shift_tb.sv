// Scan shift bench: a pseudo-random stream into every scan_in, scan_out logged
`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs rest at zero, resets stay released
  tevel_ucm dut (
    .clk(clk), .rst_n(1'b1), .axil_clk(axil_clk), .axil_rst_n(1'b1),
    .req_tvalid(1'b0), .req_tready(), .req_tdata('0), .req_tkeep('0),
    .req_tlast(1'b0), .req_tuser('0),
    .res_tvalid(), .res_tready(1'b0), .res_tdata(),
    .s_axil_awvalid(1'b0), .s_axil_awready(), .s_axil_awaddr('0), .s_axil_awprot('0),
    .s_axil_wvalid(1'b0), .s_axil_wready(), .s_axil_wdata('0), .s_axil_wstrb('0),
    .s_axil_bvalid(), .s_axil_bready(1'b0), .s_axil_bresp(),
    .s_axil_arvalid(1'b0), .s_axil_arready(), .s_axil_araddr('0), .s_axil_arprot('0),
    .s_axil_rvalid(), .s_axil_rready(1'b0), .s_axil_rdata(), .s_axil_rresp(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks at the shift period, rising together
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) axil_clk = ~axil_clk;

  // One 31-bit LFSR (x^31 + x^28 + 1) a chain, each from its own seed
  logic [30:0] lfsr [CHAINS];

  initial begin
    int cycles;
    int log;
    string log_name;
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan shift: no +cycles");
    if (!$value$plusargs("log=%s", log_name))
      $fatal(1, "scan shift: no +log");
    log = $fopen(log_name, "w");
    if (log == 0)
      $fatal(1, "scan shift: can't write %s", log_name);
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;

    // Sample and drive in the low phase, halfway between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] next;
      for (int chain = 0; chain < CHAINS; chain++) begin
        next[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      $fdisplay(log, "%0d %b %b", cycle, scan_out, next);
      scan_in = next;
      #(PERIOD);
    end
    $fclose(log);
    $display("scan shift: %0d cycles logged", cycles);
    $finish;
  end
endmodule
