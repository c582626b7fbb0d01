# vcp_top: clock tree edits for the second ECO round (flow/common/eco.tcl,
# through flow/top/eco_round2.tcl)
#
# The sign-off run on the first round's database (runs/vcp_top_signoff.rst)
# found 205 of 5,031 clock pins over the 60 ps slew limit at TT, worst 234 ps.
# The slow pins hang on leaf nets of the register and decoder trees whose
# sinks spread 80 to 160 um along the tiles' row (the tree builder's clusters
# of up to 30 sinks within 50 um stretched once the trim buffers and the wire
# repair's buffers joined them), and on four of the SRAMs' clock buffers (60
# to 63 ps).
# The edits below are rules on the loaded database, not lists of its names,
# so that they apply to a rebuilt top as well.

source flow/common/clock_edits.tcl

# A leaf net (a clock net driven by a buffer, with at least one register or
# macro clock pin among its loads) is split by clock_edit_split (a copy of
# the driver at the farther half's centre, fed from the driver's input net, so
# that each sink keeps its number of stages) when its worst sink slew at SS
# on the first round's extraction exceeds the limit of 60 ps that sign-off
# sets at TT (SS reads higher: the same or more, from 236.5 ps at SS against
# 234.4 ps at TT on the worst net to 86 ps against 60 ps on the SRAMs'), or
# its pins spread over 70 um (half perimeter, driver included). Nets over twice that spread are split twice. A net with fewer
# than 8 loads is split no further.
# The slew limit keeps 5 ps below sign-off's 60 ps: on the bump-site build, with
# 60 ps here, 7 clock pins still read over 60 ps at TT after the third round
# (worst u_decoder.u_traceback.state[4] at 71.6 ps), on nets that the later
# rounds' buffers and routes had moved after this round judged them.
set clock_slew_limit 55.0
set clock_spread_limit 70.0

proc top_clock_split {net_name name levels} {
  if {$levels == 0} {
    return
  }
  set loads [llength [clock_edit_loads [clock_edit_net $net_name]]]
  if {$loads < 8} {
    puts "clock_edits: $net_name has $loads loads and is not split further"
    return
  }
  set buffer [clock_edit_split $net_name $name]
  lassign [clock_edit_pins $buffer] input output
  set new_net [[$output getNet] getName]
  top_clock_split $net_name ${name}_a [expr {$levels - 1}]
  top_clock_split $new_net ${name}_b [expr {$levels - 1}]
}

proc top_clock_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]}]
}

# Worst sink slew of each net, from the timer (both corners loaded: the
# slower, SS, counts)
set net_slew [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_slew $name] || [dict get $net_slew $name] < $slew} {
    dict set net_slew $name $slew
  }
}

# Leaf nets over either limit, in the order of their names
set splits {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "CLOCK" || ![dict exists $net_slew $name]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set slew [dict get $net_slew $name]
  if {$slew <= $clock_slew_limit && $spread <= $clock_spread_limit} {
    continue
  }
  set levels [expr {$spread > 2 * $clock_spread_limit ? 2 : 1}]
  lappend splits [list $name $levels $slew $spread]
}
set count 0
foreach split [lsort -index 0 $splits] {
  lassign $split name levels slew spread
  puts [format "clock_edits: %s, worst sink slew %.1f ps at SS, spread %.1f um: %d level(s)" $name $slew $spread $levels]
  top_clock_split $name eco_clock_$count $levels
  incr count
}
puts "clock_edits: $count leaf nets split"

# The SRAMs' clock buffers (BUFx6f, 60.3 to 63.4 ps at TT on four of them)
# stay as they are. Swapped for BUFx12f in a first run of this round, they
# took their input nets with them into the router, whose new route of
# clknet_1_0_2_clock_srams_net had 50.8 fF of wire against 29.8 fF and 313 ps
# of slew at FF: the FIFO macros' clock came 61 ps later and their write data
# missed hold by 56.8 ps (runs/vcp_top_route.rst).
