# vcp_top: leaf nets split at the tree stage (sourced by flow/top/cts.tcl after clock_tree_synthesis)
#
# The tree builder's clusters (at most TOP_CTS_CLUSTER_SIZE sinks within TOP_CTS_CLUSTER_DIAMETER um) come
# out wider once its wire repair joins them: on the rebuild with the bump-site grid, the port registers
# beside the tiles' stall pins (stage[k].u_fifo.tile_stall) hung on leaf nets 87 to 157 um across, some
# behind a repair buffer, and their clocks came up to 140 ps after the registers' mean at SS. The second
# ECO round split such nets after routing, which moved those registers' clocks after the round's repairs had
# judged them (hold -35.9 ps at FF, port skew 111 ps; runs/vcp_top_route.rst). Here the round's spread rule
# runs before the trim buffers, which then balance the halves with the rest: a leaf net (a clock net driven
# by a buffer with a register or macro clock pin among its loads) whose pins spread over TOP_CTS_LEAF_SPREAD
# um (half perimeter, driver included) gets a copy of its driver at its farther half's centre
# (clock_edit_split in flow/common/clock_edits.tcl), twice over twice that spread; a net under 4 loads is
# not split (the second round stopped at 8, which left the stall registers' 7-load nets whole).

source flow/common/clock_edits.tcl

set leaf_spread_limit $::env(TOP_CTS_LEAF_SPREAD)

proc cts_split {net_name name levels} {
    if {$levels == 0} {
        return 0
    }
    set loads [llength [clock_edit_loads [clock_edit_net $net_name]]]
    if {$loads < 4} {
        return 0
    }
    set buffer [clock_edit_split $net_name $name]
    lassign [clock_edit_pins $buffer] input output
    set new_net [[$output getNet] getName]
    return [expr {1 + [cts_split $net_name ${name}_a [expr {$levels - 1}]] \
        + [cts_split $new_net ${name}_b [expr {$levels - 1}]]}]
}

proc cts_is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]
}

set splits {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [cts_is_sink $iterm]} {
            incr sinks
        }
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {$sinks == 0} {
        continue
    }
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$spread <= $leaf_spread_limit} {
        continue
    }
    lappend splits [list [$net getName] [expr {$spread > 2 * $leaf_spread_limit ? 2 : 1}] $spread]
}
set count 0
set added 0
foreach split [lsort -index 0 $splits] {
    lassign $split name levels spread
    set made [cts_split $name clock_leaf_split_$count $levels]
    puts [format "cts: leaf net %s, pins over %.1f um, %d buffer(s)" $name $spread $made]
    incr added $made
    incr count
}
puts "cts: $count leaf nets over $leaf_spread_limit um, $added buffers added"
