# vcp_top: the edits of the fifth ECO round (ECO_EDIT_TCL of flow/common/eco.tcl)
#
# The sign-off items that the fourth round left (runs/vcp_top_route.rst, the run on
# the GDS of 4a4664a) are each mended here by a rule on the loaded database, so that
# a rebuilt top gets the same treatment; every edit is printed.
#
# 1. Clock pins over the slew limit. Twelve register clock pins read 64 to 88.5 ps
#    at TT against 60 ps, on three leaf nets whose driver stands 47 to 83 um from
#    all of its 3 to 5 sinks (two BUFx16f wire buffers that the earlier rounds'
#    repair_design put on clock nets, and a BUFx8 leaf buffer). A leaf net whose
#    worst register clock pin reads over late_clock_slew_limit at SS, and whose
#    sinks lie within late_clock_spread_limit (half perimeter, driver left out),
#    gets its driver moved to the sinks' centre; its input net takes the long
#    wire. A net over the limit whose sinks spread wider is printed, not mended.
# 2. Port registers late on the clock. source_data[511] and source_data[396], the
#    last registers of two scan chains and so on the scan outputs' port paths,
#    came 65.6 and 59.0 ps after the registers' mean arrival at SS against 55.6 ps
#    (5% of the period). Both are clocked by the stage 3 input FIFO's head clock
#    gate, which the tree builder's trims (flow/top/cts.tcl) reach through four
#    BUFx2. A port register later than the mean by more than
#    late_port_skew_target at SS (late arrivals, as the timer reports them) has
#    trims taken out, nearest its clock gate first, until their delays cover the
#    excess. Every register behind the gate moves earlier with it: setup into
#    the stage 3 head registers had 286 ps and their gate's enable 332 ps on the
#    fourth round's extraction; hold is repaired by the round.
# 3. Load pins over the slew limit. 17 load pins read 320.1 to 336.4 ps at SS on
#    four nets whose drivers (BUFx2 to BUFx16f) stand about 100 um from their
#    clustered loads: the wire's resistance, not the load, sets the slew, so
#    buffering the loads (flow/top/eco_loads.tcl) does not help. Each such net
#    gets a repeater halfway between its driver and its loads' centre, driving
#    all of its loads.
# 4. Static drop at rail ends. With the edits above, sign-off read 2.07% on VDD and
#    2.53% on VSS against 2% (14.5 and 17.7 mV), at the east end of rows that stop
#    4 um short of a register-file pair, 8.6 um past the last M5 strap of their
#    rails, where three clock buffers draw 63 of the segment's 79 uW (34, 22 and
#    7 uW in sign-off's power). Those three, named in late_rail_cells, are moved to
#    late_rail_reach um from that strap; a name that is missing stops the session.
#    A rule that moved every strong clock buffer over 7.5 um past its last strap
#    (27 of them) left hold at -52.2 ps after the route, and was not kept.
# 5. Hold. The one endpoint left at -2.18 ps at FF (the write data of a stage 1
#    FIFO macro) is for the round's repair_timing -hold, like any other.

source flow/common/clock_edits.tcl

proc late_is_block {inst} {
  return [[$inst getMaster] isBlock]
}

proc late_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The edits run in a procedure of their own, so that their variables leave flow/common/eco.tcl's
# (input, output, block, report and the rest) as they were
proc eco_late_edits {} {
  global out report input
  set late_clock_slew_limit 55.0
  set late_clock_spread_limit 50.0
  set late_port_skew_target 50.0
  set late_repeater BUFx6f_ASAP7_75t_L
  set late_rail_cells {clkbuf_1_1_1_clock_registers_net wire20284 clkbuf_leaf_9_clock_registers_net}
  set late_rail_reach 3.0
  set block [ord::get_db_block]

  # --- 1. Clock pins over the slew limit: judged before any edit
  set clock_moves {}
  set net_slew [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[late_is_block [$iterm getInst]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set slew [late_pin_slew $pin]
    set name [$net getName]
    if {![dict exists $net_slew $name] || [dict get $net_slew $name] < $slew} {
      dict set net_slew $name $slew
    }
  }
  dict for {name slew} $net_slew {
    if {$slew <= $late_clock_slew_limit} {
      continue
    }
    set net [clock_edit_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts [format "eco_late: clock net %s, worst sink slew %.1f ps at SS, has no buffer driver: not mended" $name $slew]
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [clock_edit_loads $net] {
      lassign [clock_edit_inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$spread > $late_clock_spread_limit} {
      puts [format "eco_late: clock net %s, worst sink slew %.1f ps at SS, sinks spread %.1f um: not mended" $name $slew $spread]
      continue
    }
    lappend clock_moves [list [[$driver getInst] getName] $name $slew $spread]
  }

  # --- 2. Port registers late on the clock
  set mean_pins [all_registers -clock core_clk -clock_pins]
  set sum 0.0
  set count 0
  set clock_pin_of [dict create]
  foreach pin $mean_pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[late_is_block $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum [expr {$sum + [late_arrival $pin]}]
    incr count
    dict set clock_pin_of [$inst getName] $pin
  }
  if {$count == 0} {
    error "eco_late: no register clock pins of core_clk"
  }
  set mean [expr {$sum / $count}]
  puts [format "eco_late: mean late clock arrival of %d registers %.1f ps" $count $mean]
  set free_ports [split $::env(ECO_FREE_PORTS)]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $free_ports} {
      lappend inputs $port
    }
  }
  # Registers later than the target that start a path to an output or end one from an input (the
  # scan inputs under case analysis left out)
  set port_insts [dict create]
  set outputs [all_outputs]
  dict for {name pin} $clock_pin_of {
    if {[late_arrival $pin] - $mean <= $late_port_skew_target} {
      continue
    }
    set cell [get_cells $name]
    if {[llength [find_timing_paths -from $cell -to $outputs -path_delay max]] > 0
        || [llength [find_timing_paths -from $inputs -to $cell -path_delay max]] > 0} {
      dict set port_insts $name 1
    }
  }
  puts "eco_late: [dict size $port_insts] port registers of core_clk later than the target"
  # Each late register's clock gate and the excess it must lose there
  set gate_excess [dict create]
  foreach name [dict keys $port_insts] {
    set excess [expr {[late_arrival [dict get $clock_pin_of $name]] - $mean - $late_port_skew_target}]
    if {$excess <= 0} {
      continue
    }
    # Up the clock path to the first clock gate
    set iterm [[clock_edit_inst $name] findITerm CLK]
    set gate ""
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        break
      }
      lassign [clock_edit_pins $inst] iterm buf_out
    }
    puts [format "eco_late: port register %s %.1f ps after the mean, %.1f ps over the target, gate %s" \
      $name [expr {$excess + $late_port_skew_target}] $excess [expr {$gate eq "" ? "none" : $gate}]]
    if {$gate eq ""} {
      puts "eco_late: $name has no clock gate to move: not mended"
      continue
    }
    if {![dict exists $gate_excess $gate] || [dict get $gate_excess $gate] < $excess} {
      dict set gate_excess $gate $excess
    }
  }
  # The trims to take out, nearest the gate first
  set trim_removals {}
  dict for {gate excess} $gate_excess {
    set iterm [[clock_edit_inst $gate] findITerm CLK]
    set covered 0.0
    set names {}
    while {$covered < $excess} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match clock_trim_* [$inst getName]] || [llength [clock_edit_loads $net]] != 1} {
        break
      }
      lassign [clock_edit_pins $inst] buf_in buf_out
      set delay [expr {[late_arrival [sta::find_pin [$inst getName]/[[$buf_out getMTerm] getName]]] \
        - [late_arrival [sta::find_pin [$inst getName]/[[$buf_in getMTerm] getName]]]}]
      set covered [expr {$covered + $delay}]
      lappend names [list [$inst getName] $delay]
      set iterm $buf_in
    }
    if {$covered < $excess} {
      puts [format "eco_late: gate %s needs %.1f ps, its trims give %.1f ps: not mended in full" $gate $excess $covered]
    }
    foreach item $names {
      lappend trim_removals [list $gate {*}$item]
    }
  }

  # --- 4. Clock buffers at the open end of a rail
  # The M1 and M2 rails of a row that ends at a macro's halo are fed from the last M5 strap before
  # that end alone, up to 9.2 um away (straps 10.8 um apart). The cells of late_rail_cells that stand
  # past their rail's last strap are moved to late_rail_reach um from it.
  set straps {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "eco_late: no M5 supply straps"
  }
  set reach [expr {round($late_rail_reach * 1000)}]
  set rail_moves {}
  foreach name $late_rail_cells {
    set inst [clock_edit_inst $name]
    lassign [clock_edit_inst_centre $inst] x y
    set row_box ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set row_box $box
        break
      }
    }
    if {$row_box eq ""} {
      error "eco_late: $name stands in no row"
    }
    set xs {}
    foreach strap $straps {
      lassign $strap sx sy0 sy1
      if {$sy0 <= $y && $y <= $sy1 && [$row_box xMin] <= $sx && $sx <= [$row_box xMax]} {
        lappend xs $sx
      }
    }
    if {[llength $xs] == 0} {
      error "eco_late: no M5 strap over the row of $name"
    }
    set first [tcl::mathfunc::min {*}$xs]
    set last [tcl::mathfunc::max {*}$xs]
    if {$x > $last + $reach} {
      set target [expr {$last + $reach}]
    } elseif {$x < $first - $reach} {
      set target [expr {$first - $reach}]
    } else {
      puts "eco_late: $name is no more than $late_rail_reach um past its rail's last strap: not moved"
      continue
    }
    lappend rail_moves [list [$inst getName] $x $y $target]
  }

  # --- 3. Load pins over the slew limit
  set slow_nets [dict create]
  set report_file $out/${report}_late_slew.rpt
  report_check_types -max_slew -violators > $report_file
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco_late: pin $pin_name of the slew report not found"
    }
    if {[sta::Pin_is_driver $pin]} {
      puts "eco_late: driver pin $pin_name over the slew limit, left to repair_design"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco_late: clock load pin $pin_name over the slew limit: not mended here"
      continue
    }
    dict set slow_nets [$net getName] $net
  }

  # --- The edits
  # The repeaters first: insert_buffer stops on the estimator's state (EST-0104) once cells and nets
  # have been destroyed or moved through the database, until the parasitics are estimated again
  set repeaters 0
  dict for {name net} $slow_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_late: $name has no driver"
    }
    set loads [clock_edit_loads $net]
    lassign [clock_edit_inst_centre [$driver getInst]] dx dy
    lassign [clock_edit_centre $loads] lx ly
    set x [expr {($dx + $lx) / 2000.0}]
    set y [expr {($dy + $ly) / 2000.0}]
    set load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    clock_edit_changed $net
    set buffer eco_repeat_$repeaters
    insert_buffer -buffer_cell $late_repeater -net $name -load_pins $load_pins -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "eco_late: %s, %d loads %.1f um from its driver, repeater %s at %.1f %.1f" $name [llength $loads] \
      [expr {(abs($lx - $dx) + abs($ly - $dy)) / 1000.0}] $buffer $x $y]
    incr repeaters
  }
  foreach move $rail_moves {
    lassign $move name x y target
    set inst [clock_edit_inst $name]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] lx ly
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$target - $width / 2}] $ly
    foreach iterm [$inst getITerms] {
      clock_edit_changed [$iterm getNet]
    }
    puts [format "eco_late: %s at %.2f %.2f is %.2f um past its rail's last strap, moved to %.2f" \
      $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {abs($x - $target) / 1000.0 + $late_rail_reach}] \
      [expr {$target / 1000.0}]]
  }
  foreach move $clock_moves {
    lassign $move driver name slew spread
    puts [format "eco_late: clock net %s, worst sink slew %.1f ps at SS, sinks within %.1f um" $name $slew $spread]
    clock_edit_move_to_loads $driver
  }
  foreach removal $trim_removals {
    lassign $removal gate name delay
    set inst [clock_edit_inst $name]
    lassign [clock_edit_pins $inst] buf_in buf_out
    set in_net [$buf_in getNet]
    set out_net [$buf_out getNet]
    clock_edit_changed $in_net
    foreach iterm [clock_edit_loads $out_net] {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    puts [format "eco_late: trim %s (%.1f ps at SS) taken out ahead of %s" $name $delay $gate]
  }
  puts "eco_late: [llength $rail_moves] clock buffers moved off rail ends, [llength $clock_moves] clock drivers moved, [llength $trim_removals] trims taken out, $repeaters repeaters"

  # The changed nets on their placement estimate, the rest on the extraction
  clock_edit_refresh $out/$input.spef
}
eco_late_edits
