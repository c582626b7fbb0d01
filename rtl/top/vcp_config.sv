// Configuration ring and loader

module vcp_config #(
  parameter logic [7:0] NODE_ID = 8'h01
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic [7:0]   load_valid,
  output logic         load_write,
  output logic [8:0]   load_addr,
  output logic [15:0]  load_data,
  input  logic [7:0]   load_ack,
  input  logic [7:0]   load_error,
  input  logic [127:0] load_rdata,
  output logic [35:0]  xbar_sel,
  output logic [4:0]   dec_ctrl,
  output logic [15:0]  frame_steps,
  output logic [23:0]  stage_pos,
  input  logic [9:0]   top_status
);

  logic        ring_rst_n_sync;
  logic        core_reset_flag;
  logic        core_reset_flag_sync;
  logic        core_reset_ack;
  logic        core_reset_ack_sync;
  logic        ring_reset_flag;
  logic        ring_reset_flag_sync;
  logic        ring_reset_ack;
  logic        ring_reset_ack_sync;
  logic        request_toggle;
  logic        request_sync;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic        answer_toggle;
  logic        answer_sync;
  logic        answer_error;
  logic [15:0] answer_data;
  logic        request_launch;
  logic        request_open;
  logic        answer_taken;
  logic        request_taken;
  logic        register_write;
  logic [4:0]  register_address;
  logic [15:0] register_write_data;
  logic        register_readable;
  logic        register_writable;
  logic [15:0] register_read_data;

  // Ring reset
  vcp_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_rst_n_sync)
  );

  // Synchronize the toggles and the reset handshakes
  // Only these six signals cross. Request and answer fields are held registers that are read only after
  // their toggle has been synchronized.
  //
  // Each domain raises its reset flag and keeps it until the other domain acknowledges, and that domain
  // acknowledges only with its side of the toggle handshake idle. The node ends an outstanding request
  // with ERROR on a core reset, and the core levels both of its toggle copies, so no request is repeated.
  vcp_sync2 u_core_reset_flag_sync (
    .clk (ring_clk),
    .d   (core_reset_flag),
    .q   (core_reset_flag_sync)
  );

  vcp_sync2 u_core_reset_ack_sync (
    .clk (core_clk),
    .d   (core_reset_ack),
    .q   (core_reset_ack_sync)
  );

  vcp_sync2 u_ring_reset_flag_sync (
    .clk (core_clk),
    .d   (ring_reset_flag),
    .q   (ring_reset_flag_sync)
  );

  vcp_sync2 u_ring_reset_ack_sync (
    .clk (ring_clk),
    .d   (ring_reset_ack),
    .q   (ring_reset_ack_sync)
  );

  vcp_sync2 u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  vcp_sync2 u_answer_sync (
    .clk (ring_clk),
    .d   (answer_toggle),
    .q   (answer_sync)
  );

  // Ring side
  vcp_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n_sync),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .core_reset_flag_sync (core_reset_flag_sync),
    .core_reset_ack       (core_reset_ack),
    .ring_reset_flag      (ring_reset_flag),
    .ring_reset_ack_sync  (ring_reset_ack_sync),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .answer_sync          (answer_sync),
    .answer_error         (answer_error),
    .answer_data          (answer_data),
    .request_launch       (request_launch),
    .request_open         (request_open),
    .answer_taken         (answer_taken)
  );

  // Core side
  vcp_loader u_loader (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .core_reset_flag      (core_reset_flag),
    .core_reset_ack_sync  (core_reset_ack_sync),
    .ring_reset_flag_sync (ring_reset_flag_sync),
    .ring_reset_ack       (ring_reset_ack),
    .request_sync         (request_sync),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .answer_toggle        (answer_toggle),
    .answer_error         (answer_error),
    .answer_data          (answer_data),
    .request_taken        (request_taken),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_readable    (register_readable),
    .register_writable    (register_writable),
    .register_read_data   (register_read_data),
    .load_valid           (load_valid),
    .load_write           (load_write),
    .load_addr            (load_addr),
    .load_data            (load_data),
    .load_ack             (load_ack),
    .load_error           (load_error),
    .load_rdata           (load_rdata)
  );

  vcp_top_regs u_top_regs (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .write_enable (register_write),
    .address      (register_address),
    .write_data   (register_write_data),
    .readable     (register_readable),
    .writable     (register_writable),
    .read_data    (register_read_data),
    .top_status   (top_status),
    .xbar_sel     (xbar_sel),
    .dec_ctrl     (dec_ctrl),
    .frame_steps  (frame_steps),
    .stage_pos    (stage_pos)
  );

  // Handshake checks across the two domains
  // The core takes a request within three core cycles of its launch, well inside one ring cycle, so the
  // ring side still shows that request as open with the same toggle.
  request_was_launched: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !request_taken || (request_open && request_toggle == request_sync));

  one_request_in_flight: assert property (@(posedge ring_clk) disable iff (!ring_rst_n_sync)
    !request_launch || answer_toggle == request_toggle);

  answer_was_sent: assert property (@(posedge ring_clk) disable iff (!ring_rst_n_sync)
    !answer_taken || answer_toggle == request_toggle);

endmodule
