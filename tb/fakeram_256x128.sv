// Simulation model of the kit's 256x128 SRAM macro for the project's testbenches
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // A write replaces the row, and the output then shows the old row. The
  // output is unknown after a cycle without enable, so a stale read shows up.
  // An unknown enable, write enable or address with a possible write spoils
  // every row, as the macro gives no guarantee there.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      rd_out <= 'x;
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
