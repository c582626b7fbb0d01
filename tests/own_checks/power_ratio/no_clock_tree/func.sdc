# Clock driven as an unbuffered root net

# The clock enters with a slew of 1 ns, as a placed view without a clock tree gives its sinks.
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_input_transition 1000 [get_ports core_clk]
