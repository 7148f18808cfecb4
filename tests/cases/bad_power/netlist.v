module ucm_bank (clk,
    req_valid,
    resp_valid);
 input clk;
 input req_valid;
 output resp_valid;

 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;

 BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_L input1 (.A(req_valid),
    .Y(net1));
 HB1xp67_ASAP7_75t_R hold1 (.A(net1),
    .Y(net2));
 DFFHQNx1_ASAP7_75t_SL \request_valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net2),
    .QN(net3));
 INVx1_ASAP7_75t_L _1_ (.A(net3),
    .Y(net4));
 fakeram_256x128 \u_sram.u_memory  (.clk(clknet_0_clk),
    .ce_in(net4));
 BUFx2_ASAP7_75t_L output2 (.A(net4),
    .Y(resp_valid));
endmodule
