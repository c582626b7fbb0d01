// Configuration ring node

module vcp_ring_node #(
  parameter logic [7:0] NODE_ID = 8'h01
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        core_reset_flag_sync,
  output logic        core_reset_ack,
  output logic        ring_reset_flag,
  input  logic        ring_reset_ack_sync,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_data,
  input  logic        answer_sync,
  input  logic        answer_error,
  input  logic [15:0] answer_data,
  output logic        request_launch,
  output logic        request_open,
  output logic        answer_taken
);

  localparam logic [1:0] OP_POLL = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  localparam logic [3:0] STATUS_NONE = 4'h0;
  localparam logic [3:0] STATUS_ACCEPTED = 4'h1;
  localparam logic [3:0] STATUS_BUSY = 4'h2;
  localparam logic [3:0] STATUS_RESET = 4'h3;
  localparam logic [3:0] STATUS_PENDING = 4'h4;
  localparam logic [3:0] STATUS_DONE = 4'h5;
  localparam logic [3:0] STATUS_ERROR = 4'h6;
  localparam logic [3:0] STATUS_INVALID = 4'h7;

  logic        previous_valid;
  logic [2:0]  previous_index;
  logic [2:0]  byte_index;
  logic        packet_mine;
  logic        our_byte;
  logic        packet_accepted;
  logic [1:0]  packet_operation;
  logic [15:0] packet_address;
  logic [7:0]  packet_data_high;
  logic        accept;
  logic        queued;
  logic        waiting;
  logic        settled;
  logic [3:0]  last_status;
  logic [15:0] last_data;
  logic [15:0] poll_address;
  logic [3:0]  status;
  logic [7:0]  out_byte;
  logic        ring_reset_pending;
  logic        ring_reset_flag_held;
  logic        core_down;
  logic        handshake_idle;

  // Count bytes within a packet
  assign byte_index = (previous_valid && previous_index != 3'd5) ? previous_index + 3'd1 : 3'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    previous_index <= byte_index;
  end

  // Match the node number in byte 0
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && byte_index == 3'd0) begin
      packet_mine <= ring_in_data == NODE_ID;
    end
  end

  assign our_byte = ring_in_valid && byte_index != 3'd0 && packet_mine;

  // Decide the status as byte 1 passes
  always_comb begin
    case (ring_in_data[1:0])
      OP_POLL: status = last_status;
      OP_WRITE,
      OP_READ: begin
        if (core_down) begin
          status = STATUS_RESET;
        end else if (queued || waiting) begin
          status = STATUS_BUSY;
        end else begin
          status = STATUS_ACCEPTED;
        end
      end
      default: status = STATUS_INVALID;
    endcase
  end

  // Collect the command fields
  always_ff @(posedge ring_clk) begin
    if (our_byte) begin
      case (byte_index)
        3'd1: begin
          packet_operation <= ring_in_data[1:0];
          packet_accepted <= status == STATUS_ACCEPTED;
        end
        3'd2: packet_address[15:8] <= ring_in_data;
        3'd3: packet_address[7:0] <= ring_in_data;
        3'd4: packet_data_high <= ring_in_data;
        default: ;
      endcase
    end
  end

  assign accept = our_byte && byte_index == 3'd5 && packet_accepted;

  // Hold the request for the core
  // These registers change only at an accept, when no launched request is left for the core to read.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_write <= packet_operation == OP_WRITE;
      request_address <= packet_address;
      request_data <= {packet_data_high, ring_in_data};
    end
  end

  // Rewrite status and poll bytes
  assign poll_address = (last_status == STATUS_NONE) ? 16'h0000 : request_address;

  always_comb begin
    out_byte = ring_in_data;
    if (our_byte) begin
      if (byte_index == 3'd1) begin
        out_byte = {status, 2'b00, ring_in_data[1:0]};
      end else if (packet_operation == OP_POLL) begin
        case (byte_index)
          3'd2: out_byte = poll_address[15:8];
          3'd3: out_byte = poll_address[7:0];
          3'd4: out_byte = last_data[15:8];
          default: out_byte = last_data[7:0];
        endcase
      end
    end
  end

  // Forward every byte one cycle later
  // The data register loads only with the strobe, so an idle input never reaches the output.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_byte;
      end
    end
  end

  // Record a ring reset until the core has answered it
  // The flag rises only once the core has withdrawn its answer to the last one, so every ring reset gets a
  // whole handshake, however short it is.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_pending <= 1'b1;
    end else if (ring_reset_flag && ring_reset_ack_sync) begin
      ring_reset_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((!ring_rst_n || ring_reset_pending) && !ring_reset_ack_sync) begin
      ring_reset_flag <= 1'b1;
    end else if (ring_rst_n && ring_reset_ack_sync) begin
      ring_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_flag_held <= ring_reset_flag;
  end

  // Answer a core reset once this side has dropped its request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_reset_ack <= 1'b0;
    end else begin
      core_reset_ack <= core_reset_flag_sync;
    end
  end

  assign core_down = core_reset_flag_sync || core_reset_ack;
  assign handshake_idle = !ring_reset_pending && !ring_reset_ack_sync && !core_down;

  // Launch requests and take answers
  // An accepted request is queued for one cycle so that the held request is stable before the toggle moves.
  // It stays queued until both reset handshakes are idle and the answer toggle has caught up.
  // Answers are taken between our packets, so that a poll reports status and data of one request.
  assign settled = request_toggle == answer_sync;
  assign request_launch = queued && settled && handshake_idle;
  assign answer_taken = waiting && settled && !our_byte && !core_down;
  assign request_open = waiting;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      queued <= 1'b0;
      waiting <= 1'b0;
      last_status <= STATUS_NONE;
      last_data <= 16'h0000;
    end else if (core_down) begin
      // End the outstanding request with ERROR, since the core has dropped it or never saw it
      if (accept || queued || waiting) begin
        last_status <= STATUS_ERROR;
        last_data <= 16'h0000;
      end
      queued <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (accept) begin
        queued <= 1'b1;
        last_status <= STATUS_PENDING;
        last_data <= 16'h0000;
      end
      if (request_launch) begin
        queued <= 1'b0;
        waiting <= 1'b1;
      end
      if (answer_taken) begin
        waiting <= 1'b0;
        last_status <= answer_error ? STATUS_ERROR : STATUS_DONE;
        last_data <= answer_data;
      end
    end
  end

  // Clear the request toggle inside the ring reset handshake
  // The core copies the toggle while it sees the flag. The toggle is cleared from the second cycle of the
  // flag, and the flag falls at least one ring cycle later, which is longer than the core cycle by which
  // two synchronizers can disagree, so the core never takes the cleared toggle as a request.
  always_ff @(posedge ring_clk) begin
    if (ring_reset_flag && ring_reset_flag_held) begin
      request_toggle <= 1'b0;
    end else if (request_launch) begin
      request_toggle <= !request_toggle;
    end
  end

  one_request_queued: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    !(queued && waiting));

endmodule
