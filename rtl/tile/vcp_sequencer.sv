// Tile sequencer

module vcp_sequencer
  import vcp_tile_pkg::*;
(
  input  logic         pipe_clk,
  input  logic         intake_clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         advance,

  // Load writes
  input  logic [15:0]  load_data,
  input  logic         control_write,
  input  logic         loop_start_write,
  input  logic         loop_end_write,
  input  logic         loop_count_write,
  input  logic [2:0]   stage_write,
  input  logic         commit_write,
  input  logic [3:0]   commit_entry,

  // Pipeline state
  input  logic         queue_empty,
  input  logic [3:0]   queue_occupancy,
  input  logic         in_flight,
  input  logic         out_valid,
  input  logic         dec_valid,

  // Issue
  output instruction_t fetched,
  output logic         issue,

  // State
  output logic         hold,
  output logic         drained,
  output logic         idle,
  output logic [15:0]  status,
  output logic [3:0]   loop_start,
  output logic [3:0]   loop_end,
  output logic [15:0]  loop_count,
  output logic [INSTRUCTION_BITS-1:0] staging
);

  // Loader registers
  always_ff @(posedge intake_clk) begin
    if (reset) begin
      hold <= 1'b1;
      loop_start <= 4'd0;
      loop_end <= 4'd0;
      loop_count <= 16'd0;
      staging <= '0;
    end else begin
      if (control_write) begin
        hold <= load_data[0];
      end
      if (loop_start_write) begin
        loop_start <= load_data[3:0];
      end
      if (loop_end_write) begin
        loop_end <= load_data[3:0];
      end
      if (loop_count_write) begin
        loop_count <= load_data;
      end
      if (stage_write[0]) begin
        staging[15:0] <= load_data;
      end
      if (stage_write[1]) begin
        staging[31:16] <= load_data;
      end
      if (stage_write[2]) begin
        staging[43:32] <= load_data[11:0];
      end
    end
  end

  // Instruction buffer
  logic [ENTRIES-1:0][INSTRUCTION_BITS-1:0] entries;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                        entry_enable;
    logic                        entry_clk;
    logic [INSTRUCTION_BITS-1:0] entry;

    assign entry_enable = commit_write && commit_entry == 4'(e);

    vcp_clock_gate u_gate (
      .clk         (intake_clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= staging;
    end

    assign entries[e] = entry;
  end

  // Fetch
  logic [3:0]   program_counter;
  instruction_t entry_word;

  always_comb begin
    entry_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_word |= entries[e] & {INSTRUCTION_BITS{program_counter == 4'(e)}};
    end
  end

  // Clear a HALT's pop and send bits here, so that it neither waits for nor takes a word, and sends nothing
  always_comb begin
    fetched = entry_word;
    if (entry_word.operation == OP_HALT) begin
      fetched.pop = 1'b0;
      fetched.send = 1'b0;
    end
  end

  // Issue
  logic halted;
  logic waiting;

  assign waiting = !hold && !halted && fetched.pop && queue_empty;
  assign issue = !reset && !hold && !halted && !(fetched.pop && queue_empty);

  // Next entry and loop count
  logic [15:0] loop_remaining;
  logic        loop_end_reached;
  logic        loop_done;
  logic [3:0]  next_counter;

  assign loop_end_reached = program_counter == loop_end;
  assign loop_done = (loop_count != 16'd0) && (loop_remaining[15:1] == 15'd0);
  assign next_counter = (loop_end_reached && !loop_done) ? loop_start : program_counter + 4'd1;

  // Restart at entry 0 while held, so that clearing the hold starts the program.
  // The hold acts under a stall too, since a held tile issues nothing.
  always_ff @(posedge pipe_clk) begin
    if (reset || hold) begin
      program_counter <= 4'd0;
      halted <= 1'b0;
      loop_remaining <= loop_count;
    end else if (advance && issue) begin
      program_counter <= next_counter;
      halted <= fetched.operation == OP_HALT;
      if (loop_end_reached && loop_remaining != 16'd0) begin
        loop_remaining <= loop_remaining - 16'd1;
      end
    end
  end

  // Drain and idle
  assign drained = !in_flight && !out_valid && !dec_valid;
  assign idle = drained && (halted || waiting);

  assign status = {4'd0, queue_occupancy, program_counter, waiting, halted, drained, hold};

endmodule
