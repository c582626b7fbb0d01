// Viterbi decoder

module vcp_decoder (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [4:0]   dec_ctrl,
  input  logic [15:0]  frame_steps,
  input  logic [7:0]   dec_valid,
  input  logic [63:0]  dec_bits,
  input  logic [23:0]  dec_index,
  output logic         survivor_full,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  logic                read_enable;
  logic [1:0]          read_slot;
  logic [5:0]          read_step;
  logic [63:0]         read_data;
  logic                release_valid;
  logic [1:0]          release_slot;
  logic [3:0]          slot_busy;
  logic [3:0]          slot_final;
  logic [3:0][5:0]     slot_last_step;
  logic                packing;
  logic                tracing;
  logic                clear;
  logic                cleared;
  logic                decoder_active;
  logic                decoder_clk;

  // Clock the decoder for a decision word, a due or running pass, an unsent word or reset
  // A clear by DEC_CTRL bit 3 needs one edge only, since every register that it clears then holds.
  assign clear = !core_rst_n || !dec_ctrl[3];

  always_ff @(posedge core_clk) begin
    cleared <= clear;
  end

  assign decoder_active = !core_rst_n || (clear && !cleared) || packing || tracing;

  vcp_clock_gate u_decoder_gate (
    .clk(core_clk),
    .enable(decoder_active),
    .test_enable(scan_en),
    .gated_clk(decoder_clk)
  );

  vcp_survivor u_survivor (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .decoder_clk    (decoder_clk),
    .enable         (dec_ctrl[3]),
    .tile           (dec_ctrl[2:0]),
    .frame_steps    (frame_steps),
    .dec_valid      (dec_valid),
    .dec_bits       (dec_bits),
    .dec_index      (dec_index),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_step      (read_step),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .slot_busy      (slot_busy),
    .slot_final     (slot_final),
    .slot_last_step (slot_last_step),
    .packing        (packing),
    .survivor_full  (survivor_full)
  );

  vcp_traceback u_traceback (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .decoder_clk    (decoder_clk),
    .enable         (dec_ctrl[3]),
    .send           (dec_ctrl[4]),
    .slot_busy      (slot_busy),
    .slot_final     (slot_final),
    .slot_last_step (slot_last_step),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_step      (read_step),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .active         (tracing)
  );

endmodule
