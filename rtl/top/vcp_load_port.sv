// Load bus registers at a tile

module vcp_load_port (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        load_valid,
  input  logic        load_write,
  input  logic [8:0]  load_addr,
  input  logic [15:0] load_data,
  output logic        load_ack,
  output logic        load_error,
  output logic [15:0] load_rdata,
  output logic        tile_load_valid,
  output logic        tile_load_write,
  output logic [8:0]  tile_load_addr,
  output logic [15:0] tile_load_data,
  input  logic        tile_load_ack,
  input  logic        tile_load_error,
  input  logic [15:0] tile_load_rdata
);

  logic port_active;
  logic port_clk;

  // Clock the port only from a request to its acknowledge, and during reset
  assign port_active = !core_rst_n || load_valid || tile_load_valid || tile_load_ack || load_ack;

  vcp_clock_gate u_port_gate (
    .clk(core_clk),
    .enable(port_active),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  // Register the handshake
  always_ff @(posedge port_clk) begin
    if (!core_rst_n) begin
      tile_load_valid <= 1'b0;
      load_ack <= 1'b0;
    end else begin
      tile_load_valid <= load_valid;
      load_ack <= tile_load_ack;
    end
  end

  // Register the request
  always_ff @(posedge port_clk) begin
    if (load_valid) begin
      tile_load_write <= load_write;
      tile_load_addr <= load_addr;
      tile_load_data <= load_data;
    end
  end

  // Register the answer
  always_ff @(posedge port_clk) begin
    if (tile_load_ack) begin
      load_error <= tile_load_error;
      load_rdata <= tile_load_rdata;
    end
  end

endmodule
