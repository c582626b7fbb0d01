# vcp_top detailed route

set build $::env(TOP_BUILD)
read_db $build/5_1_grt.odb
set_thread_count $::env(TOP_ROUTE_THREADS)

# Route M2 to M7, pins on M1 reached from M2 (the layers come from
# set_routing_layers; the router's own layer options are deprecated)
set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)
# The markers are also written after each pass (5_2_route_drc.rpt-N.rpt, after pass N + 1), so that a route that stops
# converging shows where its markers stand before it ends.
detailed_route \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter 64 \
    -verbose 1

# Keep the routed database, then stop on a violation left by the router
write_db $build/5_route.odb
set count 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
    set handle [open $build/reports/5_2_route_drc.rpt]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "detail_route: $count violations"
if {$count > 0} {
    error "detailed route left $count violations, see $build/reports/5_2_route_drc.rpt"
}
