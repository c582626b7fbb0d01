# vcp_top global placement

set build $::env(TOP_BUILD)
read_db $build/3_0_ports.odb
source $::env(TOP_FLOW)/libs.tcl
read_sdc $::env(TOP_SDC)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# Signal layers
# The tiles block M1 to M5, so the top crosses them on M6 and M7 only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Drop the mapper's buffers, repair sizes them again from placement
remove_buffers

# Give every tied pin its own tie cell
# One tie cell held the write masks of all 18 macros, a net of 1,153 pins the length of the spine.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$port] 0]
}

# Timing-driven global placement around the fixed port registers
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

# Release the port registers
# Repair may size them up, so they go back to PLACED and legalisation moves them by a few sites at most.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
    }
}

write_db $build/3_1_global.odb
