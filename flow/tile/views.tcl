# vcp_tile abstract views for the top

# The placed database gives the early views. Interim views from a later stage's
# database go to a folder of their own (VIEWS_DB, VIEWS_DIR), never to the one
# that the hand-off views replace.
set out $::env(BUILD_DIR)
set views $out/[expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
set source [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "3_place"}]
file mkdir $views
read_db $out/$source.odb

# Outline, pins and blockages
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/vcp_tile.lef
}

# Timing model of this corner alone
# The SDC is read without set_driving_cell, which write_timing_model would
# count into every arc.
source flow/common/liberty.tcl
set handle [open $::env(TILE_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set sdc $views/vcp_tile.views.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $handle
# A database with its clock tree gives propagated clocks
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
source $::env(SET_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name vcp_tile_$corner -cell_name vcp_tile $views/vcp_tile_$corner.lib
