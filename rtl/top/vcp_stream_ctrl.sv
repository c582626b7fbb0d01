// Stage stall control

module vcp_stream_ctrl (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  fifo_full,
  input  logic        survivor_full,
  input  logic [2:0]  acs_tile,
  input  logic [23:0] stage_pos,
  output logic [7:0]  stall,
  output logic [9:0]  top_status
);

  logic [7:0][2:0] position;
  logic [2:0]      acs_position;
  logic [7:0][7:0] downstream;
  logic [7:0]      survivor_downstream;
  logic [7:0]      stall_request;

  assign position = stage_pos;
  assign acs_position = position[acs_tile];

  // Compare positions ahead of the stall
  // The masks have no reset and follow the positions one edge later. This is harmless because positions
  // change only while the streams are quiet, and a reset lasts several edges.
  for (genvar k = 0; k < 8; k++) begin : tile
    for (genvar i = 0; i < 8; i++) begin : fifo
      logic at_or_after;

      if (i == k) begin : own
        assign at_or_after = 1'b1;
      end else begin : other
        always_ff @(posedge core_clk) begin
          at_or_after <= position[i] >= position[k];
        end
      end

      assign downstream[k][i] = at_or_after;
    end

    always_ff @(posedge core_clk) begin
      survivor_downstream[k] <= acs_position >= position[k];
    end

    // Stall tile k on any full flag at its position or later
    assign stall_request[k] = |(fifo_full & downstream[k]) || (survivor_full && survivor_downstream[k]);
  end

  // Register the stall once, beside the tile pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      stall <= '0;
    else
      stall <= stall_request;
  end

  assign top_status = {|stall, survivor_full, fifo_full};

  // Check one edge from request to pin (R10)
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    stall == $past(core_rst_n ? stall_request : 8'd0));

endmodule
