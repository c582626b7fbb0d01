// Configuration loader

module vcp_loader (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output logic         core_reset_flag,
  input  logic         core_reset_ack_sync,
  input  logic         ring_reset_flag_sync,
  output logic         ring_reset_ack,
  input  logic         request_sync,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [15:0]  request_data,
  output logic         answer_toggle,
  output logic         answer_error,
  output logic [15:0]  answer_data,
  output logic         request_taken,
  output logic         register_write,
  output logic [4:0]   register_address,
  output logic [15:0]  register_write_data,
  input  logic         register_readable,
  input  logic         register_writable,
  input  logic [15:0]  register_read_data,
  output logic [7:0]   load_valid,
  output logic         load_write,
  output logic [8:0]   load_addr,
  output logic [15:0]  load_data,
  input  logic [7:0]   load_ack,
  input  logic [7:0]   load_error,
  input  logic [127:0] load_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT
  } state_t;

  state_t      state;
  logic        core_reset_pending;
  logic        reset_busy;
  logic        level;
  logic        request_seen;
  logic        command_write;
  logic [15:0] command_address;
  logic [15:0] command_data;
  logic [2:0]  tile;
  logic [8:0]  offset;
  logic        top_space;
  logic        tile_space;
  logic        tile_readable;
  logic        tile_writable;
  logic        top_legal;
  logic        tile_legal;
  logic        decode_active;
  logic        tile_ack;
  logic        tile_error;
  logic [15:0] tile_rdata;
  logic        answer_now;
  logic        answer_next_error;
  logic [15:0] answer_next_data;
  logic        loader_active;
  logic        loader_clk;

  // Record a core reset until the ring node has answered it
  // The flag rises only once the node has withdrawn its answer to the last one, so a reset shorter than a
  // ring cycle still gets a whole handshake.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_pending <= 1'b1;
    end else if (core_reset_flag && core_reset_ack_sync) begin
      core_reset_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((!core_rst_n || core_reset_pending) && !core_reset_ack_sync) begin
      core_reset_flag <= 1'b1;
    end else if (core_rst_n && core_reset_ack_sync) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Answer a ring reset once this side is idle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_reset_ack <= 1'b0;
    end else begin
      ring_reset_ack <= ring_reset_flag_sync;
    end
  end

  // Level the toggles while a reset handshake is open
  // The seen copy follows the synchronized request toggle, so a toggle that moved before or during a reset
  // is never taken as a request. The answer toggle follows it only once the node has dropped its request,
  // so the node never takes the change for an answer.
  assign reset_busy = !core_rst_n || core_reset_pending || ring_reset_flag_sync;
  assign level = (core_reset_flag && core_reset_ack_sync) || ring_reset_flag_sync;

  // Clock the request path only while a request or a reset handshake is open
  assign loader_active = reset_busy || level || request_sync != request_seen || state != IDLE;

  vcp_clock_gate u_loader_gate (
    .clk(core_clk),
    .enable(loader_active),
    .test_enable(scan_en),
    .gated_clk(loader_clk)
  );

  // Take a new request
  assign request_taken = state == IDLE && !reset_busy && request_sync != request_seen;

  always_ff @(posedge loader_clk) begin
    if (request_taken) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  // Classify the address
  assign top_space = command_address[15:5] == 11'd0;
  assign tile_space = command_address[15:12] == 4'h1;
  assign tile = command_address[11:9];
  assign offset = command_address[8:0];

  always_comb begin
    tile_readable = 1'b0;
    tile_writable = 1'b0;
    if (offset == 9'h000 || (offset >= 9'h002 && offset <= 9'h005) || (offset >= 9'h008 && offset <= 9'h00a)) begin
      tile_readable = 1'b1;
      tile_writable = 1'b1;
    end else if (offset == 9'h001) begin
      tile_readable = 1'b1;
    end else if (offset[8:4] == 5'h01) begin
      tile_writable = 1'b1;
    end else if (offset[8] && offset[7:4] < 4'd12) begin
      tile_readable = 1'b1;
      tile_writable = 1'b1;
    end
  end

  assign top_legal = top_space && (command_write ? register_writable : register_readable);
  assign tile_legal = tile_space && (command_write ? tile_writable : tile_readable);

  // Access a top register
  assign decode_active = state == DECODE && !reset_busy;
  assign register_write = decode_active && top_legal && command_write;
  assign register_address = command_address[4:0];
  assign register_write_data = command_data;

  // Issue one load request to the addressed tile
  always_ff @(posedge loader_clk) begin
    if (!core_rst_n) begin
      load_valid <= 8'h00;
    end else if (decode_active && tile_legal) begin
      load_valid <= 8'h01 << tile;
    end else begin
      load_valid <= 8'h00;
    end
  end

  always_ff @(posedge loader_clk) begin
    if (decode_active && tile_legal) begin
      load_write <= command_write;
      load_addr <= offset;
      load_data <= command_data;
    end
  end

  assign tile_ack = load_ack[tile];
  assign tile_error = load_error[tile];
  assign tile_rdata = load_rdata[16 * tile +: 16];

  // Sequence the request
  // A reset of either domain abandons the request. A tile access already issued still completes in the
  // tile, and its late acknowledge is ignored because the next request needs a whole handshake to arrive.
  always_ff @(posedge loader_clk) begin
    if (reset_busy) begin
      state <= IDLE;
      request_seen <= request_sync;
    end else if (request_taken) begin
      state <= DECODE;
      request_seen <= request_sync;
    end else if (state == DECODE) begin
      if (tile_legal) begin
        state <= WAIT;
      end else begin
        state <= IDLE;
      end
    end else if (state == WAIT && tile_ack) begin
      state <= IDLE;
    end
  end

  // Choose the answer
  // A request cut off by a reset gets no answer here. The node ends it with ERROR after a core reset.
  always_comb begin
    answer_now = 1'b0;
    answer_next_error = 1'b1;
    answer_next_data = 16'h0000;
    if (!reset_busy && state == DECODE) begin
      answer_now = !tile_legal;
      answer_next_error = !top_legal;
      if (top_legal && !command_write) begin
        answer_next_data = register_read_data;
      end
    end else if (!reset_busy && state == WAIT) begin
      answer_now = tile_ack;
      answer_next_error = tile_error;
      if (!tile_error && !command_write) begin
        answer_next_data = tile_rdata;
      end
    end
  end

  // Send the answer
  // Status and data change only together with the toggle, so they are stable whenever the ring samples them.
  always_ff @(posedge loader_clk) begin
    if (level) begin
      answer_toggle <= request_sync;
    end else if (answer_now) begin
      answer_toggle <= request_seen;
    end
  end

  always_ff @(posedge loader_clk) begin
    if (answer_now) begin
      answer_error <= answer_next_error;
      answer_data <= answer_next_data;
    end
  end

  load_one_tile: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (load_valid & (load_valid - 8'h01)) == 8'h00);

  load_only_while_waiting: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    load_valid == 8'h00 || state == WAIT);

endmodule
