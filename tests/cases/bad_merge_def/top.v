module tevel_ucm (clk,
    in,
    out0,
    out1);
 input clk;
 input in;
 output out0;
 output out1;

 wire d;

 BUFx2_ASAP7_75t_R u_drv (.A(in),
    .Y(d));
 ucm_bank u_bank_d0 (.a(d),
    .clk(clk),
    .y(out0));
 ucm_bank u_bank_d8 (.a(d),
    .clk(clk),
    .y(out1));
endmodule
