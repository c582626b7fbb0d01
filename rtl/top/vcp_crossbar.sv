// Stage crossbar

module vcp_crossbar (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic [35:0]       xbar_sel,
  input  logic              result_decoded,
  input  logic              decoder_enable,
  input  logic [2:0]        acs_tile,
  input  logic [15:0]       frame_steps,
  input  logic [8:0]        source_valid,
  input  logic [8:0][127:0] source_data,
  output logic [8:0]        source_pop,
  input  logic [7:0]        tile_stall,
  output logic [7:0]        tile_in_valid,
  output logic [7:0][127:0] tile_in_data,
  input  logic [7:0]        tile_in_credit,
  output logic              result_valid,
  output logic [127:0]      result_data,
  input  logic              result_ready
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [8:0][3:0]   select;
  logic [8:0][8:0]   choice;
  logic [8:0][8:0]   takers;
  logic [8:0]        ready;
  logic [8:0]        send;
  logic [8:0][127:0] selected;
  logic [7:0]        acs_destination;
  logic              acs_send;
  logic              frame_first;
  logic [15:0]       frame_word;
  logic              frame_end;

  // Pick each destination's source
  for (genvar d = 0; d < 8; d++) begin : tile_select
    assign select[d] = xbar_sel[4 * d +: 4];
  end

  // Destination 8 takes no source while decoded words go out, to avoid holding back that source.
  assign select[8] = result_decoded ? 4'hF : xbar_sel[35:32];

  // Decode by destination and by source
  for (genvar d = 0; d < 9; d++) begin : decode
    for (genvar s = 0; s < 9; s++) begin : source
      assign choice[d][s] = select[d] == 4'(s);
      assign takers[s][d] = choice[d][s];
    end
  end

  // Pop a source when every destination that takes it is ready
  for (genvar s = 0; s < 9; s++) begin : source
    assign source_pop[s] = source_valid[s] && (takers[s] != '0) && ((takers[s] & ~ready) == '0);
  end

  // Select one of nine sources
  for (genvar d = 0; d < 9; d++) begin : select_data
    logic [8:0][127:0] term;

    for (genvar s = 0; s < 9; s++) begin : source
      assign term[s] = {128{choice[d][s]}} & source_data[s];
    end

    assign selected[d] = term[0] | term[1] | term[2] | term[3] | term[4] | term[5] | term[6] | term[7] | term[8];
    assign send[d] = (choice[d] & source_pop) != '0;
  end

  // Count the words of a frame delivered to the ACS tile
  // A separate first flag keeps a frame that never ends (FRAME_STEPS of 0) from starting again when the
  // word count wraps.
  for (genvar d = 0; d < 8; d++) begin : acs_decode
    assign acs_destination[d] = decoder_enable && acs_tile == 3'(d);
  end

  assign acs_send = (send[7:0] & acs_destination) != '0;
  assign frame_end = frame_steps != 16'd0 && frame_word == frame_steps;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !decoder_enable) begin
      frame_first <= 1'b1;
      frame_word <= 16'd1;
    end else if (acs_send) begin
      frame_first <= frame_end;
      frame_word <= frame_end ? 16'd1 : frame_word + 16'd1;
    end
  end

  // Serve each tile input
  for (genvar d = 0; d < 8; d++) begin : destination
    logic         credit_return;
    logic [3:0]   credit;
    logic         valid;
    logic         word_start;
    logic [127:0] word;
    logic         data_clk;
    logic [127:0] data;

    // Count credits
    // Take a credit return only in a cycle without stall, because a stalled tile holds in_credit like its other outputs.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        credit_return <= 1'b0;
        credit <= CREDITS;
        valid <= 1'b0;
      end else begin
        credit_return <= tile_in_credit[d] && !tile_stall[d];
        if (send[d] && !credit_return)
          credit <= credit - 4'd1;
        else if (credit_return && !send[d])
          credit <= credit + 4'd1;
        valid <= send[d];
      end
    end

    assign ready[d] = credit != 4'd0;

    // Register beside the tile
    vcp_clock_gate u_data_gate (
      .clk(core_clk),
      .enable(send[d]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    // Mark the first step of a frame in bit 64 of the ACS tile's words
    assign word_start = acs_destination[d] ? frame_first : selected[d][64];
    assign word = {selected[d][127:65], word_start, selected[d][63:0]};

    always_ff @(posedge data_clk) begin
      data <= word;
    end

    assign tile_in_valid[d] = valid;
    assign tile_in_data[d] = data;

    // Check credits within 0 to 8
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      credit <= CREDITS);
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !(send[d] && credit == 4'd0));
    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !(credit_return && !send[d] && credit == CREDITS));
  end

  // Send the result word to the stream output
  assign ready[8] = result_ready;
  assign result_valid = send[8];
  assign result_data = selected[8];

endmodule
