# vcp_top floorplan

set platform $::env(PLATFORM_DIR)
set build $::env(TOP_BUILD)

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_VIEWS)/vcp_tile.lef

# Link the netlist
read_verilog $build/synth.v
link_design vcp_top

# Size the die from the tile
# Four columns of tiles with 8 um channels, two rows around a 51.6 um spine, and a few rows
# of margin on every edge for the port pins.
set site_width 0.054
set row_height 0.270
set tile [[ord::get_db] findMaster vcp_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set channel 8.0

# Make the spine 191 rows high
# The plan's 171 rows leave about 1,300 horizontal tracks in the spine past a FIFO macro pair, and up to 1,230
# nets cross the pair of FIFO 4. Each extra row adds about 14 tracks on M2, M4 and M6.
set spine [expr {191 * $row_height}]
set margin_x [expr {70 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {4 * $tile_width + 3 * $channel + 2 * $margin_x}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {2 * $tile_height + $spine + 2 * $margin_y}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
puts "Die [format %.3f $die_width] x [format %.3f $die_height] um, tile $tile_width x $tile_height um"

# Create rows and tracks
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $::env(MAKE_TRACKS)

write_db $build/2_1_floorplan.odb
