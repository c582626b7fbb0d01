# vcp_top constraints for the ECO rounds' repairs
#
# The functional constraints, with the reset inputs' hold timed as in the scan
# shift mode, where test_mode bypasses the synchronizers' reset and each reset
# input reaches its synchronizer's first stage as data (the functional mode
# times only their setup), so that one hold repair covers both modes. Every
# other input's earliest arrival is already 0 ps in both modes. Used by the
# repair sessions only; each round's result is timed on
# constraints/vcp_top.func.sdc and constraints/vcp_top.shift.sdc, each in a
# session of its own.
source constraints/vcp_top.func.sdc
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
