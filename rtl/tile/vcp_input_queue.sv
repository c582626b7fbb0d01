// Tile input queue

module vcp_input_queue (
  input  logic         write_clk,
  input  logic         read_clk,
  input  logic         reset,
  input  logic         test_enable,

  // Write side
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         arriving,

  // Read side
  input  logic         advance,
  input  logic         pop,
  output logic         in_credit,
  output logic [127:0] head,
  output logic         empty,
  output logic [3:0]   occupancy
);

  logic [7:0][127:0] words;
  logic [127:0]      arrival_data;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;

  // Capture the arriving word
  always_ff @(posedge write_clk) begin
    arrival_data <= in_data;
    arriving <= in_valid;
  end

  // Store it
  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
    end else if (arriving) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [127:0] word;

    assign entry_enable = arriving && !reset && write_pointer[2:0] == 3'(e);

    vcp_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= arrival_data;
    end

    assign words[e] = word;
  end

  // Pop and return the credit
  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_pointer <= 4'd0;
      in_credit <= 1'b0;
    end else if (advance) begin
      read_pointer <= read_pointer + {3'd0, pop};
      in_credit <= pop;
    end
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < 8; e++) begin
      head |= words[e] & {128{read_pointer[2:0] == 3'(e)}};
    end
  end

  assign occupancy = write_pointer - read_pointer;
  assign empty = write_pointer == read_pointer;

  // Every pop moves the read pointer by one and raises the credit at the same edge
  credit_per_pop: assert property (@(posedge read_clk) disable iff (reset)
    $past(reset) || ($past(advance) ? 4'(read_pointer - $past(read_pointer)) == {3'd0, in_credit}
                                    : read_pointer == $past(read_pointer) && in_credit == $past(in_credit)));

  never_overflows: assert property (@(posedge write_clk) disable iff (reset) !(arriving && occupancy == 4'd8));

  never_pops_empty: assert property (@(posedge read_clk) disable iff (reset) !(pop && empty));

endmodule
