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
# Every cell is padded by one site on each side, here and in legalisation (flow/top/place.tcl). Without it the
# crossbar's select logic packed about 1,000 OA222 cells into 27 x 25 um west of the clock root, some 20 signal
# pins a square micron, and the detailed route held at 168 markers there. With the padding the same floorplan
# routed that spot clean by its 13th pass, and read better at global route (setup -97.6 against -251.6 ps, FF
# hold -49.8 against -102.4 ps before repair). The global placer takes padding only from these options.
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1

# Release the port registers
# Repair may size them up, so they go back to PLACED and legalisation moves them by a few sites at most.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
    }
}

write_db $build/3_1_global.odb
