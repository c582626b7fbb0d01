// Vector tile

module vcp_tile
  import vcp_tile_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             core_clk,
  input  logic             core_rst_n,

  // Input stream
  input  logic [127:0]     in_data,
  input  logic             in_valid,
  output logic             in_credit,

  // Output stream
  output logic [127:0]     out_data,
  output logic             out_valid,
  input  logic             stall,

  // Decisions
  output logic [LANES-1:0] dec_bits,
  output logic [2:0]       dec_index,
  output logic             dec_valid,

  // Load bus
  input  logic             load_valid,
  input  logic             load_write,
  input  logic [8:0]       load_addr,
  input  logic [15:0]      load_data,
  output logic             load_ack,
  output logic             load_error,
  output logic [15:0]      load_rdata,

  // Test
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [1:0]       scan_in,
  output logic [1:0]       scan_out
);

  localparam int WORD_LANES = (LANES < 8) ? LANES : 8;

  // Carried with an instruction to write-back
  typedef struct packed {
    logic       send;
    logic [3:0] destination;
    logic [2:0] index;
    logic       acs;
    logic       multiply;
    logic       mask_write;
    logic [3:0] shift;
  } tag_t;

  // Reset register, on the free-running clock so that it reaches a sleeping tile
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // Clock branches
  logic advance;
  logic test_enable;
  logic hold;
  logic idle;
  logic arriving;
  logic load_busy;
  logic pipe_enable;
  logic pipe_clk;
  logic intake_enable;
  logic intake_clk;

  assign advance = !stall;
  assign test_enable = scan_en || test_mode;

  // The hold keeps the root gate open through a stall, so every pipeline register also takes advance
  assign pipe_enable = reset || hold || (advance && !idle);

  vcp_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // Open the intake branch on the arrival pins themselves, because the word is captured at that edge
  assign intake_enable = reset || in_valid || arriving || load_valid || load_busy;

  vcp_clock_gate u_intake_gate (
    .clk         (core_clk),
    .enable      (intake_enable),
    .test_enable (test_enable),
    .gated_clk   (intake_clk)
  );

  assign scan_out = 2'b00;

  // Load request
  logic        request_valid;
  logic        request_write;
  logic [8:0]  request_address;
  logic [15:0] request_data;

  always_ff @(posedge intake_clk) begin
    request_valid <= load_valid;
    request_write <= load_write;
    request_address <= load_addr;
    request_data <= load_data;
  end

  // Decode the register address
  logic       select_ctrl;
  logic       select_status;
  logic       select_loop_start;
  logic       select_loop_end;
  logic       select_loop_count;
  logic       select_mask;
  logic [2:0] select_stage;
  logic       select_commit;
  logic       select_vector;
  logic [3:0] vector_index;
  logic [3:0] vector_lane;

  assign select_ctrl = request_address == ADDRESS_CTRL;
  assign select_status = request_address == ADDRESS_STATUS;
  assign select_loop_start = request_address == ADDRESS_LOOP_START;
  assign select_loop_end = request_address == ADDRESS_LOOP_END;
  assign select_loop_count = request_address == ADDRESS_LOOP_COUNT;
  assign select_mask = request_address == ADDRESS_MASK;
  assign select_stage[0] = request_address == ADDRESS_STAGE0;
  assign select_stage[1] = request_address == ADDRESS_STAGE1;
  assign select_stage[2] = request_address == ADDRESS_STAGE2;
  assign select_commit = request_address[8:4] == ADDRESS_COMMIT;
  assign vector_index = request_address[7:4];
  assign vector_lane = request_address[3:0];
  assign select_vector = request_address[8] && (vector_index < 4'(VECTORS)) && (vector_lane < 4'(LANES));

  // Check the access
  logic drained;
  logic held_drained;
  logic select_settings;
  logic request_active;
  logic request_allowed;
  logic request_accepted;
  logic write_accepted;
  logic read_accepted;

  assign held_drained = hold && drained;
  assign select_settings = select_loop_start || select_loop_end || select_loop_count || select_mask || (|select_stage) || select_vector;
  assign request_active = request_valid && !reset;
  assign request_allowed = select_ctrl || (select_status && !request_write) || (select_commit && request_write && held_drained) || (select_settings && held_drained);
  assign request_accepted = request_active && request_allowed;
  assign write_accepted = request_accepted && request_write;
  assign read_accepted = request_accepted && !request_write;

  // Write strobes
  logic       control_write;
  logic       loop_start_write;
  logic       loop_end_write;
  logic       loop_count_write;
  logic [2:0] stage_write;
  logic       commit_write;
  logic       mask_load;
  logic       vector_load;
  logic       vector_read;

  assign control_write = write_accepted && select_ctrl;
  assign loop_start_write = write_accepted && select_loop_start;
  assign loop_end_write = write_accepted && select_loop_end;
  assign loop_count_write = write_accepted && select_loop_count;
  assign stage_write = {3{write_accepted}} & select_stage;
  assign commit_write = write_accepted && select_commit;
  assign mask_load = write_accepted && select_mask;
  assign vector_load = write_accepted && select_vector;
  assign vector_read = read_accepted && select_vector;

  // Select the read data
  logic [15:0]                  status;
  logic [3:0]                   loop_start;
  logic [3:0]                   loop_end;
  logic [15:0]                  loop_count;
  logic [INSTRUCTION_BITS-1:0]  staging;
  logic [LANES-1:0]             mask;
  logic [15:0]                  vector_element;
  logic [15:0]                  read_data;

  always_comb begin
    read_data = 16'd0;
    read_data |= {16{select_ctrl}} & {15'd0, hold};
    read_data |= {16{select_status}} & status;
    read_data |= {16{select_loop_start}} & {12'd0, loop_start};
    read_data |= {16{select_loop_end}} & {12'd0, loop_end};
    read_data |= {16{select_loop_count}} & loop_count;
    read_data |= {16{select_mask}} & 16'(mask);
    read_data |= {16{select_stage[0]}} & staging[15:0];
    read_data |= {16{select_stage[1]}} & staging[31:16];
    read_data |= {16{select_stage[2]}} & {4'd0, staging[43:32]};
  end

  // Answer four cycles after the request
  logic        response_valid;
  logic        response_error;
  logic [15:0] response_data;
  logic        response_vector;
  logic [3:0]  response_index;
  logic [3:0]  response_lane;
  logic        reply_valid;
  logic        reply_error;
  logic [15:0] reply_data;

  always_ff @(posedge intake_clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      reply_valid <= 1'b0;
      load_ack <= 1'b0;
    end else begin
      response_valid <= request_active;
      reply_valid <= response_valid;
      load_ack <= reply_valid;
    end
  end

  // Read a vector element one cycle later, on read port A of the drained pipeline
  always_ff @(posedge intake_clk) begin
    response_error <= !request_allowed;
    response_data <= read_accepted ? read_data : 16'd0;
    response_vector <= vector_read;
    response_index <= vector_index;
    response_lane <= vector_lane;
    reply_error <= response_error;
    reply_data <= response_data | (vector_element & {16{response_vector}});
    load_error <= reply_error;
    load_rdata <= reply_data;
  end

  assign load_busy = request_valid || response_valid || reply_valid || load_ack;

  // Input queue
  logic         issue;
  logic         pop;
  logic [127:0] head;
  logic         queue_empty;
  logic [3:0]   queue_occupancy;

  vcp_input_queue u_queue (
    .write_clk   (intake_clk),
    .read_clk    (pipe_clk),
    .reset       (reset),
    .test_enable (test_enable),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .arriving    (arriving),
    .advance     (advance),
    .pop         (pop),
    .in_credit   (in_credit),
    .head        (head),
    .empty       (queue_empty),
    .occupancy   (queue_occupancy)
  );

  // Sequencer
  instruction_t fetched;
  logic         in_flight;

  vcp_sequencer u_sequencer (
    .pipe_clk         (pipe_clk),
    .intake_clk       (intake_clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .advance          (advance),
    .load_data        (request_data),
    .control_write    (control_write),
    .loop_start_write (loop_start_write),
    .loop_end_write   (loop_end_write),
    .loop_count_write (loop_count_write),
    .stage_write      (stage_write),
    .commit_write     (commit_write),
    .commit_entry     (request_address[3:0]),
    .queue_empty      (queue_empty),
    .queue_occupancy  (queue_occupancy),
    .in_flight        (in_flight),
    .out_valid        (out_valid),
    .dec_valid        (dec_valid),
    .fetched          (fetched),
    .issue            (issue),
    .hold             (hold),
    .drained          (drained),
    .idle             (idle),
    .status           (status),
    .loop_start       (loop_start),
    .loop_end         (loop_end),
    .loop_count       (loop_count),
    .staging          (staging)
  );

  assign pop = issue && fetched.pop;

  // Fetch into decode
  logic         decode_valid;
  instruction_t decode_instruction;
  logic [127:0] decode_word;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else if (advance) begin
      decode_valid <= issue;
    end
  end

  logic decode_clk;
  logic word_clk;

  vcp_clock_gate u_decode_gate (
    .clk         (pipe_clk),
    .enable      (advance && issue),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  vcp_clock_gate u_word_gate (
    .clk         (pipe_clk),
    .enable      (advance && pop),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_instruction <= fetched;
  end

  always_ff @(posedge word_clk) begin
    decode_word <= head;
  end

  // Decode
  logic [4:0] decode_operation;
  logic       destination_valid;
  logic       decode_acs;
  logic       decode_write_all;
  logic       decode_write_masked;
  tag_t       decode_tag;

  assign decode_operation = decode_instruction.operation;
  assign destination_valid = decode_instruction.destination < 4'(VECTORS);
  assign decode_acs = decode_operation == OP_ACS;

  always_comb begin
    case (decode_operation)
      OP_MOV, OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SRA, OP_MOVI, OP_MUL, OP_MAC: decode_write_all = destination_valid;
      default: decode_write_all = 1'b0;
    endcase
  end

  assign decode_write_masked = destination_valid && (decode_operation == OP_CMOV || decode_acs);

  assign decode_tag.send = decode_instruction.send;
  assign decode_tag.destination = decode_instruction.destination;
  assign decode_tag.index = decode_instruction.index;
  assign decode_tag.acs = decode_acs;
  assign decode_tag.multiply = decode_operation == OP_MUL || decode_operation == OP_MAC;
  assign decode_tag.mask_write = decode_operation == OP_CMPLT || decode_operation == OP_CMPEQ || decode_operation == OP_SETMASK;
  assign decode_tag.shift = decode_instruction.immediate[3:0];

  // Read the registers, with the queue word in place of B
  logic [LANES-1:0][15:0] read_a_data;
  logic [LANES-1:0][15:0] read_b_data;
  logic [LANES-1:0][15:0] queue_lanes;
  logic                   use_queue;

  for (genvar l = 0; l < LANES; l++) begin : g_queue_lane
    if (l < 8) begin : g_element
      assign queue_lanes[l] = decode_word[16 * l +: 16];
    end else begin : g_zero
      assign queue_lanes[l] = 16'd0;
    end
  end

  assign use_queue = decode_instruction.pop && !decode_acs;

  // Decode into permute
  logic                   permute_valid;
  tag_t                   permute_tag;
  logic [4:0]             permute_operation;
  logic [15:0]            permute_immediate;
  logic [2:0]             permute_pattern_a;
  logic [2:0]             permute_pattern_b;
  logic                   permute_write_all;
  logic                   permute_write_masked;
  logic                   permute_accumulate;
  logic [LANES-1:0][15:0] permute_vector_a;
  logic [LANES-1:0][15:0] permute_vector_b;
  logic [LANES-1:0]       permute_mask;
  logic [63:0]            metrics;
  logic                   metrics_start;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      permute_valid <= 1'b0;
    end else if (advance) begin
      permute_valid <= decode_valid;
    end
  end

  logic permute_clk;
  logic metrics_clk;

  vcp_clock_gate u_permute_gate (
    .clk         (pipe_clk),
    .enable      (advance && decode_valid),
    .test_enable (test_enable),
    .gated_clk   (permute_clk)
  );

  always_ff @(posedge permute_clk) begin
    permute_tag <= decode_tag;
    permute_operation <= decode_operation;
    permute_immediate <= decode_instruction.immediate;
    permute_pattern_a <= decode_instruction.permute_a;
    permute_pattern_b <= decode_instruction.permute_b;
    permute_write_all <= decode_write_all;
    permute_write_masked <= decode_write_masked;
    permute_accumulate <= decode_operation == OP_MAC;
    permute_vector_a <= read_a_data;
    permute_vector_b <= use_queue ? queue_lanes : read_b_data;
    permute_mask <= mask;
  end

  // Take the branch metrics and the frame start bit from the word of an ACS with pop
  vcp_clock_gate u_metrics_gate (
    .clk         (pipe_clk),
    .enable      (advance && decode_valid && decode_acs && decode_instruction.pop),
    .test_enable (test_enable),
    .gated_clk   (metrics_clk)
  );

  always_ff @(posedge metrics_clk) begin
    metrics <= decode_word[63:0];
    metrics_start <= decode_word[64];
  end

  // Register file
  logic [LANES-1:0]       writeback_lanes;
  logic [LANES-1:0][15:0] results;
  logic [LANES-1:0]       lane_writes;
  logic [LANES-1:0]       flags;
  logic                   writeback_valid;
  tag_t                   writeback_tag;

  assign writeback_lanes = {LANES{advance && writeback_valid}} & lane_writes;

  vcp_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk              (pipe_clk),
    .test_enable      (test_enable),
    .read_a_index     (decode_instruction.source_a),
    .read_b_index     (decode_instruction.source_b),
    .read_a_data      (read_a_data),
    .read_b_data      (read_b_data),
    .write_index      (writeback_tag.destination),
    .write_lanes      (writeback_lanes),
    .write_data       (results),
    .load_write       (vector_load),
    .load_write_index (vector_index),
    .load_write_lane  (vector_lane),
    .load_data        (request_data),
    .load_read        (response_vector),
    .load_read_index  (response_index),
    .load_read_lane   (response_lane),
    .load_read_data   (vector_element)
  );

  // Permute into the operand registers
  logic [LANES-1:0][15:0] permuted_a;
  logic [LANES-1:0][15:0] permuted_b;

  vcp_permute #(
    .LANES (LANES)
  ) u_permute_a (
    .pattern (permute_pattern_a),
    .index   (permute_tag.index),
    .source  (permute_vector_a),
    .result  (permuted_a)
  );

  vcp_permute #(
    .LANES (LANES)
  ) u_permute_b (
    .pattern (permute_pattern_b),
    .index   (permute_tag.index),
    .source  (permute_vector_b),
    .result  (permuted_b)
  );

  // Put start metrics in place of the operands at the first step of a frame
  // The choice is made ahead of the operand registers, so the one-cycle ACS path does not see it.
  logic                   start_metrics;
  logic [LANES-1:0][15:0] operand_a;
  logic [LANES-1:0][15:0] operand_b;

  assign start_metrics = permute_tag.acs && metrics_start;

  for (genvar l = 0; l < LANES; l++) begin : g_start
    logic        start_state;
    logic [15:0] start_a;

    // States 0 and 1 come from state 0, so only lanes 0 and 1 of block 0 start at 0
    assign start_state = (permute_tag.index == 3'd0) && (l < 2);
    assign start_a = start_state ? 16'h0000 : 16'h1000;
    assign operand_a[l] = start_metrics ? start_a : permuted_a[l];
    assign operand_b[l] = start_metrics ? 16'h1000 : permuted_b[l];
  end

  // Operand registers
  logic                   execute1_valid;
  tag_t                   execute1_tag;
  logic [4:0]             execute1_operation;
  logic [15:0]            execute1_immediate;
  logic [15:0]            execute1_labels;
  logic                   execute1_write_all;
  logic                   execute1_write_masked;
  logic                   execute1_accumulate;
  logic [LANES-1:0][15:0] execute1_operand_a;
  logic [LANES-1:0][15:0] execute1_operand_b;
  logic [LANES-1:0]       execute1_mask;
  logic [63:0]            execute1_metrics;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      execute1_valid <= 1'b0;
    end else if (advance) begin
      execute1_valid <= permute_valid;
    end
  end

  logic execute1_clk;

  vcp_clock_gate u_execute1_gate (
    .clk         (pipe_clk),
    .enable      (advance && permute_valid),
    .test_enable (test_enable),
    .gated_clk   (execute1_clk)
  );

  always_ff @(posedge execute1_clk) begin
    execute1_tag <= permute_tag;
    execute1_operation <= permute_operation;
    execute1_immediate <= permute_immediate;
    execute1_write_all <= permute_write_all;
    execute1_write_masked <= permute_write_masked;
    execute1_accumulate <= permute_accumulate;
    execute1_operand_a <= operand_a;
    execute1_operand_b <= operand_b;
    execute1_mask <= permute_mask;
  end

  // Load the ACS operands only for an ACS, and keep the branch labels apart from the shift amount
  logic acs_operand_clk;

  vcp_clock_gate u_acs_operand_gate (
    .clk         (pipe_clk),
    .enable      (advance && permute_valid && permute_tag.acs),
    .test_enable (test_enable),
    .gated_clk   (acs_operand_clk)
  );

  always_ff @(posedge acs_operand_clk) begin
    execute1_labels <= permute_immediate;
    execute1_metrics <= metrics;
  end

  // Execute 2 and write-back control
  logic execute2_valid;
  tag_t execute2_tag;
  logic execute2_accumulate;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      execute2_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end else if (advance) begin
      execute2_valid <= execute1_valid;
      writeback_valid <= execute2_valid;
    end
  end

  logic execute2_clk;
  logic accumulator_clk;
  logic writeback_clk;

  vcp_clock_gate u_execute2_gate (
    .clk         (pipe_clk),
    .enable      (advance && execute1_valid),
    .test_enable (test_enable),
    .gated_clk   (execute2_clk)
  );

  vcp_clock_gate u_accumulator_gate (
    .clk         (pipe_clk),
    .enable      (advance && execute2_valid && execute2_tag.multiply),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  vcp_clock_gate u_writeback_gate (
    .clk         (pipe_clk),
    .enable      (advance && execute2_valid),
    .test_enable (test_enable),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge execute2_clk) begin
    execute2_tag <= execute1_tag;
    execute2_accumulate <= execute1_accumulate;
  end

  always_ff @(posedge writeback_clk) begin
    writeback_tag <= execute2_tag;
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0] label;

    if (l < 8) begin : g_label
      assign label = execute1_labels[2 * l +: 2];
    end else begin : g_no_label
      assign label = 2'd0;
    end

    vcp_lane u_lane (
      .execute2_clk    (execute2_clk),
      .accumulator_clk (accumulator_clk),
      .writeback_clk   (writeback_clk),
      .operation       (execute1_operation),
      .operand_a       (execute1_operand_a[l]),
      .operand_b       (execute1_operand_b[l]),
      .immediate       (execute1_immediate),
      .immediate_bit   (execute1_immediate[l]),
      .label           (label),
      .branch_metrics  (execute1_metrics),
      .mask_bit        (execute1_mask[l]),
      .write_all       (execute1_write_all),
      .write_masked    (execute1_write_masked),
      .accumulate      (execute2_accumulate),
      .round_select    (writeback_tag.multiply),
      .round_shift     (writeback_tag.shift),
      .result          (results[l]),
      .flag            (flags[l]),
      .lane_write      (lane_writes[l])
    );
  end

  // Lane mask
  logic mask_writeback;

  assign mask_writeback = advance && writeback_valid && writeback_tag.mask_write;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      mask <= '1;
    end else if (mask_writeback) begin
      mask <= flags;
    end else if (mask_load) begin
      mask <= request_data[LANES-1:0];
    end
  end

  // Output registers
  logic [127:0] result_word;

  always_comb begin
    result_word = '0;
    for (int l = 0; l < WORD_LANES; l++) begin
      result_word[16 * l +: 16] = results[l];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      dec_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= writeback_valid && writeback_tag.send;
      dec_valid <= writeback_valid && writeback_tag.acs;
    end
  end

  logic output_clk;

  vcp_clock_gate u_output_gate (
    .clk         (pipe_clk),
    .enable      (advance && writeback_valid && writeback_tag.send),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= result_word;
  end

  always_ff @(posedge pipe_clk) begin
    if (advance && writeback_valid && writeback_tag.acs) begin
      dec_bits <= flags;
      dec_index <= writeback_tag.index;
    end
  end

  assign in_flight = decode_valid || permute_valid || execute1_valid || execute2_valid || writeback_valid;

  // Assertions
  logic [4:0] stage_valids;
  logic [2:0] output_valids;

  assign stage_valids = {decode_valid, permute_valid, execute1_valid, execute2_valid, writeback_valid};
  assign output_valids = {out_valid, dec_valid, in_credit};

  pipeline_holds_on_stall: assert property (@(posedge core_clk) disable iff (reset)
    $past(reset) || !$past(stall) || (stage_valids == $past(stage_valids)
                                      && output_valids == $past(output_valids)
                                      && decode_instruction == $past(decode_instruction)
                                      && permute_tag == $past(permute_tag)
                                      && execute1_operand_a == $past(execute1_operand_a)
                                      && execute1_operand_b == $past(execute1_operand_b)
                                      && writeback_tag == $past(writeback_tag)
                                      && results == $past(results)
                                      && out_data == $past(out_data)
                                      && dec_bits == $past(dec_bits)));

  mask_write_single: assert property (@(posedge pipe_clk) !(mask_writeback && mask_load));

  vector_access_drained: assert property (@(posedge pipe_clk) !((vector_load || response_vector) && in_flight));

endmodule
