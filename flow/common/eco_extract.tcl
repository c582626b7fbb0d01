# Parasitics of a level's routed database, in a session of their own
#
# Extraction changes the wires of the loaded database (the router's patches are
# lost, seen in the tile's first ECO run), so no database is written after it
# in this session. The ECO reads the SPEF that it writes.

source $::env(ECO_LIBS)
set out $::env(ECO_DIR)
read_db $out/$::env(ECO_EXTRACT_DB).odb
source $::env(SET_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(ECO_EXTRACT_DB).spef
puts "eco_extract: $out/$::env(ECO_EXTRACT_DB).spef"
