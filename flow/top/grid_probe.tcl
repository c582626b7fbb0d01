# Static drop of the top's grid at the floorplan, an estimate to judge a grid before placement
#
# Reads TOP_BUILD/2_4_grid.odb (the grid stage's database: the tiles and the register files placed, no
# standard cells), gives each register file the power that sign-off's last run gave it (its Liberty's
# 4.97 mW at the workload plus the 1.5 mW or 2.0 mW of power.macro_mw: 6.47 mW for a 64x64, 6.97 mW for a
# 128x64) and each tile its own run's 1.27 mW, sets the kit's sheet and via resistances, and solves each
# supply net from its pins (the bump sites). Prints one line a net: "grid_probe: NET drop MV mV (PCT %) at X Y".
# The standard cells (about 3 mW of the 131 mW) are left out. This is the flow's estimate, not sign-off's ir.

set build $::env(TOP_BUILD)
read_db $build/2_4_grid.odb
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(TILE_VIEWS)/vcp_tile_tt.lib

set block [ord::get_db_block]
set tech [ord::get_db_tech]
# Sheet resistance of each metal and resistance of each cut, in ohms, from the kit's extraction rules
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set watts [dict create fakeregfile_64x64 6.47e-3 fakeregfile_128x64 6.97e-3 vcp_tile 1.27e-3]
set counted 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $watts $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $master]
        incr counted
    }
}
if {$counted != 26} {
    error "grid_probe: $counted of the 26 macros and tiles found"
}
foreach net {VDD VSS} {
    set file $build/reports/grid_probe_$net.csv
    file delete -force $file
    analyze_power_grid -net $net -voltage_file $file
    set handle [open $file]
    gets $handle
    set worst ""
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $inst $x $y]
        }
    }
    close $handle
    if {$worst eq ""} {
        error "grid_probe: no node in $file"
    }
    lassign $worst drop inst x y
    puts [format "grid_probe: %s drop %.1f mV (%.2f %%) at %s %s, %s" $net [expr {$drop * 1000}] \
        [expr {100 * $drop / $volts}] $x $y $inst]
}
