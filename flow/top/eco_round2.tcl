# vcp_top: the edits of the second ECO round (ECO_EDIT_TCL of flow/common/eco.tcl)
source $::env(TOP_FLOW)/eco_names.tcl
source $::env(TOP_FLOW)/eco_ports.tcl
source $::env(TOP_FLOW)/eco_clock.tcl
# The changed nets on their placement estimate, the rest on the extraction
clock_edit_refresh $out/$input.spef
