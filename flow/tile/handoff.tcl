# vcp_tile hand-off views, one corner a session

source flow/common/liberty.tcl
set out $::env(BUILD_DIR)
set views $::env(TILE_HANDOFF_DIR)
set corner [string tolower $::env(CORNER)]
set source [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "final"}]
file mkdir $views
read_db $out/$source.odb

# Constraints without set_driving_cell
# write_timing_model would count the driver into every arc.
set handle [open $::env(TILE_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set sdc $views/vcp_tile.views.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $sdc

# Parasitics of the routed tile
source $::env(SET_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/vcp_tile_$corner.spef
read_spef $views/vcp_tile_$corner.spef

# Timing model of this corner
write_timing_model -library_name vcp_tile_$corner -cell_name vcp_tile $views/vcp_tile_$corner.lib
report_worst_slack -max
report_worst_slack -min

# Abstract, netlist and constraints with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/vcp_tile.lef
  write_verilog $views/vcp_tile.v
  write_sdc -no_timestamp $views/vcp_tile.sdc
}
