// Stage FIFO

module vcp_stage_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         tile_stall,
  input  logic         tile_out_valid,
  input  logic [127:0] tile_out_data,
  input  logic         tile_dec_valid,
  input  logic [7:0]   tile_dec_bits,
  input  logic [2:0]   tile_dec_index,
  output logic         dec_valid,
  output logic [7:0]   dec_bits,
  output logic [2:0]   dec_index,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop,
  output logic         full
);

  // The FIFO holds 66 words: 64 in the macros, one on the macro read port and one in the head register.
  // The count takes a word when it leaves the capture register, so that the tile's out_valid pin feeds
  // only the capture register and its gate. A word taken at edge n-1 is counted at edge n, where the
  // full flag sets; the stall register follows at edge n+1, so the capture register can still take
  // words at edges n and n+1. Full is therefore set at 64 counted words.
  localparam logic [6:0] CAPACITY = 7'd66;
  localparam logic [6:0] FULL_LEVEL = CAPACITY - 7'd2;

  logic         capture_take;
  logic         capture_valid;
  logic [127:0] capture_data;
  logic         capture_clk;
  logic         decision_take;
  logic         decision_clk;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         memory_empty;
  logic         memory_write;
  logic         memory_read;
  logic [127:0] read_data;
  logic         read_valid;
  logic         head_free;
  logic         head_from_read;
  logic         head_from_capture;
  logic         head_load;
  logic         head_clk;
  logic [6:0]   occupancy;
  logic [6:0]   occupancy_next;

  // Capture at the tile's pins
  // Take a word only in a cycle without stall, because a stalled tile holds its valid outputs high.
  assign capture_take = tile_out_valid && !tile_stall;
  assign decision_take = tile_dec_valid && !tile_stall;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_valid <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      capture_valid <= capture_take;
      dec_valid <= decision_take;
    end
  end

  vcp_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(capture_take),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= tile_out_data;
  end

  // Capture the decision word
  vcp_clock_gate u_decision_gate (
    .clk(core_clk),
    .enable(decision_take),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    dec_bits <= tile_dec_bits;
    dec_index <= tile_dec_index;
  end

  // Keep words in order: head, read port, macros, capture
  assign memory_empty = write_pointer == read_pointer;
  assign head_free = !head_valid || pop;
  assign head_from_read = head_free && read_valid;
  assign head_from_capture = head_free && !read_valid && memory_empty && capture_valid;
  assign head_load = head_from_read || head_from_capture;
  assign memory_write = capture_valid && !head_from_capture;
  assign memory_read = !memory_empty && (!read_valid || head_from_read);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (memory_write)
        write_pointer <= write_pointer + 7'd1;
      if (memory_read)
        read_pointer <= read_pointer + 7'd1;
      read_valid <= memory_read || (read_valid && !head_from_read);
      head_valid <= head_load || (head_valid && !pop);
    end
  end

  // Store low and high halves
  // The macro read port holds its word until the next read and serves as the second output stage.
  vcp_regfile_64x64 u_memory_low (
    .clk(core_clk),
    .read_enable(memory_read),
    .read_address(read_pointer[5:0]),
    .read_data(read_data[63:0]),
    .write_enable(memory_write),
    .write_address(write_pointer[5:0]),
    .write_data(capture_data[63:0])
  );

  vcp_regfile_64x64 u_memory_high (
    .clk(core_clk),
    .read_enable(memory_read),
    .read_address(read_pointer[5:0]),
    .read_data(read_data[127:64]),
    .write_enable(memory_write),
    .write_address(write_pointer[5:0]),
    .write_data(capture_data[127:64])
  );

  // Load the head
  vcp_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= read_valid ? read_data : capture_data;
  end

  // Count words and flag full
  always_comb begin
    occupancy_next = occupancy;
    if (capture_valid && !pop)
      occupancy_next = occupancy + 7'd1;
    if (pop && !capture_valid)
      occupancy_next = occupancy - 7'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      occupancy <= '0;
      full <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      full <= occupancy_next >= FULL_LEVEL;
    end
  end

  // Check that a held word is taken once (R3)
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    capture_valid == $past(core_rst_n && tile_out_valid && !tile_stall));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    dec_valid == $past(core_rst_n && tile_dec_valid && !tile_stall));

  // Check for overflow
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    occupancy + 7'(capture_valid) <= CAPACITY);
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(memory_write && (write_pointer - read_pointer) == 7'd64));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    occupancy == 7'(read_valid) + 7'(head_valid) + (write_pointer - read_pointer));

  // Pop only a waiting word
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !pop || head_valid);

endmodule
