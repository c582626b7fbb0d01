# vcp_tile detailed route

set out $::env(BUILD_DIR)
read_db $out/5_1_grt.odb
set_thread_count $::env(TILE_ROUTE_THREADS)

# Route M2 to M5, pins on M1 reached from M2
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)
detailed_route \
  -output_drc $out/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Keep the routed database, then stop on a violation left by the router
# The database is written first, so that a run which ends with markers can be
# judged and mended without routing again.
write_db $out/5_route.odb
set count 0
if {[file exists $out/5_2_route_drc.rpt]} {
  set handle [open $out/5_2_route_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "detail_route: $count violations"
if {$count > 0} {
  error "detailed route left $count violations, see $out/5_2_route_drc.rpt"
}
