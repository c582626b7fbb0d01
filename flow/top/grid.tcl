# vcp_top rows, taps and power grid

set build $::env(TOP_BUILD)
read_db $build/2_3_pins.odb

# Cut rows around the macros and insert taps
# Rows shorter than 14 um beside a macro would get no tap within 30 um, so they are removed with the halos.
# The vertical halo stops just short of the spine rows next to the tiles.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 4.0 -halo_width_y 0.8 -row_min_width 14.0

# Check that no short row is left
set short 0
foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] dx] < [ord::microns_to_dbu 14.0]} {
        incr short
    }
}
if {$short > 0} {
    error "$short rows are shorter than 14 um"
}

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Bump sites
# The parent grid is modeled as bump pairs on a 50 um pitch (the specification, Power): in each 50 um cell a
# VDD and a VSS bump, 25 um apart, in rows 50 um apart, the pair's order swapped from row to row so that
# each net has a bump every 25 um along a row's neighbours. Each bump's pad is 16 um square; the top's supply
# pins are the M9 straps under the pads, so that sign-off feeds each net at its bump sites alone.
set bump_pad 16.0
set bump_sites(VDD) {}
set bump_sites(VSS) {}
foreach row {0 1 2 3} {
    set swap [expr {$row % 2 ? 25.0 : 0.0}]
    foreach column {0 1 2 3 4 5 6 7 8 9 10} {
        set y [expr {17.0 + 50.0 * $row}]
        lappend bump_sites(VDD) [list [expr {14.5 + $swap + 50.0 * $column}] $y]
        lappend bump_sites(VSS) [list [expr {39.5 - $swap + 50.0 * $column}] $y]
    }
}

# Spine grid and top mesh
# M8 and M9 carry power only: 1.6 um straps 1 um apart (the deck's spacing for long edges), so that the
# register files' current (about 6.5 mW each in sign-off's power, 18 of them in the 46 um spine) spreads
# from the bump sites without a long run on one strap. With the old mesh (straps 25 um apart for each net,
# fed at the same bump sites) a trial of the grid alone read 9.1% on VSS; with this one 0.9%.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
# The M6 pairs stand at 4.05 um past each multiple of 10.8 um, clear of the tiles' pin edges on the spine (the
# check after pdngen). At 2.7 um a VSS and a VDD strap lay over the south tiles' pin strip (y 67.5 to 67.77 um)
# and the M5 straps ended on their vias 0.1 um above it: tile pins on M5 under a strap could then leave neither
# up on M5 nor through V5, and the detailed route kept 17 markers there after 64 passes.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 4.05
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both connects get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tile's supply pins are its M5 straps, reached from the M6 straps above.
define_pdn_grid -name tile -macro -cells vcp_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M5 M6}

# SRAM macros
# Their supply pins run on M4 across the macro. A stack of fine straps over each macro (M5, M6, M7) carries
# its current straight up to the M8 mesh: with M5 straps alone, down to the core's M6 and M7 straps (10.8 and
# 12.5 um apart), the macros' pins read the worst drop of the die. The M6 straps stand 4.32 um apart: with
# 1.44 um, the rebuild's detailed route left most of its markers on M6 over and beside the macros (after four
# passes 379 of the 723 markers within 2 um of a macro, an area of 7% of the die, were on M6), and the grid
# probe reads 1.19% and 0.98% with 4.32 um against 1.06% and 0.87% (runs/vcp_top_grid.rst).
# The stack's halo is 0.5 um above and below the macro, inside the 0.8 um in which the taps cut the rows:
# with 1 um, the rail of the first row above and of the last row below each macro lay inside the halo, lost
# its vias over the macro pair to the core straps, and read the worst drop of the die (flow/top/rail_vias.tcl).
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 2.0 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
source $::env(TOP_FLOW)/rail_vias.tcl

# Keep the tiles' pin edges on the spine clear of the core straps
# Each tile has its signal pins on M3 and M5 along its edge on the spine, 0.27 um deep. No M5 or M6 supply shape
# of the top may lie over that strip or within 0.5 um of the edge beside it, so that every pin can leave on M5
# and through V5. The 0.5 um is below the 0.79 um at which the M5 straps end beside the north tiles' pins, where
# the detailed route left no marker.
set clear [ord::microns_to_dbu 0.5]
set depth [ord::microns_to_dbu 0.27]
set blocked 0
foreach tile [[ord::get_db_block] getInsts] {
    if {[[$tile getMaster] getName] ne "vcp_tile"} continue
    set box [$tile getBBox]
    if {[$tile getOrient] eq "R0"} {
        set band [list [$box xMin] [expr {[$box yMax] - $depth}] [$box xMax] [expr {[$box yMax] + $clear}]]
    } elseif {[$tile getOrient] eq "MX"} {
        set band [list [$box xMin] [expr {[$box yMin] - $clear}] [$box xMax] [expr {[$box yMin] + $depth}]]
    } else {
        error "grid: [$tile getName] has orientation [$tile getOrient], the pin edge check knows R0 and MX"
    }
    lassign $band bx0 by0 bx1 by1
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                if {"M5" ni $layers && "M6" ni $layers} continue
                if {[$shape xMax] <= $bx0 || [$shape xMin] >= $bx1 || [$shape yMax] <= $by0 || [$shape yMin] >= $by1} {
                    continue
                }
                if {$blocked < 10} {
                    puts [format "grid: %s %s shape at (%.3f %.3f) (%.3f %.3f) lies at %s's pin edge" $net $layers \
                        [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
                        [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]] [$tile getName]]
                }
                incr blocked
            }
        }
    }
}
if {$blocked > 0} {
    error "grid: $blocked supply shapes on M5 or M6 lie at the tiles' pin edges on the spine"
}
puts "grid: the tiles' pin edges on the spine are clear of M5 and M6 supply shapes"

# Keep the supply pins at the bump sites only
# pdngen makes pins of whole M9 straps and where lower straps and rails meet the die edge; the parent grid
# feeds the top from its bumps alone. Each pin box is the part of an M9 strap of its net under a bump's pad,
# and every bump site must find at least one.
set half [ord::microns_to_dbu [expr {$bump_pad / 2}]]
foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set boxes {}
    foreach site $bump_sites($net) {
        set x [ord::microns_to_dbu [lindex $site 0]]
        set y [ord::microns_to_dbu [lindex $site 1]]
        set found 0
        foreach strap $straps {
            lassign $strap layer x0 y0 x1 y1
            if {$x1 <= $x - $half || $x0 >= $x + $half || $y1 < $y + $half || $y0 > $y - $half} {
                continue
            }
            lappend boxes [list $layer [expr {max($x0, $x - $half)}] [expr {$y - $half}] \
                [expr {min($x1, $x + $half)}] [expr {$y + $half}]]
            incr found
        }
        if {$found == 0} {
            error "grid: the $net bump site at $site has no M9 strap of its net under its pad"
        }
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus FIRM
    puts "grid: $net pins at [llength $bump_sites($net)] bump sites, [llength $boxes] strap segments"
}

# Check the grid
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_4_grid.odb
