# vcp_tile repair after the clock tree

source flow/common/corners.tcl
set out $::env(BUILD_DIR)
read_db $out/4_0_scan.odb
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source flow/common/checks.tcl
check_constrained

# Setup at SS, hold at FF with margin
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Reports
estimate_parasitics -placement
with_output_to_variable summary {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_clock_skew
  report_clock_latency
  report_design_area
}
puts $summary
set handle [open $out/4_cts.rpt w]
puts $handle $summary
close $handle
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $out/4_cts_worst.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} > $out/4_cts_hold.rpt
report_checks -path_delay max -through [get_pins u_root_gate.u_icg/ENA] -format full_clock > $out/4_cts_gates.rpt
report_checks -path_delay max -through [get_pins u_intake_gate.u_icg/ENA] -format full_clock >> $out/4_cts_gates.rpt

write_db $out/4_1_cts.odb
