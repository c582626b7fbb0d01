// Survivor ring

module vcp_survivor (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            decoder_clk,
  input  logic            enable,
  input  logic [2:0]      tile,
  input  logic [15:0]     frame_steps,
  input  logic [7:0]      dec_valid,
  input  logic [63:0]     dec_bits,
  input  logic [23:0]     dec_index,
  input  logic            read_enable,
  input  logic [1:0]      read_slot,
  input  logic [5:0]      read_step,
  output logic [63:0]     read_data,
  input  logic            release_valid,
  input  logic [1:0]      release_slot,
  output logic [3:0]      slot_busy,
  output logic [3:0]      slot_final,
  output logic [3:0][5:0] slot_last_step,
  output logic            packing,
  output logic            survivor_full
);

  logic clear;

  assign clear = !core_rst_n || !enable;

  // Select the ACS tile
  logic [7:0][7:0] bits_by_tile;
  logic [7:0][2:0] index_by_tile;
  logic            input_valid;
  logic [7:0]      input_bits;
  logic [2:0]      input_index;

  assign bits_by_tile = dec_bits;
  assign index_by_tile = dec_index;

  always_ff @(posedge core_clk) begin
    if (clear)
      input_valid <= 1'b0;
    else
      input_valid <= dec_valid[tile];
  end

  always_ff @(posedge core_clk) begin
    if (dec_valid[tile]) begin
      input_bits <= bits_by_tile[tile];
      input_index <= index_by_tile[tile];
    end
  end

  // Flag an arriving word to the decoder's gate
  assign packing = input_valid;

  // Pack decision words
  logic [7:0]  arriving;
  logic [7:0]  arrived;
  logic [63:0] word;
  logic [63:0] merged;
  logic        step_done;

  assign arriving = {7'd0, input_valid} << input_index;
  assign step_done = input_valid && &(arrived | arriving);

  for (genvar b = 0; b < 8; b++) begin : g_byte
    assign merged[8*b +: 8] = arriving[b] ? input_bits : word[8*b +: 8];
  end

  always_ff @(posedge decoder_clk) begin
    if (clear || step_done)
      arrived <= 8'd0;
    else
      arrived <= arrived | arriving;
  end

  always_ff @(posedge decoder_clk) begin
    if (input_valid)
      word <= merged;
  end

  // Advance the writer
  logic [1:0]  write_slot;
  logic [1:0]  next_slot;
  logic [5:0]  write_step;
  logic [15:0] frame_step;
  logic        frame_end;
  logic        block_end;

  assign next_slot = write_slot + 2'd1;
  assign frame_end = frame_steps != 16'd0 && frame_step == frame_steps;
  assign block_end = write_step == 6'd63 || frame_end;

  always_ff @(posedge decoder_clk) begin
    if (clear) begin
      write_slot <= 2'd0;
      write_step <= 6'd0;
    end else if (step_done && block_end) begin
      write_slot <= next_slot;
      write_step <= 6'd0;
    end else if (step_done) begin
      write_step <= write_step + 6'd1;
    end
  end

  // Count steps from 1 to compare directly with FRAME_STEPS
  always_ff @(posedge decoder_clk) begin
    if (clear || (step_done && frame_end))
      frame_step <= 16'd1;
    else if (step_done)
      frame_step <= frame_step + 16'd1;
  end

  // Mark busy and final slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic written;
    logic released;

    assign written = step_done && write_slot == 2'(s);
    assign released = release_valid && release_slot == 2'(s);

    always_ff @(posedge decoder_clk) begin
      if (clear) begin
        slot_busy[s] <= 1'b0;
        slot_final[s] <= 1'b0;
      end else if (written) begin
        slot_busy[s] <= 1'b1;
        slot_final[s] <= frame_end;
      end else if (released) begin
        slot_busy[s] <= 1'b0;
        slot_final[s] <= 1'b0;
      end
    end

    always_ff @(posedge decoder_clk) begin
      if (written)
        slot_last_step[s] <= write_step;
    end
  end

  // Raise the full flag
  //
  // The flag stays on the ungated clock, because it follows the writer one cycle late and also follows
  // the frame length, which can change while no word arrives.
  //
  // The flag rises while the writer packs the last step before a busy slot. The packer writes a step
  // only with its eighth word, so up to 15 more words can arrive before a write would reach that slot.
  // Words reach the packer one a cycle at most, through this register, the stall register, the tile's
  // output register, the capture register and the tile select register, which with a cycle of slack
  // for the stall makes 6 words.
  logic full_next;

  assign full_next = (write_step == 6'd0 && slot_busy[write_slot]) || (block_end && slot_busy[next_slot]);

  always_ff @(posedge core_clk) begin
    if (clear)
      survivor_full <= 1'b0;
    else
      survivor_full <= full_next;
  end

  // Split the ring over both macros
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;
  logic        read_high;

  vcp_regfile_128x64 u_regfile_low (
    .clk           (core_clk),
    .read_enable   (read_enable && !read_slot[1]),
    .read_address  ({read_slot[0], read_step}),
    .read_data     (read_data_low),
    .write_enable  (step_done && !write_slot[1]),
    .write_address ({write_slot[0], write_step}),
    .write_data    (merged)
  );

  vcp_regfile_128x64 u_regfile_high (
    .clk           (core_clk),
    .read_enable   (read_enable && read_slot[1]),
    .read_address  ({read_slot[0], read_step}),
    .read_data     (read_data_high),
    .write_enable  (step_done && write_slot[1]),
    .write_address ({write_slot[0], write_step}),
    .write_data    (merged)
  );

  always_ff @(posedge decoder_clk) begin
    if (read_enable)
      read_high <= read_slot[1];
  end

  assign read_data = read_high ? read_data_high : read_data_low;

  // Never enter a held slot
  always @(posedge core_clk) begin
    if (!clear)
      writer_enters_free_slot: assert (!(step_done && write_step == 6'd0 && slot_busy[write_slot]));
  end

endmodule
