# vcp_top repair and legal placement

set build $::env(TOP_BUILD)
read_db $build/3_2_scan.odb
source $::env(TOP_FLOW)/libs.tcl
read_sdc $::env(TOP_SDC)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# Check supplies and constraints
source flow/common/checks.tcl
global_connect
check_supplies
check_constrained

# Drive each tile's stall pin from a register beside it
# stall is the one tile input without a register inside the tile, and it reaches the tile's root clock gate,
# which is clocked well before the tile's registers. The tile is closed against stall arriving 150 ps after
# the register's clock, and its view, written before its clock tree, cannot show that. So the register stands
# at the pin, sized up, and a new x4 driver of the right polarity takes its output to the pin alone. The
# placer's buffers and inverters keep the register's other loads.
set block [ord::get_db_block]
set row [ord::microns_to_dbu 0.27]
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "vcp_tile"} continue
    set pin [$tile findITerm stall]
    set x [expr {[[$pin getBBox] xMin] - [ord::microns_to_dbu 0.5]}]
    if {[$tile getOrient] eq "R0"} {
        set y [expr {[[$tile getBBox] yMax] + 4 * $row}]
    } else {
        set y [expr {[[$tile getBBox] yMin] - 5 * $row}]
    }

    # Walk back through buffers and inverters to the register
    set old_net [$pin getNet]
    set inst [[$old_net getFirstOutput] getInst]
    set inverted 0
    while {![string match SDFH* [[$inst getMaster] getName]]} {
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            error "[$tile getName]/stall is driven through $master, not from a register"
        }
        set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    }
    set register $inst
    set master [regsub {x[0-9]+_} [[$register getMaster] getName] {x4_}]
    $register swapMaster [[ord::get_db] findMaster $master]
    $register setLocation $x $y
    $register setPlacementStatus PLACED

    # Keep the polarity of the chain that the new driver replaces
    set kind [expr {$inverted ? "INVx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $kind] "[$tile getName]_stall_driver"]
    set net [odb::dbNet_create $block "[$tile getName]_stall"]
    [$driver findITerm A] connect [[$register findITerm QN] getNet]
    [$driver findITerm Y] connect $net
    $pin disconnect
    $pin connect $net

    # Remove the cells that drove only the pin
    while {[$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
        set inst [[$old_net getFirstOutput] getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        set old_net $next
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts "stall: [$register getName] and $kind at [$tile getName]/stall"
}

# Repair slew, capacitance and fanout
# scan_en and test_mode are held by case analysis in both modes, and repair_design leaves a constant net
# alone, so about 5,000 scan enables would hang on one port. Their case analysis is lifted for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
# One site of padding on each side of every cell, as in global placement (flow/top/global_place.tcl)
set_placement_padding -global -left 1 -right 1
detailed_placement

# Repair setup at SS
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Report timing at both corners
# Clocks are still ideal, so hold here shows the paths that will need buffers, not their final slack.
estimate_parasitics -placement
set summary {}
foreach corner {ss ff} {
    lappend summary [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}
lappend summary "setup violating endpoints [sta::endpoint_violation_count max]"
lappend summary "hold violating endpoints [sta::endpoint_violation_count min]"

# Count the hold work ahead of the clock tree
# The SRAM inputs need 50 ps of hold at every corner. The tree will hang the SRAM clock pins on a tap about
# 50 ps ahead of the registers that write them (insert_buffer -load_pins after clock_tree_synthesis, with
# the macros' clock pins left out of the tree builder's sinks), which leaves them few hold buffers.
set sram_inputs 0
set sram_hold 0
set other_hold 0
foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] in {rclk wclk}} continue
        incr sram_inputs
    }
}
foreach pin [sta::endpoints] {
    if {[get_property $pin slack_min] >= 0} continue
    if {[string match *u_macro/* [get_full_name $pin]]} {
        incr sram_hold
    } else {
        incr other_hold
    }
}
lappend summary "sram inputs $sram_inputs, hold violating at sram inputs $sram_hold, elsewhere $other_hold"

# Count slew, capacitance and fanout misses
with_output_to_variable electrical {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set handle [open $build/reports/3_place_electrical.rpt w]
puts $handle $electrical
close $handle
lappend summary "electrical violations [regexp -all {VIOLATED} $electrical]"
set summary [join $summary "\n"]
puts $summary
set report [open $build/reports/3_place.rpt w]
puts $report $summary
close $report
report_design_area
report_checks -path_delay max -scenes ss -group_path_count 10 -format summary > $build/reports/3_place_paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew} > $build/reports/3_place_worst.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format summary > $build/reports/3_place_hold.rpt

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
