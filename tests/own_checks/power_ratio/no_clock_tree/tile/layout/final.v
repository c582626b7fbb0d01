// Tile with one register behind a clock gate

module vcp_tile (core_clk, enable, d, q);
 input core_clk;
 input enable;
 input d;
 output q;
 wire gated_clk;

 ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L u_flop (.CLK(gated_clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule
