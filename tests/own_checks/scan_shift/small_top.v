// A top whose one scan chain passes a tile, for the scan shift script's check of its inputs
module small_top (core_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 assign scan_out[0] = scan_in[0];
endmodule
