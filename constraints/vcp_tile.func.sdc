# vcp_tile functional mode

# Stop on a name that matches nothing
proc strict_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
      error "vcp_tile SDC: no port matches $pattern"
    }
    lappend ports {*}$found
  }
  return $ports
}

# core_clk
create_clock -name core_clk -period 1111 [strict_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Hold the test controls at their functional value, which closes the scan path
# into every register and takes the clock gates' test enable away
set_case_analysis 0 [strict_ports scan_en]
set_case_analysis 0 [strict_ports test_mode]

# Loads and drivers as at the top's own ports
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, from the mean clock arrival at the registers
# The top's registers beside these pins are balanced to this tile's registers,
# and each side of a port path is one register and a short wire. The cycle less
# the setup uncertainty is split evenly: (1111 - 30) / 2 = 540 ps. An input
# changes no sooner than the clock-to-output of the top's register at FF, which
# is above 20 ps for every flop of the kit.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set registered_inputs [strict_ports {in_data load_write load_addr load_data core_rst_n scan_in}]
set registered_outputs [strict_ports {in_credit out_data out_valid dec_bits dec_index dec_valid load_ack load_error load_rdata scan_out}]
set_input_delay {*}$outside -max 540 $registered_inputs
set_input_delay {*}$outside -min 20 $registered_inputs
set_output_delay {*}$outside -max 540 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# stall, in_valid and load_valid, which reach a clock gate's enable
# The top's registers for these pins stand beside them and launch at the
# registers' mean arrival, so each arrives one clock-to-output and a buffer
# after it: 150 ps at SS. stall enters the pipeline's root gate without a
# register, and in_valid and load_valid open the intake gate in the same cycle.
# Both gates are clocked about 250 ps before the registers, which leaves them
# 1111 - 250 - 150 - 30 = 681 ps less the gate's setup.
set gate_inputs [strict_ports {stall in_valid load_valid}]
set_input_delay {*}$outside -max 150 $gate_inputs
set_input_delay {*}$outside -min 20 $gate_inputs
