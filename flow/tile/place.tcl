# vcp_tile repair and legal placement

source flow/common/liberty.tcl
read_db $::env(BUILD_DIR)/3_2_scan.odb
read_sdc $::env(TILE_SDC)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# Every endpoint constrained
source flow/common/checks.tcl
check_constrained

# Buffer every signal port
# The clock port is left to the tree.
buffer_ports -inputs -outputs

# Electrical repair
# scan_en and test_mode are held by case analysis, and repair_design leaves a
# constant net alone, so every scan enable would hang on one port. Their case
# analysis is lifted for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Setup repair at SS
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply every cell, repair buffers too
global_connect
check_supplies

# Reports
set out $::env(BUILD_DIR)
estimate_parasitics -placement
with_output_to_variable summary {
  report_worst_slack -max
  report_tns
  report_design_area
}
puts $summary
set report [open $out/3_place.rpt w]
puts $report $summary
close $report
report_checks -path_delay max -group_path_count 10 -format summary > $out/3_place_paths.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $out/3_place_worst.rpt

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
