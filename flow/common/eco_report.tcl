# Timing figures of a routed database on its extracted parasitics

proc eco_report {label} {
  with_output_to_variable text {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts "$label:\n$text"
  return $text
}
