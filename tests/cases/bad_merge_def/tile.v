module ucm_bank (a,
    clk,
    y);
 input a;
 input clk;
 output y;

 wire n1;

 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk),
    .D(n1),
    .QN(y));
endmodule
