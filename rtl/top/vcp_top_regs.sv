// Top configuration registers

module vcp_top_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [15:0] write_data,
  output logic        readable,
  output logic        writable,
  output logic [15:0] read_data,
  input  logic [9:0]  top_status,
  output logic [35:0] xbar_sel,
  output logic [4:0]  dec_ctrl,
  output logic [15:0] frame_steps,
  output logic [23:0] stage_pos
);

  localparam int DESTINATIONS = 9;
  localparam int TILES = 8;
  localparam logic [4:0] DEC_CTRL_ADDRESS = 5'h10;
  localparam logic [4:0] FRAME_STEPS_ADDRESS = 5'h11;
  localparam logic [4:0] TOP_STATUS_ADDRESS = 5'h12;
  localparam logic [4:0] STAGE_POS_ADDRESS = 5'h18;

  logic [DESTINATIONS-1:0][3:0] source;
  logic [TILES-1:0][2:0]        position;
  logic                         select_hit;
  logic                         position_hit;
  logic                         register_update;
  logic                         register_clk;

  // Decode the access
  assign select_hit = address < 5'(DESTINATIONS);
  assign position_hit = address >= STAGE_POS_ADDRESS;
  assign readable = select_hit || position_hit || address == DEC_CTRL_ADDRESS || address == FRAME_STEPS_ADDRESS || address == TOP_STATUS_ADDRESS;
  assign writable = select_hit || position_hit || address == DEC_CTRL_ADDRESS || address == FRAME_STEPS_ADDRESS;

  // Write
  // The gate opens only for a write or during reset, so the address alone picks the register.
  assign register_update = write_enable || !core_rst_n;

  vcp_clock_gate u_register_gate (
    .clk(core_clk),
    .enable(register_update),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!core_rst_n) begin
      source <= {DESTINATIONS{4'hf}};
      for (int t = 0; t < TILES; t++) begin
        position[t] <= 3'(t);
      end
      dec_ctrl <= 5'd0;
      frame_steps <= 16'd0;
    end else begin
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (address == 5'(d)) begin
          source[d] <= write_data[3:0];
        end
      end
      for (int t = 0; t < TILES; t++) begin
        if (address == STAGE_POS_ADDRESS + 5'(t)) begin
          position[t] <= write_data[2:0];
        end
      end
      if (address == DEC_CTRL_ADDRESS) begin
        dec_ctrl <= write_data[4:0];
      end
      if (address == FRAME_STEPS_ADDRESS) begin
        frame_steps <= write_data;
      end
    end
  end

  assign xbar_sel = source;
  assign stage_pos = position;

  // Read
  always_comb begin
    read_data = 16'h0000;
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (address == 5'(d)) begin
        read_data[3:0] = source[d];
      end
    end
    for (int t = 0; t < TILES; t++) begin
      if (address == STAGE_POS_ADDRESS + 5'(t)) begin
        read_data[2:0] = position[t];
      end
    end
    if (address == DEC_CTRL_ADDRESS) begin
      read_data[4:0] = dec_ctrl;
    end
    if (address == FRAME_STEPS_ADDRESS) begin
      read_data = frame_steps;
    end
    if (address == TOP_STATUS_ADDRESS) begin
      read_data[9:0] = top_status;
    end
  end

endmodule
