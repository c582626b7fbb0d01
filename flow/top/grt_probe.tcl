# vcp_top global route of the placement

set build $::env(TOP_BUILD)
set name $::env(TOP_PROBE_NAME)
read_db $::env(TOP_PROBE_INPUT)
source $::env(TOP_FLOW)/libs.tcl
read_sdc $::env(TOP_SDC)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# Same layers and adjustments as the global route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 $::env(TOP_GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(TOP_GRT_UPPER_ADJUSTMENT)
# Pin access keeps more on M2 and M3 (layer and value pairs, over the value above)
foreach {layer value} $::env(TOP_GRT_PIN_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $value
}

# Route with congestion allowed, so that every run reports its overflow
# The clocks are still ideal here, so each clock net is routed as one unbuffered net. The iterations are
# few because each took about two minutes with overflow left, and the count only has to rank placements.
set congestion $build/reports/5_0_${name}_congestion.rpt
file delete $congestion
global_route -congestion_iterations $::env(TOP_PROBE_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $congestion

# Leave an empty report when nothing overflows
# The router writes the file only with overflow left, and the picture reads it.
if {![file exists $congestion]} {
    close [open $congestion w]
}

# Timing on the global routes, ideal clocks
estimate_parasitics -global_routing
set lines {}
foreach corner {ss ff} {
    lappend lines [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}
set handle [open $build/reports/5_0_${name}.rpt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew} \
    > $build/reports/5_0_${name}_worst.rpt
