// Top with one tile and one register on the same clock net

module vcp_top (core_clk, enable, d, q, y);
 input core_clk;
 input enable;
 input d;
 output q;
 output y;

 vcp_tile u_tile_0 (.core_clk(core_clk), .enable(enable), .d(d), .q(q));
 SDFHx1_ASAP7_75t_L u_flop (.CLK(core_clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule
