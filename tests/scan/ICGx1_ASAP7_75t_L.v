// Clock gate model for simulation, in place of the kit's LVT cell
`timescale 1ns/10ps
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  // The latch is open while CLK is low, so an enable that changes in the
  // high phase never cuts a pulse short.
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
