// Ascidian-VCP top

module vcp_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic              core_reset_n;
  logic [3:0]        column_reset_n;

  logic [7:0]        load_valid;
  logic              load_write;
  logic [8:0]        load_addr;
  logic [15:0]       load_data;
  logic [7:0]        load_ack;
  logic [7:0]        load_error;
  logic [7:0][15:0]  load_rdata;
  logic [35:0]       xbar_sel;
  logic [4:0]        dec_ctrl;
  logic [15:0]       frame_steps;
  logic [23:0]       stage_pos;
  logic [9:0]        top_status;

  logic [7:0]        tile_stall;
  logic [7:0]        tile_in_valid;
  logic [7:0][127:0] tile_in_data;
  logic [7:0]        tile_in_credit;
  logic [7:0]        tile_out_valid;
  logic [7:0][127:0] tile_out_data;
  logic [7:0]        tile_dec_valid;
  logic [7:0][7:0]   tile_dec_bits;
  logic [7:0][2:0]   tile_dec_index;
  logic [7:0]        tile_load_valid;
  logic [7:0]        tile_load_write;
  logic [7:0][8:0]   tile_load_addr;
  logic [7:0][15:0]  tile_load_data;
  logic [7:0]        tile_load_ack;
  logic [7:0]        tile_load_error;
  logic [7:0][15:0]  tile_load_rdata;

  logic [8:0]        source_valid;
  logic [8:0][127:0] source_data;
  logic [8:0]        source_pop;
  logic [7:0]        fifo_full;
  logic [7:0]        dec_valid;
  logic [7:0][7:0]   dec_bits;
  logic [7:0][2:0]   dec_index;
  logic              survivor_full;
  logic              decoded_valid;
  logic [127:0]      decoded_data;
  logic              decoded_ready;
  logic              result_valid;
  logic [127:0]      result_data;
  logic              result_ready;
  logic              unused_ring_scan_in;

  // Synchronize the core reset
  vcp_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_reset_n)
  );

  // Forward the reset, one register per column
  // Keep the four registers apart, since synthesis would otherwise merge them into one.
  for (genvar c = 0; c < 4; c++) begin : column
    (* keep *)
    always_ff @(posedge core_clk) begin
      column_reset_n[c] <= core_reset_n;
    end
  end

  // Connect the ring node and loader
  vcp_config u_config (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .load_valid(load_valid),
    .load_write(load_write),
    .load_addr(load_addr),
    .load_data(load_data),
    .load_ack(load_ack),
    .load_error(load_error),
    .load_rdata(load_rdata),
    .xbar_sel(xbar_sel),
    .dec_ctrl(dec_ctrl),
    .frame_steps(frame_steps),
    .stage_pos(stage_pos),
    .top_status(top_status)
  );

  // Take the sample stream
  vcp_stream_in u_stream_in (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .source_valid(source_valid[8]),
    .source_data(source_data[8]),
    .source_pop(source_pop[8])
  );

  // Queue each tile's output and register its load bus
  for (genvar t = 0; t < 8; t++) begin : stage
    vcp_stage_fifo u_fifo (
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .scan_en(scan_en),
      .tile_stall(tile_stall[t]),
      .tile_out_valid(tile_out_valid[t]),
      .tile_out_data(tile_out_data[t]),
      .tile_dec_valid(tile_dec_valid[t]),
      .tile_dec_bits(tile_dec_bits[t]),
      .tile_dec_index(tile_dec_index[t]),
      .dec_valid(dec_valid[t]),
      .dec_bits(dec_bits[t]),
      .dec_index(dec_index[t]),
      .head_valid(source_valid[t]),
      .head_data(source_data[t]),
      .pop(source_pop[t]),
      .full(fifo_full[t])
    );

    vcp_load_port u_load_port (
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .scan_en(scan_en),
      .load_valid(load_valid[t]),
      .load_write(load_write),
      .load_addr(load_addr),
      .load_data(load_data),
      .load_ack(load_ack[t]),
      .load_error(load_error[t]),
      .load_rdata(load_rdata[t]),
      .tile_load_valid(tile_load_valid[t]),
      .tile_load_write(tile_load_write[t]),
      .tile_load_addr(tile_load_addr[t]),
      .tile_load_data(tile_load_data[t]),
      .tile_load_ack(tile_load_ack[t]),
      .tile_load_error(tile_load_error[t]),
      .tile_load_rdata(tile_load_rdata[t])
    );
  end

  // Route words between stages
  vcp_crossbar u_crossbar (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .xbar_sel(xbar_sel),
    .result_decoded(dec_ctrl[4]),
    .decoder_enable(dec_ctrl[3]),
    .acs_tile(dec_ctrl[2:0]),
    .frame_steps(frame_steps),
    .source_valid(source_valid),
    .source_data(source_data),
    .source_pop(source_pop),
    .tile_stall(tile_stall),
    .tile_in_valid(tile_in_valid),
    .tile_in_data(tile_in_data),
    .tile_in_credit(tile_in_credit),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready)
  );

  // Stall the stages
  vcp_stream_ctrl u_stream_ctrl (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .fifo_full(fifo_full),
    .survivor_full(survivor_full),
    .acs_tile(dec_ctrl[2:0]),
    .stage_pos(stage_pos),
    .stall(tile_stall),
    .top_status(top_status)
  );

  // Decode the survivor ring
  vcp_decoder u_decoder (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .dec_ctrl(dec_ctrl),
    .frame_steps(frame_steps),
    .dec_valid(dec_valid),
    .dec_bits(dec_bits),
    .dec_index(dec_index),
    .survivor_full(survivor_full),
    .out_valid(decoded_valid),
    .out_data(decoded_data),
    .out_ready(decoded_ready)
  );

  // Send the result stream
  vcp_stream_out u_stream_out (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .decoded_select(dec_ctrl[4]),
    .decoder_enable(dec_ctrl[3]),
    .crossbar_valid(result_valid),
    .crossbar_data(result_data),
    .decoded_valid(decoded_valid),
    .decoded_data(decoded_data),
    .decoded_ready(decoded_ready),
    .ready(result_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  // Instantiate the tiles, column c holding tiles 2c and 2c+1
  vcp_tile u_tile_0 (
    .core_clk(core_clk),
    .core_rst_n(column_reset_n[0]),
    .in_data(tile_in_data[0]),
    .in_valid(tile_in_valid[0]),
    .in_credit(tile_in_credit[0]),
    .out_data(tile_out_data[0]),
    .out_valid(tile_out_valid[0]),
    .stall(tile_stall[0]),
    .dec_bits(tile_dec_bits[0]),
    .dec_index(tile_dec_index[0]),
    .dec_valid(tile_dec_valid[0]),
    .load_valid(tile_load_valid[0]),
    .load_write(tile_load_write[0]),
    .load_addr(tile_load_addr[0]),
    .load_data(tile_load_data[0]),
    .load_ack(tile_load_ack[0]),
    .load_error(tile_load_error[0]),
    .load_rdata(tile_load_rdata[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  vcp_tile u_tile_1 (
    .core_clk(core_clk),
    .core_rst_n(column_reset_n[0]),
    .in_data(tile_in_data[1]),
    .in_valid(tile_in_valid[1]),
    .in_credit(tile_in_credit[1]),
    .out_data(tile_out_data[1]),
    .out_valid(tile_out_valid[1]),
    .stall(tile_stall[1]),
    .dec_bits(tile_dec_bits[1]),
    .dec_index(tile_dec_index[1]),
    .dec_valid(tile_dec_valid[1]),
    .load_valid(tile_load_valid[1]),
    .load_write(tile_load_write[1]),
    .load_addr(tile_load_addr[1]),
    .load_data(tile_load_data[1]),
    .load_ack(tile_load_ack[1]),
    .load_error(tile_load_error[1]),
    .load_rdata(tile_load_rdata[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  vcp_tile u_tile_2 (
    .core_clk(core_clk),
    .core_rst_n(column_reset_n[1]),
    .in_data(tile_in_data[2]),
    .in_valid(tile_in_valid[2]),
    .in_credit(tile_in_credit[2]),
    .out_data(tile_out_data[2]),
    .out_valid(tile_out_valid[2]),
    .stall(tile_stall[2]),
    .dec_bits(tile_dec_bits[2]),
    .dec_index(tile_dec_index[2]),
    .dec_valid(tile_dec_valid[2]),
    .load_valid(tile_load_valid[2]),
    .load_write(tile_load_write[2]),
    .load_addr(tile_load_addr[2]),
    .load_data(tile_load_data[2]),
    .load_ack(tile_load_ack[2]),
    .load_error(tile_load_error[2]),
    .load_rdata(tile_load_rdata[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  vcp_tile u_tile_3 (
    .core_clk(core_clk),
    .core_rst_n(column_reset_n[1]),
    .in_data(tile_in_data[3]),
    .in_valid(tile_in_valid[3]),
    .in_credit(tile_in_credit[3]),
    .out_data(tile_out_data[3]),
    .out_valid(tile_out_valid[3]),
    .stall(tile_stall[3]),
    .dec_bits(tile_dec_bits[3]),
    .dec_index(tile_dec_index[3]),
    .dec_valid(tile_dec_valid[3]),
    .load_valid(tile_load_valid[3]),
    .load_write(tile_load_write[3]),
    .load_addr(tile_load_addr[3]),
    .load_data(tile_load_data[3]),
    .load_ack(tile_load_ack[3]),
    .load_error(tile_load_error[3]),
    .load_rdata(tile_load_rdata[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  vcp_tile u_tile_4 (
    .core_clk(core_clk),
    .core_rst_n(column_reset_n[2]),
    .in_data(tile_in_data[4]),
    .in_valid(tile_in_valid[4]),
    .in_credit(tile_in_credit[4]),
    .out_data(tile_out_data[4]),
    .out_valid(tile_out_valid[4]),
    .stall(tile_stall[4]),
    .dec_bits(tile_dec_bits[4]),
    .dec_index(tile_dec_index[4]),
    .dec_valid(tile_dec_valid[4]),
    .load_valid(tile_load_valid[4]),
    .load_write(tile_load_write[4]),
    .load_addr(tile_load_addr[4]),
    .load_data(tile_load_data[4]),
    .load_ack(tile_load_ack[4]),
    .load_error(tile_load_error[4]),
    .load_rdata(tile_load_rdata[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  vcp_tile u_tile_5 (
    .core_clk(core_clk),
    .core_rst_n(column_reset_n[2]),
    .in_data(tile_in_data[5]),
    .in_valid(tile_in_valid[5]),
    .in_credit(tile_in_credit[5]),
    .out_data(tile_out_data[5]),
    .out_valid(tile_out_valid[5]),
    .stall(tile_stall[5]),
    .dec_bits(tile_dec_bits[5]),
    .dec_index(tile_dec_index[5]),
    .dec_valid(tile_dec_valid[5]),
    .load_valid(tile_load_valid[5]),
    .load_write(tile_load_write[5]),
    .load_addr(tile_load_addr[5]),
    .load_data(tile_load_data[5]),
    .load_ack(tile_load_ack[5]),
    .load_error(tile_load_error[5]),
    .load_rdata(tile_load_rdata[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  vcp_tile u_tile_6 (
    .core_clk(core_clk),
    .core_rst_n(column_reset_n[3]),
    .in_data(tile_in_data[6]),
    .in_valid(tile_in_valid[6]),
    .in_credit(tile_in_credit[6]),
    .out_data(tile_out_data[6]),
    .out_valid(tile_out_valid[6]),
    .stall(tile_stall[6]),
    .dec_bits(tile_dec_bits[6]),
    .dec_index(tile_dec_index[6]),
    .dec_valid(tile_dec_valid[6]),
    .load_valid(tile_load_valid[6]),
    .load_write(tile_load_write[6]),
    .load_addr(tile_load_addr[6]),
    .load_data(tile_load_data[6]),
    .load_ack(tile_load_ack[6]),
    .load_error(tile_load_error[6]),
    .load_rdata(tile_load_rdata[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  vcp_tile u_tile_7 (
    .core_clk(core_clk),
    .core_rst_n(column_reset_n[3]),
    .in_data(tile_in_data[7]),
    .in_valid(tile_in_valid[7]),
    .in_credit(tile_in_credit[7]),
    .out_data(tile_out_data[7]),
    .out_valid(tile_out_valid[7]),
    .stall(tile_stall[7]),
    .dec_bits(tile_dec_bits[7]),
    .dec_index(tile_dec_index[7]),
    .dec_valid(tile_dec_valid[7]),
    .load_valid(tile_load_valid[7]),
    .load_write(tile_load_write[7]),
    .load_addr(tile_load_addr[7]),
    .load_data(tile_load_data[7]),
    .load_ack(tile_load_ack[7]),
    .load_error(tile_load_error[7]),
    .load_rdata(tile_load_rdata[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

  // Leave the ring chain open
  // The flow stitches the top's own flops into this chain after placement.
  assign unused_ring_scan_in = scan_in[16];
  assign scan_out[16] = 1'b0;

endmodule
