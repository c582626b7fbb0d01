// Ascidian-VCP top-level testbench

module vcp_tb;

  // ring packets
  localparam logic [7:0] NODE = 8'h01;
  localparam logic [1:0] OP_POLL = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // ring status codes
  localparam logic [3:0] STATUS_NONE = 4'h0;
  localparam logic [3:0] STATUS_ACCEPTED = 4'h1;
  localparam logic [3:0] STATUS_BUSY = 4'h2;
  localparam logic [3:0] STATUS_RESET = 4'h3;
  localparam logic [3:0] STATUS_PENDING = 4'h4;
  localparam logic [3:0] STATUS_DONE = 4'h5;
  localparam logic [3:0] STATUS_ERROR = 4'h6;
  localparam logic [3:0] STATUS_INVALID = 4'h7;

  // top registers
  localparam logic [15:0] XBAR_SEL = 16'h0000;
  localparam logic [15:0] DEC_CTRL = 16'h0010;
  localparam logic [15:0] FRAME_STEPS = 16'h0011;
  localparam logic [15:0] TOP_STATUS = 16'h0012;
  localparam logic [15:0] STAGE_POS = 16'h0018;

  // tile registers
  localparam int TILES = 8;
  localparam int LANES = 8;
  localparam int CTRL = 'h000;
  localparam int STATUS = 'h001;
  localparam int LOOP_START = 'h002;
  localparam int LOOP_END = 'h003;
  localparam int LOOP_COUNT = 'h004;
  localparam int MASK = 'h005;
  localparam int STAGE0 = 'h008;
  localparam int COMMIT = 'h010;
  localparam int VREG = 'h100;

  // case arrays
  localparam int RING_LINES = 4096;
  localparam int WORDS = 16384;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // streams
  logic [127:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;

  // ring
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  // test pins, held in functional mode
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  vcp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  vcp_tb_stream_monitor stream_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

  vcp_tb_ring_monitor ring_monitor (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // run settings
  real period_ns = 1.111;
  string test_name = "workload";
  string cases_folder = "tests/cases";
  logic [31:0] seed = 32'd1;

  // clocks
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle++;

  // report and stop
  task automatic note(input string text);
    $display("%11.1f ns  %s", $realtime, text);
  endtask

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (core cycle %0d, %0.1f ns)", reason, cycle, $realtime);
    $fatal(1);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [15:0] tile_address(input int tile, input int offset);
    return 16'(32'h1000 + 32'h200 * tile + offset);
  endfunction

  // case data

  string case_name = "";
  logic [31:0] counts [0:2];
  logic [39:0] ring_lines [0:RING_LINES-1];
  logic [127:0] in_words [0:WORDS-1];
  logic [127:0] expect_words [0:WORDS-1];
  int ring_count = 0;
  int in_count = 0;
  int expect_count = 0;

  // Tiles are identical, so a case can run on other tiles: tile t becomes tile (t + rotation) mod 8
  // in the tile register addresses, the crossbar's tile destinations and FIFO sources, DEC_CTRL,
  // the STAGE_POS addresses and the FIFO flags of TOP_STATUS.
  function automatic logic [39:0] rotated(input logic [39:0] line, input int rotation);
    logic [15:0] address;
    logic [15:0] data;
    address = line[31:16];
    data = line[15:0];
    if (address >= 16'h1000 && address < 16'h2000)
      address = tile_address((int'(address[11:9]) + rotation) % TILES, int'(address[8:0]));
    if (address <= 16'h0008 && data[3:0] < 4'd8) data[3:0] = 4'((int'(data[3:0]) + rotation) % TILES);
    if (address < 16'h0008) address = 16'((int'(address) + rotation) % TILES);
    if (address >= STAGE_POS && address < STAGE_POS + 16'(TILES))
      address = STAGE_POS + 16'((int'(address - STAGE_POS) + rotation) % TILES);
    if (address == DEC_CTRL) data[2:0] = 3'((int'(data[2:0]) + rotation) % TILES);
    if (address == TOP_STATUS) data[7:0] = 8'({data[7:0], data[7:0]} >> (TILES - rotation));
    return {line[39:32], address, data};
  endfunction

  // register values that the case leaves behind
  logic [15:0] top_shadow [0:18];
  bit tile_released [0:TILES-1];
  int sample_destinations = 0;

  task automatic load_case(input string name, input int rotation = 0);
    string folder;
    case_name = name;
    folder = {cases_folder, "/", name};
    for (int i = 0; i < 3; i++) counts[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] > RING_LINES || counts[1] > WORDS || counts[2] > WORDS)
      fail($sformatf("case %s: counts %0d %0d %0d missing or too large", name, counts[0], counts[1], counts[2]));
    ring_count = counts[0];
    in_count = counts[1];
    expect_count = counts[2];
    if (ring_count > 0) $readmemh({folder, "/ring.hex"}, ring_lines);
    if (in_count > 0) $readmemh({folder, "/in.hex"}, in_words);
    if (expect_count > 0) $readmemh({folder, "/expect.hex"}, expect_words);
    for (int i = 0; i < ring_count; i++) ring_lines[i] = rotated(ring_lines[i], rotation);

    // follow the configuration
    for (int i = 0; i <= 18; i++) top_shadow[i] = (i <= 8) ? 16'h000F : 16'h0000;
    for (int t = 0; t < TILES; t++) tile_released[t] = 1'b0;
    for (int i = 0; i < ring_count; i++) begin
      logic [15:0] address;
      logic [15:0] data;
      address = ring_lines[i][31:16];
      data = ring_lines[i][15:0];
      if (ring_lines[i][39:32] != 8'h01) continue;
      if (address <= 16'h0011) top_shadow[address] = data;
      if (address >= 16'h1000 && address < 16'h2000 && address[8:0] == 9'(CTRL))
        tile_released[(address - 16'h1000) >> 9] = !data[0];
    end
    sample_destinations = 0;
    for (int d = 0; d <= 8; d++) if (top_shadow[d][3:0] == 4'd8) sample_destinations++;
    note($sformatf("case %s on tiles rotated by %0d: %0d ring transactions, %0d input words, %0d result words",
                   name, rotation, ring_count, in_count, expect_count));
  endtask

  // streams, driven and checked on the falling edge

  // set by the sequence on a rising edge
  bit stream_enable = 1'b0;
  int stream_limit = 0;
  int stream_restarts = 0;
  bit checking = 1'b0;
  int gap_min = 0;
  int gap_max = 0;
  int gap_long = 0;
  int ready_low_max = 0;
  int ready_high_max = 1;
  bit ready_hold = 1'b0;

  // kept by the stream process
  int in_index = 0;
  int out_index = 0;
  int restarts_seen = 0;
  int gap_left = 0;
  int ready_left = 0;
  bit ready_level = 1'b1;
  logic [31:0] stream_random = 32'h1234_5678;
  longint last_move = 0;
  bit count_check = 1'b0;
  int count_words = 0;
  logic [127:0] count_last = '0;
  longint out_cycle [0:WORDS-1];
  real out_time [0:WORDS-1];

  // words taken and sent in a window of the stream
  longint rate_from = -1;
  longint rate_to = -1;
  int rate_taken = 0;
  int rate_sent = 0;

  always @(negedge core_clk) begin
    if (restarts_seen != stream_restarts) begin
      restarts_seen = stream_restarts;
      in_index = 0;
      out_index = 0;
      gap_left = 0;
    end

    // offer the next sample word
    if (gap_left > 0) gap_left--;
    if (stream_enable && in_index < stream_limit && gap_left == 0) begin
      in_valid = 1'b1;
      in_data = in_words[in_index];
    end else begin
      in_valid = 1'b0;
      in_data = {4{32'hA5C3_5A3C}};
    end
    if (in_valid && in_ready && checking) begin
      in_index++;
      last_move = cycle;
      if (cycle >= rate_from && cycle < rate_to) rate_taken++;
      if (gap_max > 0) begin
        stream_random = xorshift(stream_random);
        if (gap_long > 0 && in_index % 16 == 0) gap_left = 1 + gap_long;
        else if (stream_random[1:0] != 2'b00) gap_left = 1 + gap_min + int'(stream_random[31:8] % (gap_max - gap_min + 1));
      end
    end

    // apply back-pressure
    if (ready_hold) begin
      out_ready = 1'b0;
    end else if (ready_low_max == 0) begin
      out_ready = 1'b1;
    end else begin
      if (ready_left == 0) begin
        ready_level = !ready_level;
        stream_random = xorshift(stream_random);
        ready_left = 1 + int'(stream_random[31:8] % (ready_level ? ready_high_max : ready_low_max));
      end
      ready_left--;
      out_ready = ready_level;
    end

    // words that count up by one in every lane, with none lost or repeated
    if (count_check && out_valid && out_ready) begin
      logic [127:0] next;
      for (int l = 0; l < 8; l++) next[16 * l +: 16] = count_last[16 * l +: 16] + 16'd1;
      if (count_words > 0 && out_data != next)
        fail($sformatf("counting word %0d is %032h after %032h", count_words, out_data, count_last));
      count_last = out_data;
      count_words++;
      last_move = cycle;
    end

    // check each result word as it moves
    if (checking && out_valid && out_ready) begin
      if (out_index >= expect_count)
        fail($sformatf("case %s: result word %0d beyond the %0d expected: %032h", case_name, out_index, expect_count, out_data));
      if (out_data != expect_words[out_index])
        fail($sformatf("case %s: result word %0d is %032h, expected %032h", case_name, out_index, out_data, expect_words[out_index]));
      out_cycle[out_index] = cycle;
      out_time[out_index] = $realtime;
      out_index++;
      last_move = cycle;
      if (cycle >= rate_from && cycle < rate_to) rate_sent++;
    end
  end

  task automatic stream_start(input int limit);
    @(posedge core_clk);
    stream_limit = limit;
    stream_enable = 1'b1;
    last_move = cycle;
  endtask

  task automatic stream_stop();
    @(posedge core_clk);
    stream_enable = 1'b0;
  endtask

  task automatic set_gaps(input int low, input int high, input int long_gap = 0);
    @(posedge core_clk);
    gap_min = low;
    gap_max = high;
    gap_long = long_gap;
  endtask

  task automatic set_back_pressure(input int low_max, input int high_max);
    @(posedge core_clk);
    ready_low_max = low_max;
    ready_high_max = high_max;
  endtask

  task automatic hold_results(input bit hold);
    @(posedge core_clk);
    ready_hold = hold;
    last_move = cycle;
  endtask

  // wait for result words, with a watchdog on progress
  task automatic wait_results(input int count, input longint quiet_limit = 20000);
    while (out_index < count) begin
      @(posedge core_clk);
      if (!ready_hold && cycle - last_move > quiet_limit)
        fail($sformatf("case %s: no stream word moved for %0d cycles, %0d of %0d input words taken, %0d of %0d results",
                       case_name, quiet_limit, in_index, in_count, out_index, expect_count));
    end
  endtask

  // every result, then nothing more
  task automatic finish_stream(input int settle = 1000);
    wait_results(expect_count);
    repeat (settle) @(posedge core_clk);
    if (in_index != in_count) fail($sformatf("case %s: %0d of %0d input words taken", case_name, in_index, in_count));
    note($sformatf("case %s: %0d result words checked", case_name, out_index));
  endtask

  // ring master

  // Every ring transaction goes through one agent process, because Verilator copies a task with
  // timing controls into each caller and a bench with a copy per call takes minutes to build.
  localparam int RING_PACKET = 0;
  localparam int RING_REQUEST = 1;
  localparam int RING_PAIR = 2;
  localparam int RING_RESET = 3;
  localparam int RING_TEST_RESET = 4;

  typedef struct packed {
    int kind;
    int line;
    logic [7:0] node;
    logic [1:0] operation;
    logic [15:0] address;
    logic [15:0] data;
    int length;
    int core_reset_byte;
    int ring_reset_byte;
    logic [15:0] allowed;
    logic check_echo;
    logic [15:0] expected_data;
    logic [15:0] field;
    int reset_tries;
  } ring_op_t;

  ring_op_t ring_queue [$];
  bit ring_busy = 1'b0;
  logic [7:0] tx_bytes [0:11];
  logic [7:0] rx_bytes [0:11];
  int poll_delay = 4;
  int reset_delay = 0;
  int requests = 0;
  int polls_sent = 0;

  // what the node sent back last
  logic [3:0] reply_status = STATUS_NONE;
  logic [15:0] echo_address = '0;
  logic [15:0] echo_data = '0;
  logic [3:0] answer_status = STATUS_NONE;
  logic [15:0] answer_data = '0;

  function automatic logic [15:0] only(input logic [3:0] status);
    return 16'(1) << status;
  endfunction

  function automatic string status_name(input logic [3:0] status);
    case (status)
      STATUS_NONE: return "NONE";
      STATUS_ACCEPTED: return "ACCEPTED";
      STATUS_BUSY: return "BUSY";
      STATUS_RESET: return "RESET";
      STATUS_PENDING: return "PENDING";
      STATUS_DONE: return "DONE";
      STATUS_ERROR: return "ERROR";
      STATUS_INVALID: return "INVALID";
      default: return $sformatf("0x%h", status);
    endcase
  endfunction

  function automatic string describe(input ring_op_t op);
    string text;
    text = $sformatf("%s at %04h", op.operation == OP_WRITE ? "WRITE" : op.operation == OP_READ ? "READ" :
                     op.operation == OP_POLL ? "POLL" : "reserved operation", op.address);
    if (op.line >= 0) text = $sformatf("%s (case %s, ring line %0d)", text, case_name, op.line);
    return text;
  endfunction

  // send bytes in consecutive cycles and collect what the node sends on
  task automatic ring_burst(input int count, input int core_reset_byte, input int ring_reset_byte);
    for (int i = 0; i <= count; i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        if (ring_out_valid !== 1'b1) fail($sformatf("ring byte %0d of %0d was not sent on one ring cycle later", i - 1, count));
        rx_bytes[i - 1] = ring_out_data;
      end
      if (i < count) begin
        ring_in_data = tx_bytes[i];
        ring_in_valid = 1'b1;
      end else begin
        ring_in_data = 8'h00;
        ring_in_valid = 1'b0;
      end
      if (i == ring_reset_byte) ring_rst_n = 1'b0;
      if (i == core_reset_byte) begin
        fork
          begin
            repeat (1 + reset_delay) @(negedge core_clk);
            core_rst_n = 1'b0;
          end
        join_none
      end
    end
    reply_status = rx_bytes[1][7:4];
    echo_address = {rx_bytes[2], rx_bytes[3]};
    echo_data = {rx_bytes[4], rx_bytes[5]};
  endtask

  function automatic void fill_packet(input int offset, input logic [7:0] node, input logic [1:0] operation,
                                      input logic [15:0] address, input logic [15:0] data);
    tx_bytes[offset] = node;
    tx_bytes[offset + 1] = {6'b0, operation};
    tx_bytes[offset + 2] = address[15:8];
    tx_bytes[offset + 3] = address[7:0];
    tx_bytes[offset + 4] = data[15:8];
    tx_bytes[offset + 5] = data[7:0];
  endfunction

  initial begin : ring_agent
    ring_op_t op;
    forever begin
      @(posedge ring_clk);
      while (ring_queue.size() > 0) begin
        ring_busy = 1'b1;
        op = ring_queue.pop_front();

        // ring reset
        if (op.kind == RING_RESET) begin
          if (ring_rst_n) begin
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
          end
          repeat (op.length) @(negedge ring_clk);
          ring_rst_n = 1'b1;
          @(negedge ring_clk);
          continue;
        end

        // In test mode the synchronizer is bypassed, so a ring reset pulled under a passing packet
        // must stop ring_out_valid at the next edge.
        if (op.kind == RING_TEST_RESET) begin
          @(negedge ring_clk);
          ring_in_data = 8'h02;
          ring_in_valid = 1'b1;
          @(negedge ring_clk);
          ring_in_data = 8'h00;
          test_mode = 1'b1;
          ring_rst_n = 1'b0;
          @(negedge ring_clk);
          if (ring_out_valid !== 1'b0) fail("ring_out_valid still 1 one edge after a ring reset in test mode");
          ring_in_valid = 1'b0;
          repeat (4) @(negedge ring_clk);
          ring_rst_n = 1'b1;
          repeat (3) @(negedge ring_clk);
          test_mode = 1'b0;
          repeat (2) @(negedge ring_clk);
          continue;
        end

        // send the packet, or two back to back
        for (int tries = 0; ; tries++) begin
          fill_packet(0, op.node, op.operation, op.address, op.data);
          if (op.kind == RING_PAIR) fill_packet(6, NODE, OP_WRITE, XBAR_SEL, 16'h0003);
          ring_burst(op.kind == RING_PAIR ? 12 : op.length, op.core_reset_byte, op.ring_reset_byte);
          if (op.kind == RING_PACKET) break;
          if (op.kind == RING_PAIR) begin
            if (reply_status != STATUS_ACCEPTED || rx_bytes[7][7:4] != STATUS_BUSY)
              fail($sformatf("back-to-back WRITEs answered %s and %s, expected ACCEPTED and BUSY",
                             status_name(reply_status), status_name(rx_bytes[7][7:4])));
            break;
          end
          if (reply_status == STATUS_ACCEPTED) break;
          if (reply_status != STATUS_RESET || tries >= op.reset_tries)
            fail($sformatf("%s answered %s, expected ACCEPTED", describe(op), status_name(reply_status)));
        end
        if (op.kind == RING_PACKET) begin
          if (!op.allowed[reply_status]) fail($sformatf("%s answered %s", describe(op), status_name(reply_status)));
          if (op.check_echo && echo_address != op.expected_data)
            fail($sformatf("%s gave address %04h, expected %04h", describe(op), echo_address, op.expected_data));
          continue;
        end
        requests++;

        // poll until the request has ended
        repeat (poll_delay) @(negedge ring_clk);
        for (int polls = 0; ; polls++) begin
          fill_packet(0, NODE, OP_POLL, 16'h0000, 16'h0000);
          ring_burst(6, -1, -1);
          polls_sent++;
          if (reply_status == STATUS_DONE || reply_status == STATUS_ERROR) break;
          if (reply_status != STATUS_PENDING)
            fail($sformatf("POLL after %s answered %s", describe(op), status_name(reply_status)));
          if (polls == 0 && poll_delay < 12) poll_delay++;
          if (polls >= 60) fail($sformatf("%s still PENDING after %0d polls", describe(op), polls + 1));
        end
        answer_status = reply_status;
        answer_data = echo_data;
        if (echo_address != op.address) fail($sformatf("POLL gave address %04h after %s", echo_address, describe(op)));
        if (op.operation == OP_WRITE && echo_data != 16'h0000) fail($sformatf("POLL gave data %04h after %s", echo_data, describe(op)));
        if (!op.allowed[answer_status]) fail($sformatf("%s ended %s", describe(op), status_name(answer_status)));
        if (answer_status == STATUS_DONE && (answer_data & op.field) != (op.expected_data & op.field))
          fail($sformatf("%s gave %04h, expected %04h in bits %04h", describe(op), answer_data, op.expected_data, op.field));
      end
      ring_busy = 1'b0;
    end
  end

  // queue entry
  function automatic ring_op_t make_op(input int kind, input logic [1:0] operation, input logic [15:0] address,
                                       input logic [15:0] data, input logic [15:0] allowed, input logic [15:0] expected_data,
                                       input logic [15:0] field, input int reset_tries, input int line, input int length,
                                       input int core_reset_byte, input int ring_reset_byte, input logic [7:0] node,
                                       input logic check_echo);
    ring_op_t op;
    op.kind = kind;
    op.line = line;
    op.node = node;
    op.operation = operation;
    op.address = address;
    op.data = data;
    op.length = length;
    op.core_reset_byte = core_reset_byte;
    op.ring_reset_byte = ring_reset_byte;
    op.allowed = allowed;
    op.check_echo = check_echo;
    op.expected_data = expected_data;
    op.field = field;
    op.reset_tries = reset_tries;
    return op;
  endfunction

  // queue ring transactions
  function automatic void ring_packet(input logic [1:0] operation, input logic [15:0] address, input logic [15:0] data,
                                      input logic [15:0] allowed, input int length = 6, input int core_reset_byte = -1,
                                      input int ring_reset_byte = -1, input logic [7:0] node = NODE);
    ring_queue.push_back(make_op(RING_PACKET, operation, address, data, allowed, 16'h0000, 16'h0000, 0, -1, length,
                                 core_reset_byte, ring_reset_byte, node, 1'b0));
  endfunction

  function automatic void ring_poll(input logic [15:0] allowed, input bit check_echo = 1'b0, input logic [15:0] echo = '0);
    ring_queue.push_back(make_op(RING_PACKET, OP_POLL, 16'h0000, 16'h0000, allowed, echo, 16'h0000, 0, -1, 6, -1, -1, NODE, check_echo));
  endfunction

  function automatic void ring_write(input logic [15:0] address, input logic [15:0] data, input logic [3:0] expected = STATUS_DONE,
                                     input int reset_tries = 0, input int line = -1);
    ring_queue.push_back(make_op(RING_REQUEST, OP_WRITE, address, data, only(expected), 16'h0000, 16'h0000, reset_tries, line, 6,
                                 -1, -1, NODE, 1'b0));
  endfunction

  function automatic void ring_read(input logic [15:0] address, input logic [15:0] expected_data, input logic [15:0] field = 16'hFFFF,
                                    input logic [3:0] expected = STATUS_DONE, input int reset_tries = 0, input int line = -1);
    ring_queue.push_back(make_op(RING_REQUEST, OP_READ, address, 16'h0000, only(expected), expected_data, field, reset_tries, line, 6,
                                 -1, -1, NODE, 1'b0));
  endfunction

  function automatic void ring_write_pair(input logic [15:0] address, input logic [15:0] data);
    ring_queue.push_back(make_op(RING_PAIR, OP_WRITE, address, data, only(STATUS_DONE), 16'h0000, 16'h0000, 0, -1, 6, -1, -1, NODE, 1'b0));
  endfunction

  // Reset the ring domain alone, or release a reset pulled during a packet. The first byte that the
  // node must take is the one at the third rising edge after the release, since two edges pass in
  // the synchronizer, and the agent sends it there.
  function automatic void ring_reset(input int length = 6);
    ring_queue.push_back(make_op(RING_RESET, OP_POLL, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 0, -1, length, -1, -1, NODE, 1'b0));
  endfunction

  function automatic void ring_test_reset();
    ring_queue.push_back(make_op(RING_TEST_RESET, OP_POLL, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 0, -1, 6, -1, -1, NODE, 1'b0));
  endfunction

  // wait until the queue has run
  task automatic ring_go();
    do @(negedge ring_clk); while (ring_queue.size() != 0 || ring_busy);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [15:0] value);
    ring_read(address, 16'h0000, 16'h0000);
    ring_go();
    value = answer_data;
  endtask

  // register fields that read back
  function automatic logic [15:0] field_of(input logic [15:0] address);
    if (address <= 16'h0008) return 16'h000F;
    if (address == DEC_CTRL) return 16'h001F;
    return 16'hFFFF;
  endfunction

  // run the case's ring transactions in order, except writes to a held-back address
  task automatic configure(input int held_back = -1);
    real start;
    int polls;
    start = $realtime;
    polls = polls_sent;
    note($sformatf("configure %s", case_name));
    for (int i = 0; i < ring_count; i++) begin
      logic [7:0] kind;
      logic write;
      kind = ring_lines[i][39:32];
      write = kind == 8'h01 || kind == 8'h03;
      if (kind < 8'h01 || kind > 8'h04) fail($sformatf("case %s: ring line %0d has kind %02h", case_name, i, kind));
      if (write && int'(ring_lines[i][31:16]) == held_back) continue;
      ring_queue.push_back(make_op(RING_REQUEST, write ? OP_WRITE : OP_READ, ring_lines[i][31:16], write ? ring_lines[i][15:0] : 16'h0000,
                                   only(kind <= 8'h02 ? STATUS_DONE : STATUS_ERROR), ring_lines[i][15:0],
                                   kind == 8'h02 ? 16'hFFFF : 16'h0000, i == 0 ? 2 : 0, i, 6, -1, -1, NODE, 1'b0));
    end
    ring_go();
    note($sformatf("configured %s in %0.0f ns, %0d polls", case_name, $realtime - start, polls_sent - polls));
  endtask

  // top registers as the case left them
  task automatic check_top_registers();
    for (int address = 0; address <= 16'h0011; address++) begin
      if (address > 8 && address < 16'h0010) continue;
      ring_read(16'(address), top_shadow[address], field_of(16'(address)));
    end
    ring_go();
  endtask

  // read TOP_STATUS and gather its flags
  logic [15:0] status_seen = '0;

  task automatic sample_top_status();
    logic [15:0] value;
    read_value(TOP_STATUS, value);
    status_seen |= value;
  endtask

  // resets

  // The design's assertions are off until both reset ports have been low for long enough to pass
  // their synchronizers: before that the registers hold their power-up values, which a gate-level run
  // draws at random, and a check on them would judge a state that no reset has defined.
  task automatic power_up();
    note("power-up reset");
    $assertoff;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    $asserton;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    checking = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // Pull core reset, probe the ring node while it is held, then restart the streams so that the
  // first word is offered in the first cycle after the release.
  task automatic core_reset(input bit probe = 1'b1, input bit already_pulled = 1'b0);
    ring_go();
    note("core reset");
    if (!already_pulled) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
    end
    repeat (4) @(negedge ring_clk);
    if (probe) begin
      ring_packet(OP_WRITE, XBAR_SEL + 16'd8, 16'h0008, only(STATUS_RESET));
      ring_packet(OP_READ, TOP_STATUS, 16'h0000, only(STATUS_RESET));
      ring_poll(only(STATUS_NONE) | only(STATUS_DONE) | only(STATUS_ERROR));
      ring_go();
    end
    repeat (12) @(negedge core_clk);
    @(posedge core_clk);
    stream_restarts++;
    stream_limit = sample_destinations == 1 ? 1 : 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Reset values, read from the first ring cycle after a core reset. Every tile must be held at
  // entry 0, not halted and not waiting, with its input queue empty.
  localparam int RESET_CHECKS = 8;
  localparam logic [47:0] RESET_TABLE [RESET_CHECKS] = '{
    {16'h0000, 16'h000F, 16'h000F},
    {16'h0008, 16'h000F, 16'h000F},
    {16'h0010, 16'h0000, 16'h001F},
    {16'h0011, 16'h0000, 16'hFFFF},
    {16'h0012, 16'h0000, 16'h03FF},
    {16'h1005, 16'h00FF, 16'h00FF},
    {16'h1004, 16'h0000, 16'hFFFF},
    {16'h1E03, 16'h0000, 16'h000F}
  };

  task automatic check_reset_values(input bit every_register = 1'b0);
    for (int i = 0; i < RESET_CHECKS; i++)
      ring_read(RESET_TABLE[i][47:32], RESET_TABLE[i][31:16], RESET_TABLE[i][15:0], STATUS_DONE, i == 0 ? 2 : 0);
    for (int t = 0; t < TILES; t++) begin
      ring_read(tile_address(t, CTRL), 16'h0001, 16'h0001);
      ring_read(tile_address(t, STATUS), 16'h0003, 16'h0FFF);
      if (!every_register) continue;
      ring_read(tile_address(t, LOOP_START), 16'h0000, 16'h000F);
      ring_read(tile_address(t, LOOP_END), 16'h0000, 16'h000F);
      ring_read(tile_address(t, LOOP_COUNT), 16'h0000);
      ring_read(tile_address(t, MASK), 16'h00FF, 16'h00FF);
      for (int i = 0; i < 3; i++) ring_read(tile_address(t, STAGE0 + i), 16'h0000, i == 2 ? 16'h0FFF : 16'hFFFF);
      ring_read(tile_address(t, VREG + 16 * (11 - t) + LANES + t), 16'h0000, 16'h0000, STATUS_ERROR);
    end
    ring_go();
  endtask

  // count the RESET answers in the command bytes that the node sends on
  int reset_answers = 0;
  int answer_position = 0;
  logic answer_previous = 1'b0;
  logic [7:0] answer_node = '0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      answer_position = (answer_previous && answer_position < 5) ? answer_position + 1 : 0;
      if (answer_position == 0) answer_node = ring_out_data;
      if (answer_position == 1 && answer_node == NODE && ring_out_data[7:4] == STATUS_RESET) reset_answers++;
    end
    answer_previous = ring_out_valid === 1'b1;
  end

  // Pull core_rst_n low across exactly `cycles` rising edges of core_clk. It falls on a falling edge of
  // core_clk, `ring_edges` rising ring edges and then `core_edges` + 1 falling core edges after the next
  // ring byte is offered.
  task automatic core_pulse(input int cycles, input int ring_edges, input int core_edges);
    @(posedge ring_in_valid);
    repeat (ring_edges) @(posedge ring_clk);
    repeat (core_edges + 1) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Pull ring_rst_n low across exactly `cycles` rising edges of ring_clk, from a point in the low half of
  // ring_clk that moves against core_clk. Returning just after the next rising edge lets the agent offer
  // the next byte at the third rising edge after the release, the first that the node must take.
  task automatic ring_pulse(input int cycles, input int phase);
    @(negedge ring_clk);
    #(0.3 + 0.45 * phase);
    ring_rst_n = 1'b0;
    #(5.0 * cycles);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #0.1;
  endtask

  // runs

  // The decoder's rate is taken from the result stream: the full 64-bit decoded words between the
  // second word and the third from last, so that start-up and the frame's final tracebacks are left out.
  task automatic test_workload();
    int first;
    int last;
    real cycles;
    real steps;
    real idle_start;
    real idle_end;
    power_up();
    load_case("workload");
    configure();
    note("stream workload");
    stream_start(in_count);
    finish_stream(200);

    first = 1;
    last = expect_count - 3;
    if (last - first < 4) fail($sformatf("workload gives %0d result words, too few to measure", expect_count));
    for (int i = first; i <= last; i++)
      if (expect_words[i][70:64] != 7'd64) fail($sformatf("workload result word %0d holds %0d bits, not 64", i, expect_words[i][70:64]));
    cycles = real'(out_cycle[last] - out_cycle[first]);
    steps = 64.0 * (last - first);
    $display("FIGURE acs_step_cycles %0.3f", cycles / steps);
    $display("FIGURE decoded_mbps %0.2f", steps * 1000.0 / (cycles * period_ns));
    $display("FIGURE load_start_ns %0.1f", out_time[first]);
    $display("FIGURE load_end_ns %0.1f", out_time[last]);

    note("idle phase");
    repeat (800) @(posedge core_clk);
    idle_start = $realtime;
    repeat (2500) @(posedge core_clk);
    idle_end = $realtime;
    repeat (200) @(posedge core_clk);
    if (out_index != expect_count) fail("a result word moved during the idle phase");
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    check_top_registers();
  endtask

  // R1: out_ready low for thousands of cycles while decoding
  task automatic test_result_hold();
    longint hold_start;
    int taken;
    power_up();
    load_case("decode_long", 4);
    configure();
    hold_results(1'b1);
    note("stream decode_long with out_ready low");
    stream_start(in_count);
    while (!out_valid) @(posedge core_clk);
    note("first decoded word offered, out_ready held low for 6000 cycles");
    hold_start = cycle;
    status_seen = '0;
    taken = -1;
    while (cycle - hold_start < 6000) begin
      if (cycle - hold_start > 5000 && taken < 0) taken = in_index;
      sample_top_status();
    end

    // The stalled add-compare-select tile still answers, with a full input queue
    ring_read(tile_address(7, STATUS), 16'h0800, 16'h0F0F);
    ring_go();
    note($sformatf("input stopped at word %0d of %0d, TOP_STATUS flags seen %04h", in_index, in_count, status_seen));
    if (in_index >= in_count || in_index != taken) fail("input words were still taken at the end of the hold");
    if (!status_seen[8]) fail($sformatf("TOP_STATUS never showed the survivor ring full during the hold (flags seen %04h)", status_seen));
    if (!status_seen[9]) fail($sformatf("TOP_STATUS never showed a stalled stage during the hold (flags seen %04h)", status_seen));
    hold_results(1'b0);
    wait_results(expect_count * 3 / 4);
    note("second hold, 1500 cycles");
    hold_results(1'b1);
    repeat (1500) @(posedge core_clk);
    hold_results(1'b0);
    finish_stream();
    stream_stop();
    survivor_full_stall();
  endtask

  // A 448-step frame on the same tiles with out_ready low, so that the survivor ring fills with the
  // frame's last step in the add-compare-select tile's pipeline. While that stall lasts, the halted
  // tile above it in the stage order must run, and the add-compare-select tile is held. Once
  // out_ready returns, the held tile must still drain the step into the survivor ring.
  task automatic survivor_full_stall();
    int acs;
    int above;
    logic [15:0] value;
    acs = 7;
    above = 6;
    load_case("decode_hold", 4);
    configure();
    hold_results(1'b1);
    stream_restarts++;
    wait (restarts_seen == stream_restarts);
    note("stream decode_hold with out_ready low");
    stream_start(in_count);
    while (in_index < in_count) @(posedge core_clk);
    for (int reads = 0; ; reads++) begin
      read_value(TOP_STATUS, value);
      if (value[8]) break;
      if (reads >= 20) fail($sformatf("survivor ring not full at the end of decode_hold (TOP_STATUS %04h)", value));
    end

    note($sformatf("survivor ring full, release tile %0d and hold tile %0d", above, acs));
    ring_write(tile_address(above, CTRL), 16'h0000);
    ring_read(tile_address(above, STATUS), 16'h0006, 16'h0007);
    ring_write(tile_address(acs, CTRL), 16'h0001);
    ring_read(TOP_STATUS, 16'h0300, 16'h0300);
    ring_go();
    hold_results(1'b0);
    wait_results(expect_count, 3000);
    finish_stream(100);
    ring_read(tile_address(acs, STATUS), 16'h0003, 16'h0003);
    ring_go();
  endtask

  // R3 and R4: MAC and single-cycle instructions back to back. The result route is written only after
  // its source FIFO has filled, since a source that no destination names must keep its words. Then
  // random back-pressure makes FIFOs fill and stages stall again.
  task automatic test_stalls();
    int taken;
    power_up();
    load_case("mac_mix", 1);
    configure(8);
    note("stream mac_mix with no route for its results");
    stream_start(in_count);
    taken = -1;
    while (taken != in_index) begin
      taken = in_index;
      repeat (400) @(posedge core_clk);
    end
    status_seen = '0;
    sample_top_status();
    note($sformatf("input stopped at word %0d of %0d, TOP_STATUS %04h", in_index, in_count, status_seen));

    // The stalled tile still answers, with a full input queue
    ring_read(tile_address(4, STATUS), 16'h0800, 16'h0F0F);
    ring_go();
    if (out_index != 0) fail("result words left with no destination named");
    if (!status_seen[top_shadow[8][2:0]] || !status_seen[9])
      fail($sformatf("FIFO %0d did not fill and stall with no destination named (TOP_STATUS %04h)", top_shadow[8][2:0], status_seen));

    set_back_pressure(300, 60);
    ring_write(XBAR_SEL + 16'd8, top_shadow[8]);
    ring_go();
    note("result route written, random back-pressure");
    status_seen = '0;

    // Read the tile as well, mostly while its input queue is full
    while (out_index < expect_count) begin
      sample_top_status();
      ring_read(tile_address(4, STATUS), 16'h0000, 16'h0001);
      ring_go();
    end
    finish_stream();
    note($sformatf("TOP_STATUS flags seen %04h", status_seen));
    if (!status_seen[9]) fail($sformatf("back-pressure never stalled a stage (TOP_STATUS flags seen %04h)", status_seen));
    if (status_seen[7:0] == 8'h00) fail("back-pressure never filled a stage FIFO");
  endtask

  // R5: sparse input. The sample route is written only after the stream has been offered for a while,
  // since a source that no destination names must keep its words.
  task automatic test_sparse();
    int destination;
    power_up();
    load_case("sparse", 1);
    destination = -1;
    for (int d = 0; d <= 8; d++) if (top_shadow[d][3:0] == 4'd8) destination = d;
    if (destination < 0) fail("case sparse gives the sample stream no destination");
    configure(int'(XBAR_SEL) + destination);
    set_gaps(2, 40, 300);
    note("stream sparse with no route for the sample stream");
    stream_start(in_count);
    repeat (300) @(posedge core_clk);

    // check that only a few words went in
    @(negedge core_clk);
    note($sformatf("%0d sample words taken with no destination, in_ready %b", in_index, in_ready));
    if (in_ready !== 1'b0) fail("in_ready still 1 with no destination named for the sample stream");
    if (in_index > 4) fail($sformatf("%0d sample words taken with no destination named", in_index));

    ring_write(XBAR_SEL + 16'(destination), 16'h0008);
    ring_go();
    note("sample route written, gaps of 2 to 40 cycles and every 16th of 300");
    finish_stream();
  endtask

  // S1 and S2: a route from tile 3 back to tile 0, with the stage positions in route order. Tile 0 is
  // released only once FIFO 3 is full, and out_ready stays low until FIFO 0 is full as well. Short
  // releases of out_ready then stall tile 0 for about 20 cycles at a time, while it pops a word every
  // cycle that it runs and FIFO 3 still holds words.
  task automatic test_stall_routes();
    logic [15:0] value;
    int reads;
    power_up();
    load_case("reverse_route");
    configure(int'(tile_address(0, CTRL)));
    hold_results(1'b1);
    note("stream reverse_route with tile 0 held and out_ready low");
    stream_start(in_count);

    // wait for FIFO 3 to fill
    status_seen = '0;
    for (reads = 0; reads < 20 && !status_seen[3]; reads++) sample_top_status();
    note($sformatf("TOP_STATUS flags seen %04h, %0d input words taken", status_seen, in_index));
    if (!status_seen[3]) fail("FIFO 3 did not fill with tile 0 held");
    ring_write(tile_address(0, CTRL), 16'h0000);
    ring_go();

    // wait for FIFO 0 to fill behind it
    for (reads = 0; reads < 20; reads++) begin
      read_value(TOP_STATUS, value);
      status_seen |= value;
      if (value[0]) break;
    end
    note($sformatf("tile 0 released, TOP_STATUS %04h, %0d input words taken", value, in_index));
    if (!value[0] || !value[9])
      fail($sformatf("FIFO 0 did not fill behind a full FIFO 3 (TOP_STATUS %04h), the route is stuck", value));

    // release out_ready for 1 to 4 cycles, then hold it low for 17 to 24
    note("short releases of out_ready");
    for (int i = 0; i < 16; i++) begin
      hold_results(1'b0);
      repeat (i % 4) @(posedge core_clk);
      hold_results(1'b1);
      repeat (16 + (5 * i) % 8) @(posedge core_clk);
    end
    hold_results(1'b0);
    wait_results(expect_count, 2000);
    finish_stream(100);

    // positions return to the tile numbers
    stream_stop();
    core_reset(1'b0);
    for (int t = 0; t < TILES; t++) ring_read(STAGE_POS + 16'(t), 16'(t), 16'hFFFF, STATUS_DONE, t == 0 ? 4 : 0);
    ring_go();
  endtask

  // R6: the ring handshake across resets of either domain
  task automatic test_ring_resets();
    logic [15:0] value;
    power_up();
    note("ring protocol");
    ring_poll(only(STATUS_NONE));
    ring_packet(OP_WRITE, FRAME_STEPS, 16'hBEEF, 16'hFFFF, 6, -1, -1, 8'h02);
    ring_packet(OP_RESERVED, FRAME_STEPS, 16'h1111, only(STATUS_INVALID));
    ring_poll(only(STATUS_NONE));
    ring_write_pair(FRAME_STEPS, 16'h0155);
    ring_read(FRAME_STEPS, 16'h0155);
    ring_read(XBAR_SEL, 16'h000F, 16'h000F);

    // a packet cut short starts nothing
    ring_packet(OP_WRITE, FRAME_STEPS, 16'h0004, only(STATUS_ACCEPTED), 4);
    ring_poll(only(STATUS_DONE), 1'b1, XBAR_SEL);
    ring_read(FRAME_STEPS, 16'h0155);

    // refusals
    ring_read(16'hFFFF, 16'h0000, 16'h0000, STATUS_ERROR);
    ring_read(16'h0009, 16'h0000, 16'h0000, STATUS_ERROR);
    ring_write(TOP_STATUS, 16'h0000, STATUS_ERROR);
    ring_read(tile_address(0, COMMIT), 16'h0000, 16'h0000, STATUS_ERROR);
    ring_write(tile_address(0, STATUS), 16'h0000, STATUS_ERROR);
    ring_read(tile_address(0, STATUS), 16'h0003, 16'h0003);
    ring_read(tile_address(7, CTRL), 16'h0001, 16'h0001);
    ring_go();

    // an odd number of transfers, then an even one
    if (requests % 2 == 0) ring_read(FRAME_STEPS, 16'h0155);
    ring_go();
    note($sformatf("ring reset after %0d transfers", requests));
    ring_reset();
    ring_poll(only(STATUS_NONE));
    ring_read(XBAR_SEL, 16'h000F, 16'h000F);
    ring_read(FRAME_STEPS, 16'h0155);
    ring_go();
    note("ring reset after 2 more transfers");
    ring_reset();
    ring_write(FRAME_STEPS, 16'h0A5A);
    ring_read(FRAME_STEPS, 16'h0A5A);
    ring_read(XBAR_SEL, 16'h000F, 16'h000F);
    ring_go();

    // ring reset with a request outstanding
    note("ring reset with a request outstanding");
    ring_packet(OP_WRITE, FRAME_STEPS, 16'h0777, only(STATUS_ACCEPTED), 6, -1, 5);
    ring_reset();
    ring_poll(only(STATUS_NONE));
    ring_go();
    read_value(FRAME_STEPS, value);
    if (value != 16'h0A5A && value != 16'h0777) fail($sformatf("FRAME_STEPS reads %04h after an interrupted write", value));
    ring_write(FRAME_STEPS, 16'h0123);
    ring_read(FRAME_STEPS, 16'h0123);
    ring_read(XBAR_SEL, 16'h000F, 16'h000F);
    ring_go();

    // ring reset in test mode
    note("ring reset in test mode");
    ring_test_reset();
    ring_poll(only(STATUS_NONE));
    ring_read(FRAME_STEPS, 16'h0123);
    ring_go();

    // answers that land before, during and after a POLL
    note("polls at every phase of an answer");
    for (int delay = 0; delay <= 6; delay++) begin
      poll_delay = delay;
      ring_read(FRAME_STEPS, 16'h0123);
      ring_write(FRAME_STEPS, 16'h0123);
      ring_go();
    end
    poll_delay = 4;

    // Write the registers of tiles 0, 3, 5 and 6, whose numbers take every tile address bit both ways, so
    // that the core reset below must restore them. Four tiles keep the run short, and the other runs load
    // every tile.
    note("tile register map");
    tile_register_map(0);
    tile_register_map(3);
    tile_register_map(5);
    tile_register_map(6);
    ring_go();

    // core reset with a request outstanding
    note("core reset with a request outstanding");
    ring_packet(OP_WRITE, FRAME_STEPS, 16'h0444, only(STATUS_ACCEPTED), 6, 5);
    ring_go();
    core_reset(1'b1, 1'b1);
    ring_poll(only(STATUS_ERROR), 1'b1, FRAME_STEPS);
    check_reset_values(1'b1);
    short_ring_resets();

    // traffic through a ring reset
    load_case("passthrough", 1);
    configure();
    set_gaps(8, 40);
    note("stream passthrough, ring reset in mid-traffic");
    stream_start(in_count);
    while (in_index < in_count / 4) @(posedge core_clk);
    ring_reset();
    ring_poll(only(STATUS_NONE));
    for (int t = 0; t < TILES; t++) ring_read(tile_address(t, CTRL), {15'b0, !tile_released[t]}, 16'h0001);
    ring_go();
    check_top_registers();
    finish_stream();
  endtask

  // R7 and core reset in mid-traffic: tiles busy, stalled and idle, each followed by a reload onto
  // other tiles
  task automatic test_core_resets();
    power_up();
    load_case("passthrough", 1);
    configure();
    set_back_pressure(20, 20);
    note("stream passthrough, core reset in mid-traffic");
    stream_start(in_count);
    wait_results(expect_count / 4);
    core_reset();
    check_reset_values();

    load_case("passthrough", 2);
    configure();
    hold_results(1'b1);
    stream_start(in_count);
    status_seen = '0;
    for (int reads = 0; reads < 40 && !status_seen[9]; reads++) sample_top_status();
    note($sformatf("TOP_STATUS flags seen %04h, %0d input words taken", status_seen, in_index));
    if (!status_seen[9]) fail("out_ready held low never stalled a stage");
    note("core reset with tiles stalled");
    core_reset();
    hold_results(1'b0);
    check_reset_values();

    load_case("passthrough", 3);
    configure();
    stream_start(in_count);
    finish_stream(300);

    // The first word after the reset is offered from the next case, so that case is loaded first
    load_case("mac_mix", 5);
    note("core reset with tiles idle");
    core_reset();
    check_reset_values();
    configure();
    note("stream mac_mix");
    stream_start(in_count);
    finish_stream();
    short_core_resets();
    resets_under_tile_reads();
  endtask

  // Core resets that start 1 to 18 core cycles after the last byte of a tile read. The read must end
  // with ERROR, or with DONE and the value written before it. The write ahead of each read answers
  // DONE with data 0, which a read answered too early would repeat.
  task automatic resets_under_tile_reads();
    int done;
    int refused;
    done = 0;
    refused = 0;
    note("core resets against tile reads");
    for (int delay = 0; delay < 18; delay++) begin
      int tile;
      logic [15:0] value;
      tile = (3 * delay) % TILES;
      value = 16'h00A5 ^ 16'(delay);
      ring_write(tile_address(tile, MASK), value, STATUS_DONE, 4);
      ring_go();
      reset_delay = delay;
      ring_packet(OP_READ, tile_address(tile, MASK), 16'h0000, only(STATUS_ACCEPTED), 6, 6);
      ring_go();
      reset_delay = 0;
      wait (core_rst_n == 1'b0);
      repeat (8) @(negedge core_clk);
      core_rst_n = 1'b1;
      ring_poll(only(STATUS_DONE) | only(STATUS_ERROR), 1'b1, tile_address(tile, MASK));
      ring_go();
      if (reply_status == STATUS_DONE && echo_data != value)
        fail($sformatf("tile read under a core reset %0d cycles after its last byte gave %04h, written %04h", delay + 1, echo_data, value));
      if (reply_status == STATUS_DONE) done++;
      else refused++;
    end
    note($sformatf("%0d tile reads completed and %0d ended with ERROR", done, refused));
    if (done == 0 || refused == 0) fail("core resets against tile reads never fell both before and after the answer");
  endtask

  // S5: ring resets of 1 to 8 cycles, each after a completed write and followed by a request in the first
  // cycle that the node must take. A reset of 4 cycles or more must act, so a POLL right after it answers
  // NONE. The core keeps its registers, no write is repeated, and no stale request writes address 0.
  task automatic short_ring_resets();
    int lengths [6] = '{1, 2, 3, 4, 5, 8};
    note("short ring resets");
    for (int i = 0; i < 12; i++) begin
      int cycles;
      logic [15:0] written;
      cycles = lengths[i % 6];
      written = 16'h1000 + 16'(i);
      ring_write(FRAME_STEPS, written);
      if (i % 4 >= 2) ring_read(FRAME_STEPS, written);
      ring_go();
      ring_pulse(cycles, i % 5);
      if (i % 2 == 0) ring_poll(cycles >= 4 ? only(STATUS_NONE) : only(STATUS_NONE) | only(STATUS_DONE));
      ring_read(FRAME_STEPS, written);
      ring_write(FRAME_STEPS, written ^ 16'h0F00);
      ring_read(FRAME_STEPS, written ^ 16'h0F00);
    end
    ring_read(XBAR_SEL, 16'h000F);
    ring_write(FRAME_STEPS, 16'h0000);
    ring_go();
  endtask

  // S5: core resets of 1 to 8 cycles at varying phases against ring_clk, each after a completed write.
  // Short packets that end after the command byte probe the node's answer around each reset, and start
  // no request. A reset of 4 cycles or more must act. A shorter one may be missed by the synchronizer,
  // and then the write before it stands and the node never answers RESET.
  task automatic short_core_resets();
    int lengths [6] = '{1, 2, 3, 4, 5, 8};
    int acted;
    acted = 0;
    note("short core resets");

    // Offer samples with no destination named, so that in_ready is 0 whenever a pulse starts. A pulse
    // that acts empties the input register, and the stream then fills it again.
    core_reset(1'b0);
    for (int i = 0; i < 12; i++) begin
      int cycles;
      int answers;
      logic [15:0] address;
      logic [15:0] written;
      logic [15:0] value;
      cycles = lengths[i % 6];
      address = XBAR_SEL + 16'(1 + i % 7);
      written = 16'(i % 8);
      stream_restarts++;
      stream_start(in_count);
      ring_write(address, written, STATUS_DONE, 4);
      if (i % 2 == 1) ring_read(address, written);
      ring_go();

      // pulse the reset under the probes, then read back with retries while the node answers RESET
      answers = reset_answers;
      for (int probe = 0; probe < 4; probe++)
        ring_packet(OP_READ, address, 16'h0000, only(STATUS_RESET) | only(STATUS_ACCEPTED), 2);
      core_pulse(cycles, i % 3, (2 * i) % 9);
      ring_read(address, 16'h0000, 16'h0000, STATUS_DONE, 10);
      ring_go();
      value = answer_data;
      answers = reset_answers - answers;
      note($sformatf("core reset of %0d cycles: XBAR_SEL[%0d] reads %04h, %0d RESET answers", cycles, address, value, answers));
      if (value != 16'h000F && (cycles >= 4 || value != written))
        fail($sformatf("XBAR_SEL[%0d] reads %04h after a core reset of %0d cycles, written %04h", address, value, cycles, written));
      if ((value == 16'h000F) != (answers > 0))
        fail($sformatf("%0d RESET answers around a core reset of %0d cycles that %s", answers, cycles,
                       value == 16'h000F ? "acted" : "did not act"));
      if (value == 16'h000F) acted++;

      // a later write stands
      ring_write(address, 16'((i + 3) % 8));
      ring_read(address, 16'((i + 3) % 8));
    end
    ring_go();
    note($sformatf("%0d of 12 short core resets acted", acted));
  endtask

  // Register map of a held tile: values that differ per tile, most read back, then addresses that must
  // be refused. Every vector register is written in one lane, which differs per tile, before any is read
  // back. Core reset must restore the other registers afterwards.
  function automatic void tile_register_map(input int tile);
    logic [15:0] pattern;
    int lane;
    pattern = 16'h1111 * 16'(tile + 1);
    lane = (7 * tile) % LANES;
    ring_write(tile_address(tile, LOOP_START), 16'(tile + 3));
    ring_write(tile_address(tile, LOOP_END), 16'(tile + 11));
    ring_write(tile_address(tile, LOOP_COUNT), pattern ^ 16'hA000);
    ring_write(tile_address(tile, MASK), 16'h00FF ^ (16'h0081 << tile));
    ring_write(tile_address(tile, STAGE0), pattern);
    ring_write(tile_address(tile, STAGE0 + 1), ~pattern);
    ring_write(tile_address(tile, STAGE0 + 2), pattern ^ 16'h0ABC);
    for (int r = 0; r < 12; r++) ring_write(tile_address(tile, VREG + 16 * r + lane), pattern ^ 16'(16'h8001 + 16'h0101 * r));
    ring_read(tile_address(tile, LOOP_END), 16'(tile + 11), 16'h000F);
    ring_read(tile_address(tile, LOOP_COUNT), pattern ^ 16'hA000);
    ring_read(tile_address(tile, MASK), 16'h00FF ^ (16'h0081 << tile), 16'h00FF);
    ring_read(tile_address(tile, STAGE0 + 1), ~pattern);
    ring_read(tile_address(tile, STAGE0 + 2), pattern ^ 16'h0ABC, 16'h0FFF);
    for (int r = 0; r < 12; r++) ring_read(tile_address(tile, VREG + 16 * r + lane), pattern ^ 16'(16'h8001 + 16'h0101 * r));
    ring_write(tile_address(tile, COMMIT + tile), 16'h0000);
    if (tile % 2 == 0) begin
      ring_read(tile_address(tile, COMMIT + tile), 16'h0000, 16'h0000, STATUS_ERROR);
      ring_write(tile_address(tile, STATUS), 16'h0000, STATUS_ERROR);
      ring_read(tile_address(tile, 16'h006), 16'h0000, 16'h0000, STATUS_ERROR);
      ring_read(tile_address(tile, STAGE0 + 3), 16'h0000, 16'h0000, STATUS_ERROR);
      ring_read(tile_address(tile, COMMIT + 16), 16'h0000, 16'h0000, STATUS_ERROR);
    end
    ring_read(tile_address(tile, VREG + 16 * 12 + tile), 16'h0000, 16'h0000, STATUS_ERROR);
    ring_read(tile_address(tile, VREG + 16 * tile + LANES), 16'h0000, 16'h0000, STATUS_ERROR);
    ring_write(tile_address(tile, VREG + 16 * (12 + tile % 4) + tile), 16'h5555, STATUS_ERROR);
    ring_write(tile_address(tile, VREG + 16 * tile + LANES + tile), 16'h5555, STATUS_ERROR);
  endfunction

  // writes that a tile which is not held must refuse, with no effect on its program
  localparam int REFUSALS = 13;
  localparam logic [33:0] REFUSAL_TABLE [REFUSALS] = '{
    {1'b1, 1'b1, 16'(STAGE0), 16'hFFFF},
    {1'b1, 1'b1, 16'(STAGE0 + 1), 16'hFFFF},
    {1'b1, 1'b1, 16'(STAGE0 + 2), 16'h0FFF},
    {1'b1, 1'b1, 16'(COMMIT), 16'h0000},
    {1'b1, 1'b1, 16'(COMMIT + 15), 16'h0000},
    {1'b1, 1'b1, 16'(MASK), 16'h0000},
    {1'b1, 1'b1, 16'(LOOP_COUNT), 16'h0001},
    {1'b1, 1'b1, 16'(VREG), 16'h7FFF},
    {1'b1, 1'b1, 16'(VREG + 16 * 11 + LANES - 1), 16'h8000},
    {1'b0, 1'b1, 16'(VREG), 16'h0000},
    {1'b0, 1'b1, 16'(LOOP_START), 16'h0000},
    {1'b0, 1'b0, 16'(CTRL), 16'h0000},
    {1'b0, 1'b0, 16'(STATUS), 16'h0000}
  };

  function automatic void refused_writes(input int tile);
    for (int i = 0; i < REFUSALS; i++) begin
      logic write;
      logic refused;
      logic [15:0] address;
      write = REFUSAL_TABLE[i][33];
      refused = REFUSAL_TABLE[i][32];
      address = tile_address(tile, int'(REFUSAL_TABLE[i][31:16]));
      ring_queue.push_back(make_op(RING_REQUEST, write ? OP_WRITE : OP_READ, address, write ? REFUSAL_TABLE[i][15:0] : 16'h0000,
                                   only(refused ? STATUS_ERROR : STATUS_DONE), 16'h0000, refused ? 16'h0000 : 16'h0001,
                                   0, -1, 6, -1, -1, NODE, 1'b0));
    end
  endfunction

  // R8: the loader against running, stalled and idle tiles
  task automatic test_loader();
    logic [15:0] value;
    int spread;
    int held;
    power_up();
    load_case("loader", 5);
    configure();

    // The case releases tile 2 with nothing routed to it, so it waits at entry 0
    ring_read(tile_address(7, STATUS), 16'h000A, 16'h0FFF);
    ring_go();
    spread = 12000 / (in_count > 0 ? in_count : 1);
    set_gaps(0, spread);
    set_back_pressure(40, 20);
    note("stream loader, refused writes to running tiles");
    stream_start(in_count);
    for (int t = 0; t < TILES; t++) begin
      if (tile_released[t] && out_index < expect_count) begin
        refused_writes(t);
        ring_go();
      end
    end

    note("refused writes to stalled tiles");
    hold_results(1'b1);
    status_seen = '0;
    for (int reads = 0; reads < 30 && !status_seen[9]; reads++) sample_top_status();
    note($sformatf("TOP_STATUS flags seen %04h", status_seen));
    for (int t = 0; t < TILES; t++) if (tile_released[t]) refused_writes(t);
    ring_go();
    hold_results(1'b0);
    finish_stream();

    note("refused writes to idle tiles, then writes to a held tile");
    held = -1;
    for (int t = 0; t < TILES; t++) begin
      if (!tile_released[t]) continue;
      refused_writes(t);
      if (held < 0) held = t;
    end
    ring_go();
    if (held < 0) fail("case loader releases no tile");
    ring_write(tile_address(held, CTRL), 16'h0001);
    ring_go();
    for (int reads = 0; ; reads++) begin
      read_value(tile_address(held, STATUS), value);
      if (value[1:0] == 2'b11) break;
      if (reads > 20) fail($sformatf("tile %0d not held and drained, STATUS %04h", held, value));
    end
    ring_write(tile_address(held, MASK), 16'h00A5);
    ring_read(tile_address(held, MASK), 16'h00A5, 16'h00FF);
    ring_write(tile_address(held, VREG + 16 * 3 + 2), 16'h1234);
    ring_read(tile_address(held, VREG + 16 * 3 + 2), 16'h1234);
    ring_write(tile_address(held, LOOP_START), 16'h0005);
    ring_read(tile_address(held, LOOP_START), 16'h0005, 16'h000F);
    ring_write(tile_address(held, STAGE0 + 2), 16'h0ABC);
    ring_read(tile_address(held, STAGE0 + 2), 16'h0ABC, 16'h0FFF);
    ring_write(tile_address(held, COMMIT + 9), 16'h0000);
    ring_read(tile_address(held, COMMIT + 9), 16'h0000, 16'h0000, STATUS_ERROR);
    ring_write(tile_address(held, STATUS), 16'h0000, STATUS_ERROR);
    ring_read(tile_address(held, 16'h006), 16'h0000, 16'h0000, STATUS_ERROR);
    ring_read(tile_address(held, VREG + 16 * 12), 16'h0000, 16'h0000, STATUS_ERROR);
    ring_read(tile_address(held, VREG + LANES), 16'h0000, 16'h0000, STATUS_ERROR);
    ring_go();
    drain_counting_fifo(5);
  endtask

  // Drain the FIFO of the held and stalled counting tile through the result stream. Single-cycle
  // pulses of out_ready, every 8 and then every 9 cycles, let the tile move one cycle at a time and
  // then leave it stalled, held and drained for stretches of either parity. Once drained, it must
  // send nothing more.
  task automatic drain_counting_fifo(input int tile);
    checking = 1'b0;
    count_words = 0;
    count_check = 1'b1;
    hold_results(1'b1);
    ring_write(XBAR_SEL + 16'd8, 16'(tile));
    ring_go();
    note($sformatf("drain FIFO %0d of the held tile with pulses of out_ready", tile));
    for (int i = 0; i < 40; i++) begin
      hold_results(1'b0);
      hold_results(1'b1);
      repeat (i < 20 ? 6 : 7) @(posedge core_clk);
    end
    hold_results(1'b0);
    do @(posedge core_clk); while (cycle - last_move < 200);
    count_check = 1'b0;
    note($sformatf("%0d counting words drained", count_words));
    if (count_words < 64) fail($sformatf("only %0d words drained from a full FIFO", count_words));
  endtask

  // R9: a short frame, one that is not a multiple of 64 steps, and two frames back to back
  task automatic test_frames();
    power_up();
    load_case("frames_24", 3);
    configure();
    note("stream frames_24");
    stream_start(in_count);
    finish_stream(300);
    stream_stop();
    core_reset(1'b0);
    load_case("frames_200", 3);
    configure();
    note("stream frames_200");
    stream_start(in_count);
    finish_stream(300);
    stream_stop();
    core_reset(1'b0);
    load_case("frames", 0);
    configure();
    note("stream frames");
    stream_start(in_count);
    finish_stream();
  endtask

  // Frame starts and frames of 64 steps or fewer. The parts play in order with no reset between, so
  // that every frame follows an earlier one in the survivor ring and the path metrics. Each part after
  // the first only writes FRAME_STEPS or DEC_CTRL while the streams are quiet. The last two parts stop
  // a frame after 150 of its 160 steps, clear DEC_CTRL bit 3, set it again and decode a fresh frame.
  task automatic test_frames_short_start();
    string parts [7] = '{"frames_start", "frames_short_24", "frames_short_64", "frames_short_65", "frames_short_128",
                         "frames_abandoned", "frames_restart"};
    power_up();
    set_back_pressure(4, 12);
    foreach (parts[i]) begin
      load_case(parts[i]);
      configure();
      stream_restarts++;
      wait (restarts_seen == stream_restarts);
      note($sformatf("stream %s", parts[i]));
      stream_start(in_count);
      finish_stream(300);
      stream_stop();
    end
  endtask

  // one case from configuration to its last result word, under light back-pressure
  task automatic test_case(input string name, input int rotation, input int low_max, input int high_max);
    load_case(name, rotation);
    configure();
    set_back_pressure(low_max, high_max);
    note($sformatf("stream %s", name));
    stream_start(in_count);
    finish_stream(300);
    stream_stop();
  endtask

  // parts of a case that follow each other with no reset between

  task automatic restart_stream();
    stream_restarts++;
    wait (restarts_seen == stream_restarts);
  endtask

  // Restart the stream before the part's ring transactions, so that a result word that leaves
  // during them is checked against this part.
  task automatic start_part(input string name, input int rotation);
    load_case(name, rotation);
    restart_stream();
    configure();
  endtask

  task automatic wait_drained(input int tile);
    logic [15:0] value;
    for (int reads = 0; ; reads++) begin
      read_value(tile_address(tile, STATUS), value);
      if (value[1:0] == 2'b11) break;
      if (reads >= 20) fail($sformatf("tile %0d not held and drained, STATUS %04h", tile, value));
    end
  endtask

  // HALT with its pop or send bit set takes no word and sends nothing. Two words wait in the queue
  // of held tile 5 before its program is loaded. Each pass from entry 0 must send the MOVI's word
  // alone and stop at the HALT as halted, not waiting, with both words queued, and the tile is held
  // and drained between passes. The last part sends the two words out behind the MOVI's word.
  localparam int HALT_TILE = 5;

  task automatic test_halt_pop_send();
    string parts [7] = '{"halt_pop_send", "halt_pop_send_first", "halt_pop_send_again", "halt_pop_send_again",
                         "halt_send_only", "halt_pop_only", "halt_queue_out"};
    power_up();
    foreach (parts[i]) begin
      start_part(parts[i], HALT_TILE);
      note($sformatf("stream %s", parts[i]));
      stream_start(in_count);
      finish_stream(100);
      stream_stop();
      if (i > 0 && i < 6) wait_drained(HALT_TILE);
    end
  endtask

  // A decoded word waits at the result stream while DEC_CTRL switches the stream away from the
  // decoder. Tile 5 forms branch metrics for the add-compare-select loop on tile 6. Each frame is
  // streamed with out_ready low until 3000 cycles after its last sample word is taken, so that block
  // 0 waits with out_valid at 1 and later blocks are decoded behind it. The part after each frame
  // clears DEC_CTRL bits 3 and 4, or bit 4 alone with the sample stream routed to the result
  // stream, and then raises out_ready. Only block 0 and then the samples may leave.
  localparam int SWITCH_ROTATION = 4;
  localparam int SWITCH_WAIT = 3000;

  task automatic test_decode_switch_away();
    string parts [4] = '{"decode_switch_away", "decode_switch_away_off", "decode_switch_away_frame",
                         "decode_switch_away_samples"};
    power_up();
    foreach (parts[i]) begin
      if (i % 2 == 0) hold_results(1'b1);
      start_part(parts[i], SWITCH_ROTATION);
      note($sformatf("stream %s with out_ready low", parts[i]));
      stream_start(in_count);
      if (i % 2 == 0) begin
        for (int waited = 0; in_index < in_count; waited++) begin
          if (waited > 20000) fail($sformatf("case %s: %0d of %0d sample words taken", case_name, in_index, in_count));
          @(posedge core_clk);
        end
        repeat (SWITCH_WAIT) @(posedge core_clk);
        @(negedge core_clk);
        if (out_valid !== 1'b1)
          fail($sformatf("case %s: no decoded word waits at the result stream %0d cycles after the last sample", case_name, SWITCH_WAIT));
        note("a decoded word waits at the result stream");
      end else begin
        repeat (100) @(posedge core_clk);
        note("raise out_ready");
        hold_results(1'b0);
      end
      finish_stream(300);
      stream_stop();
    end
  endtask

  // A tile that pops in every instruction takes a word every cycle. The stream offers a word every
  // cycle with out_ready at 1, and the words taken and sent are counted over 600 cycles after the
  // first 300. In the first part the stream goes to all eight tiles, which send nothing, so it moves
  // at the pops of the slowest. The second part passes it through one tile to the result stream, on
  // tiles 0, 3 and 7.
  localparam int RATE_SKIP = 300;
  localparam int RATE_WINDOW = 600;
  localparam int RATE_MIN = 594;

  task automatic test_full_rate();
    int rotations [4] = '{0, 0, 3, 7};
    string what;
    power_up();
    foreach (rotations[i]) begin
      start_part(i == 0 ? "full_rate" : "full_rate_send", rotations[i]);
      what = i == 0 ? "every tile, pop only" : $sformatf("tile %0d, pop and send", rotations[i]);
      note($sformatf("stream %s, %s", case_name, what));
      stream_start(in_count);
      rate_taken = 0;
      rate_sent = 0;
      rate_from = cycle + RATE_SKIP;
      rate_to = rate_from + RATE_WINDOW;
      while (cycle <= rate_to) @(posedge core_clk);
      note($sformatf("%s: %0d words taken and %0d sent in %0d cycles", what, rate_taken, rate_sent, RATE_WINDOW));
      if (rate_taken < RATE_MIN || (i > 0 && rate_sent < RATE_MIN))
        fail($sformatf("%s: %0d words taken and %0d sent in %0d cycles, expected at least %0d", what, rate_taken,
                       rate_sent, RATE_WINDOW, RATE_MIN));
      finish_stream(100);
      stream_stop();
    end
  endtask

  // The input queue full at every read position, where a loader access clocks its write side with
  // the write position on the unread head word. The stream is offered before the configuration, so
  // the held tile's queue fills once its route is written. Each release then sends one word and
  // halts, the next word refills the queue, and the loader reads STATUS and writes CTRL before the
  // head word leaves. The last release sends the rest, and every word is checked in order.
  localparam int QUEUE_ROTATION = 2;

  task automatic test_queue_wrap();
    power_up();
    load_case("queue_wrap", QUEUE_ROTATION);
    note("stream queue_wrap, offered before the configuration");
    stream_start(in_count);
    configure();
    finish_stream(100);
    stream_stop();
  endtask

  // Return the streams to their defaults before the next test of a run
  task automatic end_test();
    ring_go();
    stream_stop();
    set_gaps(0, 0);
    set_back_pressure(0, 1);
    hold_results(1'b0);
    restart_stream();
  endtask

  // one test of a run
  task automatic run_test(input string name);
    if (name == "workload") test_workload();
    else if (name == "r1_result_hold") test_result_hold();
    else if (name == "r3_r4_mac_mix_stalls") test_stalls();
    else if (name == "stall_routes") test_stall_routes();
    else if (name == "r5_sparse") test_sparse();
    else if (name == "r6_ring_resets") test_ring_resets();
    else if (name == "r7_core_resets") test_core_resets();
    else if (name == "r8_loader") test_loader();
    else if (name == "r9_frames") test_frames();
    else if (name == "frames_short_start") test_frames_short_start();
    else if (name == "multicast") begin
      power_up();
      test_case("multicast", 2, 6, 12);
      check_top_registers();
    end else if (name == "isa") begin
      power_up();
      test_case("isa", 0, 3, 12);
      core_reset(1'b0);
      test_case("isa", 2, 3, 12);
      core_reset(1'b0);
      test_case("isa", 4, 3, 12);
      core_reset(1'b0);
      test_case("isa", 6, 3, 12);
      check_top_registers();
    end else if (name == "halt_pop_send") test_halt_pop_send();
    else if (name == "decode_switch_away") test_decode_switch_away();
    else if (name == "full_rate") test_full_rate();
    else if (name == "queue_wrap") test_queue_wrap();
    else fail($sformatf("unknown test %s", name));
  endtask

  // sequence

  initial begin
    real limit_us = 250.0;
    int first_test = 0;
    int tests_run = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", limit_us));
    void'($value$plusargs("poll_delay=%d", poll_delay));
    stream_random = xorshift(32'h1234_5678 ^ seed);
    note($sformatf("run %s, core_clk %0.3f ns, seed %0d", test_name, period_ns, seed));

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
      end
    join_none

    // Run the tests that the name lists, joined by "+", each from power-up
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name[i] != "+") continue;
      if (first_test < i) begin
        if (tests_run > 0) end_test();
        run_test(test_name.substr(first_test, i - 1));
        tests_run++;
      end
      first_test = i + 1;
    end
    if (tests_run == 0) fail("no test named");

    $display("FIGURE cycles %0d", cycle);
    note($sformatf("run %s complete", test_name));
    $display("BENCH PASS");
    $finish;
  end

endmodule
