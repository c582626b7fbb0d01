# vcp_top clock tree and repair

set build $::env(TOP_BUILD)
read_db $build/placed.odb
source $::env(TOP_FLOW)/libs.tcl
read_sdc $::env(TOP_SDC)
source $::env(SET_RC)
set_wire_rc -clock -layer $::env(TOP_CLOCK_RC_LAYER)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(TOP_CTS_ROOT_BUFFER)]

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# A net takes its buffer's name with _net appended: a Verilog module holds
# instances and nets in one name space, and a net named like an instance made
# the written netlist illegal (50 clashes, seen when the scan-shift simulation
# compiled the global-route netlist).
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# Internal insertion of the tile from its view
# write_timing_model gives the tile's clock pin the range of its register latencies as min and max
# clock_tree_path arcs. The top registers are balanced to the middle of that range at SS.
set handle [open $::env(TILE_VIEWS)/vcp_tile_ss.lib]
set liberty [read $handle]
close $handle
set tile_insertion {}
foreach kind {min max} {
    if {![regexp "pin\\(\"core_clk\"\\).*?timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
            $liberty -> value]} {
        error "cts: no $kind clock_tree_path on core_clk in the tile's SS view"
    }
    lappend tile_insertion $value
}
set tile_target [expr {([lindex $tile_insertion 0] + [lindex $tile_insertion 1]) / 2.0}]

# Stop on a view written before the tile's own tree
# Its clock pin then carries the delay of one unbuffered net, several nanoseconds, which the chains
# below would copy into the top.
if {[lindex $tile_insertion 1] > $::env(TOP_CTS_INSERTION_LIMIT)} {
    error "cts: the tile's SS view gives [lindex $tile_insertion 1] ps of insertion, over\
        $::env(TOP_CTS_INSERTION_LIMIT) ps; it was written before the tile's clock tree"
}
puts [format "cts: tile insertion at SS %.1f to %.1f ps, balanced to %.1f ps" {*}$tile_insertion $tile_target]

# Find the spine centre and each column's tile clock pins
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set tile_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vcp_tile"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
    set pin [$inst findITerm core_clk]
    dict lappend tile_clocks [[$pin getBBox] xCenter] $pin
}
set column_x [lsort -integer [dict keys $tile_clocks]]
if {[llength $column_x] != 4} {
    error "cts: expected four tile columns, found [llength $column_x]"
}
set centre_y [expr {($spine_low + $spine_high) / 2}]
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]

# Root buffer at the spine centre
# The port sits on the south edge in the centre channel, so the net to the root climbs the channel alone.
set port_net [[$block findBTerm core_clk] getNet]
set root [odb::dbInst_create $block $buffer clock_root]
set root_net [clock_net clock_root]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
place_at $root $centre_x $centre_y

# Split the sinks into branches
# The root feeds four branches: the tile trunk, the free registers, the clock gates and the SRAMs.
# Each branch but the trunk starts with a buffer at the root that becomes a delay chain below.
set branches {}
foreach branch {registers gates srams} {
    set first [odb::dbInst_create $block $buffer clock_${branch}_delay_0]
    set net [clock_net clock_$branch]
    [$first findITerm A] connect $root_net
    [$first findITerm Y] connect $net
    place_at $first $centre_x $centre_y
    dict set branches $branch [list $first $net]
}
set sram_clocks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] eq $root} continue
    set master [[[$iterm getInst] getMaster] getName]
    $iterm disconnect
    if {[string match fakeregfile_* $master]} {
        dict lappend sram_clocks [$iterm getInst] $iterm
    } elseif {[string match ICG* $master]} {
        $iterm connect [lindex [dict get $branches gates] 1]
    } elseif {$master ne "vcp_tile"} {
        $iterm connect [lindex [dict get $branches registers] 1]
    }
}

# One buffer beside each SRAM's clock pins
# Its two clock pins load 50 fF, so the branch's tree ends at these buffers rather than at the pins.
set sram_buffer [[ord::get_db] findMaster $::env(TOP_CTS_SRAM_BUFFER)]
set count 0
dict for {inst pins} $sram_clocks {
    set local [odb::dbInst_create $block $sram_buffer clock_sram_$count]
    set local_net [clock_net clock_sram_$count]
    [$local findITerm A] connect [lindex [dict get $branches srams] 1]
    [$local findITerm Y] connect $local_net
    set x 0
    set y 0
    foreach pin $pins {
        $pin connect $local_net
        incr x [expr {[[$pin getBBox] xCenter] / [llength $pins]}]
        incr y [expr {[[$pin getBBox] yCenter] / [llength $pins]}]
    }
    place_at $local $x $y
    incr count
}

# Size the clock gates
# Each gate drives the root of a 128-register tree, which takes an ICGx1 about 75 ps at SS.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $::env(TOP_CTS_GATE)]
    }
}

# Tile trunk
# An H from the root: a repeater half way along each arm, one buffer half way to each pair of columns,
# then one buffer per column in the spine between its two tile clock pins, so every tile pin sees the
# same wire and the same four stages. Without the repeaters the arms ran about 140 um each: the tree
# builder's net repair split the root net on one side only (a BUFx16f beside the root ahead of the west
# arm), the east tile pins then took a trim buffer each (34.6 ps) to match, and the routed arm's wire
# took about 75 ps of the 115 ps from the root's output to the half buffer's at SS (bump-site build).
foreach side {west east} pair {{0 1} {2 3}} {
    set half_x [expr {([lindex $column_x [lindex $pair 0]] + [lindex $column_x [lindex $pair 1]]) / 2}]
    set repeater [odb::dbInst_create $block $buffer clock_tiles_${side}_repeater]
    set repeater_net [clock_net clock_tiles_${side}_repeater]
    [$repeater findITerm A] connect $root_net
    [$repeater findITerm Y] connect $repeater_net
    place_at $repeater [expr {($centre_x + $half_x) / 2}] $centre_y
    set half [odb::dbInst_create $block $buffer clock_tiles_$side]
    set half_net [clock_net clock_tiles_$side]
    [$half findITerm A] connect $repeater_net
    [$half findITerm Y] connect $half_net
    place_at $half $half_x $centre_y
    foreach c $pair {
        set x [lindex $column_x $c]
        set tap [odb::dbInst_create $block $buffer clock_tiles_column_$c]
        set tap_net [clock_net clock_tiles_column_$c]
        [$tap findITerm A] connect $half_net
        [$tap findITerm Y] connect $tap_net
        place_at $tap $x $centre_y
        foreach pin [dict get $tile_clocks $x] {
            $pin connect $tap_net
        }
    }
}
detailed_placement

# Trees of the branches and of every gated clock
# The builder's own balancing of macros against registers is off, since each branch is balanced by its
# delay chain below.
set tree_nets [lmap branch {registers gates srams} {[lindex [dict get $branches $branch] 1] getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
repair_clock_inverters

# Build the trees without non-default rules
# With the double-spacing rule on their nets, the global router took the rule off a few clock nets after
# each round and started again, and did not finish in 48 minutes.
clock_tree_synthesis \
    -apply_ndr none \
    -clk_nets [join $tree_nets " "] \
    -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
    -buf_list $::env(TOP_CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
    -dont_use_dummy_load \
    -no_insertion_delay \
    -repair_clock_nets
source $::env(TOP_FLOW)/cts_split.tcl

# Bring each branch's first buffer back to the root
# The tree builder moves a net's driver to the centre of the net's sinks. The SRAM branch's first buffer went
# 150 um west to its eight sinks, and its delay chain, which starts at the root, then took the clock there, back
# to the root and out again: three wires of about 80 ps each at every corner, so that the SRAMs' clock at FF came
# 155 ps after the registers feeding their data pins (hold -89.7 ps at global route, 1,906 endpoints).
foreach branch {registers gates srams} {
    set first [lindex [dict get $branches $branch] 0]
    lassign [$first getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > 5000} {
        puts [format "cts: %s branch's first buffer back from %.1f %.1f to the root" $branch [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    place_at $first $centre_x $centre_y
}
detailed_placement

# Arrival at SS of a set of clock pins: min, mean, max
proc arrivals {pins} {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Arrival at SS below which a share of the pins lie
proc late_arrival {pins share} {
    set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]]
}

# Register and macro clock pins below a clock net, through buffers and clock gates
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Clock pins as the timer sees them
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set tile_pins [get_pins u_tile_*/core_clk]

# Trim buffers: delay a clock pin by a few buffers in series ahead of it
# The tree builder balances each net's sinks but not one gated or leaf net against another, nor the
# tile pins against each other once the trunk's buffers are legalised. Each pin that arrives early gets
# buffers until it is within half a buffer of its target. The step is measured after each round.
set trim_master $::env(TOP_CTS_TRIM_BUFFER)
set trim_count 0
# The database's pin of a timer pin (their names differ where they hold brackets)
proc odb_iterm {pin} {
    return [sta::sta_to_db_pin $pin]
}
proc trim_pin {pin stages} {
    global trim_master trim_count
    # Beside the pin itself: a tile's origin is far from its clock pin
    set iterm [odb_iterm $pin]
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    for {set i 0} {$i < $stages} {incr i} {
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell $trim_master -net $net -load_pins [list $pin] -location [list \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_trim_$trim_count \
            -net_name clock_trim_$trim_count
        incr trim_count
    }
    [$iterm getNet] setSigType CLOCK
}

# Trim a group: delay its sinks by a few buffers in series ahead of them
# A group's pin is a leaf buffer's input, or a clock gate's or an SRAM buffer's. Where a leaf buffer also
# feeds another leaf buffer (the leaf split nests them), trims at its input delay the nested group too, so
# they go on its output net ahead of the group's own sinks instead. Seen on the tile's new tree's interim
# views: stage 6 and 7 FIFO registers came 80 ps after the registers' mean at SS, behind seven trims that
# were meant for the registers of the leaf buffer above theirs.
proc trim_group {pin sinks stages} {
    global trim_master trim_count
    set iterm [odb_iterm [get_pins $pin]]
    set inst [$iterm getInst]
    set nested 0
    if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
                set nested 1
            }
        }
    }
    if {!$nested} {
        trim_pin [get_pins $pin] $stages
        return
    }
    set x 0
    set y 0
    foreach sink $sinks {
        set box [[odb_iterm $sink] getBBox]
        incr x [expr {[$box xCenter] / [llength $sinks]}]
        incr y [expr {[$box yCenter] / [llength $sinks]}]
    }
    for {set i 0} {$i < $stages} {incr i} {
        set net [get_full_name [get_nets -of_objects [lindex $sinks 0]]]
        insert_buffer -buffer_cell $trim_master -net $net -load_pins $sinks -location [list \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_trim_$trim_count \
            -net_name clock_trim_$trim_count
        incr trim_count
    }
    [[odb_iterm [lindex $sinks 0]] getNet] setSigType CLOCK
}

# The parasitics that the trims are measured on: the placement estimate, until the trims on global
# routes below
proc clock_estimate {} {
    estimate_parasitics -placement
}
# Ahead of the edits: the trims on global routes make their edits on the placement estimate, so that
# the resizer never edits on parasitics from a global route that the edits make stale (a first version,
# which also took trims out by odb, stopped with EST-0104 at the insert_buffer after such an edit).
proc clock_edit_prepare {} {
}

# Trim a set of groups: each group is a pin to delay and the sinks whose arrival it moves.
# The late measure of a group (its mean or its latest sink) is brought to the target.
proc trim_groups {label groups target measure} {
    # A trim buffer gave 19 to 25 ps at SS in the first runs. The first round rounds down, so that it
    # does not overshoot before the step is measured.
    set step 22.0
    for {set round 0} {$round < 3} {incr round} {
        set moves {}
        dict for {pin sinks} $groups {
            set value [expr {$measure eq "max" ? [lindex [arrivals $sinks] 2] : [lindex [arrivals $sinks] 1]}]
            set ratio [expr {($target - $value) / $step}]
            # The first round rounds toward zero, so that it does not overshoot before the step is measured
            set stages [expr {$round == 0 ? int($ratio) : int(round($ratio))}]
            if {$stages > 0} {
                dict set moves $pin [list $stages $value]
            }
        }
        if {[dict size $moves] == 0} break
        set total 0
        clock_edit_prepare
        dict for {pin move} $moves {
            trim_group $pin [dict get $groups $pin] [lindex $move 0]
            incr total [lindex $move 0]
        }
        detailed_placement
        clock_estimate
        set gained 0.0
        dict for {pin move} $moves {
            set sinks [dict get $groups $pin]
            set value [expr {$measure eq "max" ? [lindex [arrivals $sinks] 2] : [lindex [arrivals $sinks] 1]}]
            set gained [expr {$gained + $value - [lindex $move 1]}]
        }
        set step [expr {max(5.0, $gained / $total)}]
        puts [format "cts: trim %s round %d, %d pins, %d buffers, %.1f ps a buffer" $label $round \
            [dict size $moves] $total $step]
    }
}

# The tile pins to the latest of them
set tile_groups {}
foreach pin $tile_pins {
    dict set tile_groups [get_full_name $pin] [list $pin]
}
trim_groups "tile pins" $tile_groups [expr {[lindex [arrivals $tile_pins] 2] - 4}] mean
set tile_arrival [lindex [arrivals $tile_pins] 1]
set sinks {}
foreach branch {registers gates srams} {
    dict set sinks $branch [tree_sinks [lindex [dict get $branches $branch] 1]]
}

# Delay chains
# Each branch grows by measured stages until its mean arrival is nearest its target: the middle of the
# tile registers for the registers and gates, the SRAM lead earlier for the SRAMs.
set stages {}
foreach branch {registers gates srams} {
    lassign [dict get $branches $branch] chain net
    set pins [dict get $sinks $branch]
    set target [expr {$tile_arrival + $tile_target}]
    if {$branch eq "srams"} {
        set target [expr {$target - $::env(TOP_CTS_SRAM_LEAD)}]
    }
    # The chain brings the branch's latest 1% to the target and an allowance; trims lift the rest.
    set target [expr {$target + $::env(TOP_CTS_LATE_ALLOWANCE)}]
    set miss [expr {$target - [late_arrival $pins 0.99]}]
    set count 0
    set step 0
    while {$miss > 0} {
        # Add the stages that the last measured step says are missing, at least one
        set add [expr {$step > 0 ? max(1, int($miss / $step)) : 1}]
        set before [late_arrival $pins 0.99]
        for {set i 0} {$i < $add} {incr i} {
            incr count
            set stage [odb::dbInst_create $block $buffer clock_${branch}_delay_$count]
            set stage_net [clock_net clock_${branch}_delay_$count]
            [$chain findITerm Y] disconnect
            [$chain findITerm Y] connect $stage_net
            [$stage findITerm A] connect $stage_net
            [$stage findITerm Y] connect $net
            place_at $stage $centre_x $centre_y
            set chain $stage
        }
        detailed_placement
        estimate_parasitics -placement
        set step [expr {([late_arrival $pins 0.99] - $before) / $add}]
        set last_miss $miss
        set miss [expr {$target - [late_arrival $pins 0.99]}]
        if {$add == 1 && -$miss > $last_miss} {
            # Take the last stage out again when it overshoots by more than it was short
            set previous [[[$chain findITerm A] getNet] getFirstOutput]
            set stage_net [[$chain findITerm A] getNet]
            odb::dbInst_destroy $chain
            set chain [$previous getInst]
            $previous disconnect
            odb::dbNet_destroy $stage_net
            [$chain findITerm Y] connect $net
            incr count -1
            estimate_parasitics -placement
            set miss [expr {$target - [late_arrival $pins 0.99]}]
            break
        }
    }
    dict set stages $branch $count
    puts [format "cts: %s branch, %d delay stages, %.1f ps from its target" $branch $count $miss]
}
detailed_placement
estimate_parasitics -placement

# Trim each clock gate so that its latest register comes to the late target, then each leaf net
# (registers on one buffer) to the target itself. A gate clocked later also leaves its enable more time.
set register_target [expr {$tile_arrival + $tile_target}]
set gate_groups {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set pins [tree_sinks [[$inst findITerm GCLK] getNet]]
        if {[llength $pins] > 0} {
            dict set gate_groups [$inst getName]/CLK $pins
        }
    }
}
trim_groups "clock gates" $gate_groups [expr {$register_target + $::env(TOP_CTS_LATE_ALLOWANCE)}] max

proc leaf_groups {pins} {
    set groups {}
    foreach pin $pins {
        set net [[odb_iterm $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        dict lappend groups [$inst getName]/A $pin
    }
    return $groups
}
set register_pins [concat [tree_sinks [lindex [dict get $branches registers] 1]] \
    [tree_sinks [lindex [dict get $branches gates] 1]]]
trim_groups "register leaves" [leaf_groups $register_pins] $register_target mean
trim_groups "SRAM buffers" [leaf_groups [tree_sinks [lindex [dict get $branches srams] 1]]] \
    [expr {$register_target - $::env(TOP_CTS_SRAM_LEAD)}] mean
dict set sinks registers [tree_sinks [lindex [dict get $branches registers] 1]]
dict set sinks gates [tree_sinks [lindex [dict get $branches gates] 1]]
dict set sinks srams [tree_sinks [lindex [dict get $branches srams] 1]]
detailed_placement
estimate_parasitics -placement
puts "cts: $trim_count trim buffers"

# Clock report
proc clock_line {label pins {offset {0 0}}} {
    set range [arrivals $pins]
    return [format "%-34s %5d  %7.1f %7.1f %7.1f  %6.1f" $label [llength $pins] \
        [expr {[lindex $range 0] + [lindex $offset 0]}] \
        [expr {[lindex $range 1] + ([lindex $offset 0] + [lindex $offset 1]) / 2.0}] \
        [expr {[lindex $range 2] + [lindex $offset 1]}] \
        [expr {[lindex $range 2] + [lindex $offset 1] - [lindex $range 0] - [lindex $offset 0]}]]
}

# Trims again, on a global route of the tree
# Routed, the top registers' clocks at SS spread over 100 ps (499 to 599 ps) where the placement estimate
# of the same tree gave 50 (464 to 514 ps): long clock nets route longer than their estimate (a trunk arm
# of 11.8 fF estimated had 24.2 fF routed), and the trims that the estimate asked for made some branches
# late. A global route of the tree alone spread them over 102 ps (474 to 576 ps), and each register's
# arrival on it followed the routed one (correlation 0.94; routed 15 to 40 ps later for 90% of them; scratch
# build on interim tile views, runs/vcp_top_cts.rst). So the groups are trimmed once more with each
# round measured on a new global route. Trims are only added: taking trims out of a late group by odb
# stopped the next round with EST-0104 (inconsistent parasitics), after the tile pins' third round.
# The stage's repairs and reports below go back to the placement estimate.
if {$::env(TOP_CTS_GRT_TRIM)} {
    set_global_routing_layer_adjustment M2-M5 $::env(TOP_GRT_ADJUSTMENT)
    set_global_routing_layer_adjustment M6-M7 $::env(TOP_GRT_UPPER_ADJUSTMENT)
    foreach {layer value} $::env(TOP_GRT_PIN_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $value
    }
    proc clock_estimate {} {
        global_route -congestion_iterations 50
        estimate_parasitics -global_routing
    }
    proc clock_edit_prepare {} {
        estimate_parasitics -placement
    }
    set trims_before $trim_count
    clock_estimate
    set register_pins [concat [tree_sinks [lindex [dict get $branches registers] 1]] \
        [tree_sinks [lindex [dict get $branches gates] 1]]]
    puts "cts: on the tree's global route, before its trims: [clock_line "top registers" $register_pins]"
    puts "cts: on the tree's global route, before its trims: [clock_line "tile clock pins" $tile_pins]"
    trim_groups "tile pins on global routes" $tile_groups [expr {[lindex [arrivals $tile_pins] 2] - 4}] mean
    set tile_arrival [lindex [arrivals $tile_pins] 1]
    set register_target [expr {$tile_arrival + $tile_target}]
    trim_groups "clock gates on global routes" $gate_groups \
        [expr {$register_target + $::env(TOP_CTS_LATE_ALLOWANCE)}] max
    trim_groups "register leaves on global routes" [leaf_groups $register_pins] $register_target mean
    trim_groups "SRAM buffers on global routes" [leaf_groups [tree_sinks [lindex [dict get $branches srams] 1]]] \
        [expr {$register_target - $::env(TOP_CTS_SRAM_LEAD)}] mean
    puts "cts: on the tree's global route, after its trims: [clock_line "top registers" $register_pins]"
    puts "cts: on the tree's global route, after its trims: [clock_line "tile clock pins" $tile_pins]"
    puts "cts: on the tree's global route, after its trims: [clock_line "SRAM clock pins" \
        [tree_sinks [lindex [dict get $branches srams] 1]]]"
    puts "cts: trims on global routes: [expr {$trim_count - $trims_before}]"
    proc clock_estimate {} {
        estimate_parasitics -placement
    }
    proc clock_edit_prepare {} {
    }
    clock_estimate
}

set register_pins [concat [dict get $sinks registers] [dict get $sinks gates]]
set clock_report [join [list \
    "core_clk arrival at SS (ps)           pins      min    mean     max    skew" \
    [clock_line "top registers" $register_pins] \
    [clock_line "top registers, free clock" [dict get $sinks registers]] \
    [clock_line "top registers, gated clock" [dict get $sinks gates]] \
    [clock_line "tile clock pins" $tile_pins] \
    [clock_line "tile registers (pin + insertion)" $tile_pins $tile_insertion] \
    [clock_line "SRAM clock pins" [dict get $sinks srams]] \
    [format "tile insertion %.1f to %.1f ps; delay stages: registers %d, gates %d, SRAMs %d" \
        {*}$tile_insertion [dict get $stages registers] [dict get $stages gates] [dict get $stages srams]]] "\n"]
puts $clock_report
# The five latest register clock pins, to name the outliers behind the skew
set latest [lrange [lsort -real -decreasing -index 1 [lmap pin $register_pins {
    list [get_full_name $pin] [get_property $pin arrival_max_rise]}]] 0 4]
foreach entry $latest {
    puts [format "cts: late register clock pin %s at %.1f ps" {*}$entry]
}

# Port budgets from the built tree
read_sdc $::env(TOP_SDC)
source flow/common/checks.tcl
check_constrained

# Scan outputs driven by a tile pin
# The resizer left tile 0's scan output unbuffered over 280 um (709 ps of slew at the port): a buffer
# beside the tile pin gives it a net that repair_design treats like any other. Since the stitch puts
# the top's flops after each tile's chain (flow/top/scan_stitch.py), every scan output has a buffer
# of its own from the stitch, and this finds none. The name holds no brackets: sign-off's power
# analysis could not match scan_out[4]_tile_buffer... between its extraction and its netlist.
foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} continue
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "vcp_tile"} continue
    set box [$driver getBBox]
    insert_buffer -buffer_cell $::env(TOP_SCAN_OUT_BUFFER) -net [[$port getNet] getName] \
        -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
        -buffer_name [string map {[ _ ] ""} [$port getName]]_tile_buffer
}
detailed_placement

# Setup at SS, hold at FF with margin
# As in placement, the test pins' case analysis is lifted for repair_design.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Reports
estimate_parasitics -placement
set summary {}
foreach corner {ss ff} {
    lappend summary [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}
lappend summary "setup violating endpoints [sta::endpoint_violation_count max]"
lappend summary "hold violating endpoints [sta::endpoint_violation_count min]"
set summary [join $summary "\n"]
puts $summary
set handle [open $build/reports/4_cts.rpt w]
puts $handle "$clock_report\n\n$summary"
close $handle
report_design_area
report_clock_skew -scenes ss > $build/reports/4_cts_skew.rpt
report_clock_skew -scenes ff >> $build/reports/4_cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew} > $build/reports/4_cts_worst.rpt
report_checks -path_delay min -scenes ff -group_path_count 3 -fields {fanout cap slew} > $build/reports/4_cts_hold.rpt

write_db $build/4_1_cts.odb
