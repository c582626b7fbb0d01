# vcp_tile constraints for the second ECO round's repairs
#
# The functional constraints, with each tester input's earliest arrival taken
# from the scan shift mode (0 ps after the registers' mean clock arrival,
# against 20 ps in the functional mode), so that one hold repair covers the
# ports' paths in both modes. Used by the repair session only; the round's
# result is timed on constraints/vcp_tile.func.sdc and
# constraints/vcp_tile.shift.sdc, each in a session of its own.
source constraints/vcp_tile.func.sdc
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0 \
  [strict_ports {in_data in_valid load_valid load_write load_addr load_data core_rst_n scan_in stall}]
