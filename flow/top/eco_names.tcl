# Instance names with an index in their middle, as an edit of the top's second ECO round
# The tree stage names the scan output buffers after their ports (scan_out[4]_tile_buffer...). Sign-off's
# power and IR analysis could not match such a name between its extraction and its netlist ("instance
# scan_out\[4\]_tile_buffer20049:Y not found"), so the brackets of a name in which a letter, digit or
# underscore follows a closing bracket become underscores. Names of registers such as
# source_data[59]$_DFF_P_ or u_crossbar.destination[2].credit_return$_SDFF_PN0_ are read without
# fault and keep their names, which the scan chain records and the equivalence check use.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {\][A-Za-z0-9_]} $name]} {
    continue
  }
  set new [string map {[ _ ] _} $name]
  if {[[ord::get_db_block] findInst $new] ne "NULL"} {
    error "eco_names: an instance named $new exists already"
  }
  $inst rename $new
  incr renamed
}
puts "eco_names: $renamed instances renamed"
