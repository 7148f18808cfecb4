// Hand-made tile netlist with too many SLVT cells, for check_vt_mix.py and check_outline.py
module ucm_bank (clk);
  input clk;
  wire n0, n1;
  fakeram_256x128 u_memory (.clk(clk));
  INVx1_ASAP7_75t_SL u_0 (.A(clk), .Y(n0));
  INVx1_ASAP7_75t_SL u_1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R u_2 (.A(n1));
endmodule
