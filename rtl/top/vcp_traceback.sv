// Viterbi traceback

module vcp_traceback (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            decoder_clk,
  input  logic            enable,
  input  logic            send,
  input  logic [3:0]      slot_busy,
  input  logic [3:0]      slot_final,
  input  logic [3:0][5:0] slot_last_step,
  output logic            read_enable,
  output logic [1:0]      read_slot,
  output logic [5:0]      read_step,
  input  logic [63:0]     read_data,
  output logic            release_valid,
  output logic [1:0]      release_slot,
  output logic            out_valid,
  output logic [127:0]    out_data,
  input  logic            out_ready,
  output logic            active
);

  typedef enum logic [1:0] {
    IDLE,
    CONVERGE,
    DECODE
  } phase_t;

  logic clear;

  assign clear = !core_rst_n || !enable;

  // Choose the next job
  //
  // The slots in use always run in order from decode_slot to the writer. A block that ends its frame
  // is decoded on its own from state 0. Any other block waits until the writer has entered the block
  // after next, or the next block ends the frame, and first converges through the next block from
  // its last written step and state 0, which for a frame's last block is exact.
  phase_t     phase;
  logic [1:0] decode_slot;
  logic [1:0] converge_slot;
  logic [1:0] lookahead_slot;
  logic       single;
  logic       job_ready;
  logic       data_valid;
  logic       start;
  logic [1:0] first_slot;
  logic [5:0] first_step;
  logic [6:0] count;

  assign converge_slot = decode_slot + 2'd1;
  assign lookahead_slot = decode_slot + 2'd2;
  assign single = slot_final[decode_slot];
  assign job_ready = single || slot_final[converge_slot] || slot_busy[lookahead_slot];
  assign start = phase == IDLE && !data_valid && !out_valid && job_ready;
  assign first_slot = single ? decode_slot : converge_slot;
  assign first_step = slot_last_step[first_slot];
  assign count = single ? {1'b0, slot_last_step[decode_slot]} + 7'd1 : 7'd64;

  // Keep the decoder's clock running while a pass is due, running or unsent
  assign active = phase != IDLE || data_valid || out_valid || job_ready;

  // Step through the passes
  always_ff @(posedge decoder_clk) begin
    if (clear)
      phase <= IDLE;
    else if (start && single)
      phase <= DECODE;
    else if (start)
      phase <= CONVERGE;
    else if (phase == CONVERGE && read_step == 6'd0)
      phase <= DECODE;
    else if (phase == DECODE && read_step == 6'd0)
      phase <= IDLE;
  end

  // Read one step a cycle, backwards
  always_ff @(posedge decoder_clk) begin
    if (start) begin
      read_slot <= first_slot;
      read_step <= first_step;
    end else if (phase == CONVERGE && read_step == 6'd0) begin
      read_slot <= decode_slot;
      read_step <= 6'd63;
    end else if (phase != IDLE) begin
      read_step <= read_step - 6'd1;
    end
  end

  assign read_enable = phase != IDLE;

  // Release at the last read, because the writer cannot reach the slot before that read completes
  assign release_valid = phase == DECODE && read_step == 6'd0;
  assign release_slot = decode_slot;

  always_ff @(posedge decoder_clk) begin
    if (clear)
      decode_slot <= 2'd0;
    else if (release_valid)
      decode_slot <= converge_slot;
  end

  // Delay the pass flags to the data
  logic data_emit;
  logic data_last;

  always_ff @(posedge decoder_clk) begin
    if (clear) begin
      data_valid <= 1'b0;
      data_emit <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_valid <= read_enable;
      data_emit <= phase == DECODE;
      data_last <= release_valid;
    end
  end

  // Trace the survivor state
  //
  // The read address follows the step count alone, so the loop is the macro's clock-to-output
  // (240 ps with derate), the 2:1 macro select and the 64:1 decision select back into this register.
  logic [5:0] state;
  logic       decision;

  assign decision = read_data[state];

  always_ff @(posedge decoder_clk) begin
    if (start)
      state <= 6'd0;
    else if (data_valid)
      state <= {decision, state[5:1]};
  end

  // Shift in decoded bits, oldest last
  logic [63:0] out_bits;
  logic [6:0]  out_count;

  always_ff @(posedge decoder_clk) begin
    if (start) begin
      out_bits <= 64'd0;
      out_count <= count;
    end else if (data_emit) begin
      out_bits <= {out_bits[62:0], state[0]};
    end
  end

  // Drop finished words while DEC_CTRL bit 4 is clear, so that the decoder never stalls the ACS tile
  // while the crossbar owns the result stream.
  always_ff @(posedge decoder_clk) begin
    if (clear || !send)
      out_valid <= 1'b0;
    else if (data_last)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  assign out_data = {57'd0, out_count, out_bits};

  // Decode a frame end at once
  always @(posedge core_clk) begin
    if (!clear)
      frame_end_decoded: assert (start || !(phase == IDLE && !data_valid && !out_valid
                                            && (slot_final[decode_slot] || slot_final[converge_slot])));
  end

endmodule
