// Result stream output

module vcp_stream_out (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         decoded_select,
  input  logic         decoder_enable,
  input  logic         crossbar_valid,
  input  logic [127:0] crossbar_data,
  input  logic         decoded_valid,
  input  logic [127:0] decoded_data,
  output logic         decoded_ready,
  output logic         ready,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  logic         word_valid;
  logic [127:0] word_data;
  logic         skid_valid;
  logic         skid_decoded;
  logic         skid_live;
  logic [127:0] skid_data;
  logic         skid_clk;
  logic         skid_load;
  logic         port_free;
  logic         port_from_skid;
  logic         port_from_word;
  logic         port_load;
  logic         port_clk;
  logic         out_valid_next;
  logic         skid_valid_next;

  // Select decoder or crossbar
  assign decoded_ready = decoded_select && ready;
  assign word_valid = decoded_select ? decoded_valid && ready : crossbar_valid;
  assign word_data = decoded_select ? decoded_data : crossbar_data;

  // Drop a decoded word from the skid once DEC_CTRL takes the stream or the decoder away.
  // Only the word at the port, already offered, may still leave.
  assign skid_live = skid_valid && !(skid_decoded && !(decoded_select && decoder_enable));

  // Keep words in order: port register, skid, new word
  assign port_free = !out_valid || out_ready;
  assign port_from_skid = port_free && skid_live;
  assign port_from_word = port_free && !skid_live && word_valid;
  assign port_load = port_from_skid || port_from_word;
  assign skid_load = word_valid && !port_from_word;

  assign out_valid_next = port_load || (out_valid && !out_ready);
  assign skid_valid_next = skid_load || (skid_live && !port_from_skid);

  // Keep a place free for the next word
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      ready <= !(out_valid_next && skid_valid_next);
    end
  end

  // Hold a word in the skid
  vcp_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= word_data;
    skid_decoded <= decoded_select;
  end

  // Register the port
  vcp_clock_gate u_port_gate (
    .clk(core_clk),
    .enable(port_load),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    out_data <= skid_live ? skid_data : word_data;
  end

  // Check ready and skid
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(word_valid && !ready));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(skid_load && skid_live && !port_from_skid));

  // Check that no decoded word enters the port while the stream is switched away
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(port_from_skid && skid_decoded && !(decoded_select && decoder_enable)));

endmodule
