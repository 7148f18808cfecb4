// Reset synchronizer: asserts at once, releases on the second clock edge
module ucm_sync (
  input  logic clk,
  input  logic arst_n,
  output logic srst_n
);

  logic first;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first  <= 1'b0;
      srst_n <= 1'b0;
    end else begin
      first  <= 1'b1;
      srst_n <= first;
    end
  end

endmodule
