# vcp_top fill

set build $::env(TOP_BUILD)
read_db $build/5_route.odb

# Fill every gap in the rows
# Plain fillers only, since the decap cells draw M1 that can sit too close to routed M1 wires.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose

# A net named like an instance makes the written Verilog illegal (instances and
# nets share one name space). The clock tree stage named its own trunk nets so
# until it appended _net; a clash left in a routed database gets _net here, which
# changes no wire.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_net] ne "NULL"} {
            error "fill: net $name clashes with an instance, and ${name}_net exists"
        }
        $net rename ${name}_net
        incr renamed
    }
}
puts "fill: $renamed nets named like an instance renamed"

# Supplies of the fill cells
global_connect
source flow/common/checks.tcl
check_supplies

write_db $build/6_fill.odb
write_def $build/6_fill.def
