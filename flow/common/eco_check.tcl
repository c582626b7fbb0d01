# Timing of the ECO's result on its own extracted parasitics

source $::env(ECO_LIBS)
set out $::env(ECO_DIR)
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
source flow/common/eco_report.tcl
set after [eco_report "After the ECO"]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set handle [open $out/eco_after.rpt w]
puts $handle "After the ECO:\n$after"
close $handle
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $out/eco_after_worst.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} > $out/eco_after_hold.rpt
puts "eco_check: setup $setup ps, hold $hold ps, $electrical slew or capacitance violations"
