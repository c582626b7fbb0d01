# vcp_top: the edits of the ninth ECO round (ECO_EDIT_TCL of flow/common/eco.tcl)
#
# Flat timing of the eighth round's top with the signed-off tile read core_clk skew of
# 347.2 ps and insertion of 615.3 ps at SS, against 100 and 600 ps, and hold -7.1 ps
# into the stage 4 FIFO's capture registers. Each cause is mended by a rule on the
# loaded database, and every edit is printed.
#
# 1. SRAM groups. The tree builder split the SRAM branch's first buffer in two before
#    the delay chain went in (clone_1_clock_srams_delay_0, with ten of the eighteen
#    SRAM buffers), so the stage 4 to 7 and survivor macros skip the chain and are
#    clocked about 210 ps before the other eight. SRAM buffers are grouped by the
#    driver of their input net. A group whose mean clock arrival at SS is more than
#    half a stage before the latest group's gets a chain of the branch's buffers ahead
#    of its driver, until its earliest pin comes no earlier than that group's. The chain's buffers
#    stand together and give less than the branch's stage, so the chain is timed again
#    on global routes after each addition.
# 2. Tile trunk halves. The west arm's wires run round the SRAM band, and the west
#    tile pins came about 41 ps after the east ones at SS. Tile pins are grouped by
#    their half buffer (two levels up). Each column buffer of an earlier half gets
#    a buffer between itself and its two tile pins, and buffers ahead of that one
#    until the pins come within a buffer's delay of the latest half, never past it.
#    The arms' long nets keep their extracted wires.
# 3. Top registers outside the window. The window at SS runs from the latest tile
#    register less the skew limit, to the insertion limit, each with skew_margin. The
#    tile's own registers lie tile_latency_min to tile_latency_max after its clock pin
#    (the signed-off tile's flat timing at SS); a top register no later than the
#    latest tile register is left. A register past the window's end loses
#    single-load trims on its clock path, nearest first, as long as no register below
#    a trim comes before the window. The driver of a leaf whose registers start before
#    the window gets BUFx2 trims ahead of it, as long as none of them passes the end.
# 4. Hold behind the tile outputs. The tile's timing views carry no OCV derate, so
#    their clock-to-output arcs read about 5% longer than through the tile's netlist
#    with the early derate (302.1 against 286.6 ps on the worst path at SS). Capture
#    registers in the fanout of a tile output get tile_hold_allowance ps more hold
#    uncertainty for the round's repair_timing -hold.

source flow/common/clock_edits.tcl

proc skew_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc skew_db_arrival {iterm} {
  return [skew_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc skew_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay at SS of a buffer, from its input to its output
proc skew_stage_delay {inst} {
  lassign [clock_edit_pins $inst] buf_in buf_out
  return [expr {[skew_db_arrival $buf_out] - [skew_db_arrival $buf_in]}]
}

# Buffers in series ahead of a cell's clock or buffer input, each placed at that cell,
# named from a first index on; returns the one farthest ahead
proc skew_chain {prefix first master inst count} {
  lassign [clock_edit_pins $inst] input output
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
  }
  set pin_name [$inst getName]/[[$input getMTerm] getName]
  set buffer $inst
  for {set i $first} {$i < $first + $count} {incr i} {
    set from [[$input getNet] getName]
    set buffer [skew_branch ${prefix}_$i $master $from [list $pin_name]]
    lassign [clock_edit_pins $buffer] input output
    set pin_name [$buffer getName]/[[$input getMTerm] getName]
  }
  return $buffer
}

# Changed nets on their global routes, the rest on the extraction
# Each changed net takes a new name once, so that the extracted parasitics leave it out.
# read_spef drops every parasitic of its corner first, which left the changed nets with no
# wire at all (a column buffer's net to its two tile pins read 29.9 ps of slew at the pins
# against 47.3 ps extracted), so their global-route estimates are appended to a copy of the
# extraction, in its units (ns, pF, ohm against the estimate's ps, fF, kohm).
set ::skew_renamed [dict create]
set ::skew_new_nets [dict create]
proc skew_branch {name master from_net loads} {
  set buffer [clock_edit_branch $name $master $from_net $loads]
  dict set ::skew_new_nets ${name}_net 1
  return $buffer
}
proc skew_refresh {spef} {
  global out report
  dict for {name net} $::clock_edit_changed {
    if {![dict exists $::skew_renamed $name]} {
      $net rename ${name}_eco
      dict set ::skew_renamed $name 1
    }
  }
  set changed [dict create]
  foreach name [dict keys $::skew_renamed] {
    dict set changed ${name}_eco 1
  }
  foreach name [dict keys $::skew_new_nets] {
    dict set changed $name 1
  }
  global_route -end_incremental
  estimate_parasitics -global_routing -spef_file $out/${report}_skew_estimate.spef
  foreach corner {ss ff} {
    set merged $out/${report}_skew_$corner.spef
    file copy -force $spef $merged
    set source [open $out/${report}_skew_estimate_$corner.spef]
    set sink [open $merged a]
    set state skip
    set count 0
    while {[gets $source line] >= 0} {
      set fields [split [string trim $line]]
      switch -glob -- $line {
        "*D_NET *" {
          if {[dict exists $changed [lindex $fields 1]]} {
            set state conn
            puts $sink "\n*D_NET [lindex $fields 1] [expr {[lindex $fields 2] * 1e-3}]"
            incr count
          } else {
            set state skip
          }
          continue
        }
        "*CAP*" {
          if {$state ne "skip"} {
            set state cap
            puts $sink $line
          }
          continue
        }
        "*RES*" {
          if {$state ne "skip"} {
            set state res
            puts $sink $line
          }
          continue
        }
        "*END*" {
          if {$state ne "skip"} {
            puts $sink $line
          }
          set state skip
          continue
        }
      }
      switch -- $state {
        skip {}
        conn {
          puts $sink $line
        }
        cap {
          if {[llength $fields] >= 3} {
            puts $sink [join [lreplace $fields end end [expr {[lindex $fields end] * 1e-3}]] " "]
          }
        }
        res {
          if {[llength $fields] >= 4} {
            puts $sink [join [lreplace $fields end end [expr {[lindex $fields end] * 1e3}]] " "]
          }
        }
      }
    }
    close $source
    close $sink
    if {$count != [dict size $changed]} {
      puts "eco_skew: [dict size $changed] changed nets, $count of them in the estimate at $corner"
    }
  }
  # The resizer's repairs expect the placement estimate under the parasitics, as
  # flow/common/eco.tcl leaves it (EST-0104 otherwise)
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out/${report}_skew_$corner.spef
  }
}

# Mean or earliest arrival at SS of pins named instance/pin
proc skew_pins_value {names measure} {
  set values [lmap name $names {skew_arrival [sta::find_pin $name]}]
  if {$measure eq "min"} {
    return [tcl::mathfunc::min {*}$values]
  }
  return [skew_mean $values]
}

# Buffers ahead of a chain's head until a group of pins (its mean or earliest arrival at SS,
# by measure) comes to its target: at or past it when up is 1, short of it by less than a
# buffer's delay otherwise. The delay of a buffer is first taken as stage, then as observed.
proc skew_delay_to {prefix master head pins measure target up stage spef} {
  set start [skew_pins_value $pins $measure]
  set count 0
  set per $stage
  for {set pass 0} {$pass < 4} {incr pass} {
    set gap [expr {$target - [skew_pins_value $pins $measure]}]
    set more [expr {$up ? int(ceil($gap / $per)) : int(floor($gap / $per))}]
    if {$more <= 0} {
      break
    }
    set head [skew_chain $prefix $count $master $head $more]
    incr count $more
    skew_refresh $spef
    set per [expr {max(2.0, ([skew_pins_value $pins $measure] - $start) / $count)}]
  }
  puts [format "eco_skew: %s, %d buffers, %s arrival from %.1f to %.1f ps at SS against %.1f" \
    $prefix $count $measure $start [skew_pins_value $pins $measure] $target]
  return $head
}

# Clock path of a pin, upward: the driving instances, nearest first
proc skew_path {iterm} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[catch {clock_edit_pins $inst} pins]} {
      break
    } else {
      set iterm [lindex $pins 0]
    }
  }
  return $path
}

proc eco_skew_edits {} {
  global out input
  set skew_limit 100.0
  set insertion_limit 600.0
  set skew_margin 5.0
  set tile_latency_min 229.2
  set tile_latency_max 279.3
  set tile_hold_allowance 15.0
  set trim_master BUFx2_ASAP7_75t_L
  set block [ord::get_db_block]

  # --- 1. SRAM groups
  set sram_groups [dict create]
  set sram_pins [dict create]
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {rclk wclk}} {
        continue
      }
      set path [skew_path $iterm]
      if {[llength $path] < 2} {
        error "eco_skew: [$inst getName] has no buffered clock"
      }
      dict lappend sram_groups [[lindex $path 1] getName] [skew_db_arrival $iterm]
      dict lappend sram_pins [[lindex $path 1] getName] [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set chain_delays [lmap name {clock_srams_delay_1 clock_srams_delay_2 clock_srams_delay_3} {
    skew_stage_delay [clock_edit_inst $name]
  }]
  set stage [skew_mean $chain_delays]
  set latest_group ""
  dict for {driver values} $sram_groups {
    set mean [skew_mean $values]
    puts [format "eco_skew: SRAM group behind %s, %d clock pins, %.1f to %.1f ps at SS, mean %.1f" $driver \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    if {$latest_group eq "" || $mean > $latest_mean} {
      set latest_group $driver
      set latest_mean $mean
      set latest_earliest [tcl::mathfunc::min {*}$values]
    }
  }
  set sram_chains {}
  dict for {driver values} $sram_groups {
    set gap [expr {$latest_mean - [skew_mean $values]}]
    if {$gap > $stage / 2} {
      lappend sram_chains [list $driver [expr {int(ceil($gap / $stage))}] $gap]
    }
  }

  # --- 2. Tile trunk halves
  set halves [dict create]
  set half_pins [dict create]
  set columns [dict create]
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vcp_tile"} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    set path [skew_path $iterm]
    dict lappend halves [[lindex $path 1] getName] [skew_db_arrival $iterm]
    dict lappend half_pins [[lindex $path 1] getName] [$inst getName]/core_clk
    dict set columns [[lindex $path 1] getName] [[lindex $path 0] getName] 1
    lappend tile_pins [skew_db_arrival $iterm]
  }
  if {[dict size $halves] != 2} {
    error "eco_skew: tile pins fall under [dict size $halves] half buffers, not 2"
  }
  set latest_half ""
  dict for {half values} $halves {
    set mean [skew_mean $values]
    puts [format "eco_skew: tile pins behind %s at %s ps at SS, mean %.1f" $half \
      [join [lmap value $values {format %.1f $value}] " "] $mean]
    if {$latest_half eq "" || $mean > $latest_half_mean} {
      set latest_half $half
      set latest_half_mean $mean
    }
  }
  set half_chains {}
  dict for {half values} $halves {
    set gap [expr {$latest_half_mean - [skew_mean $values]}]
    set count [expr {int(floor($gap / $stage))}]
    if {$count > 0} {
      lappend half_chains [list $half $count $gap]
    }
  }

  # --- 3. Top registers outside the window
  set tile_latest [expr {[tcl::mathfunc::max {*}$tile_pins] + $tile_latency_max}]
  set window_low [expr {$tile_latest - $skew_limit + $skew_margin}]
  set window_high [expr {max($insertion_limit - $skew_margin, $tile_latest)}]
  puts [format "eco_skew: stage %.1f ps at SS; latest tile register %.1f ps, top window %.1f to %.1f ps" \
    $stage $tile_latest $window_low $window_high]
  set trim_delays {}
  foreach inst [$block getInsts] {
    if {[string match clock_trim_* [$inst getName]]} {
      lappend trim_delays [skew_stage_delay $inst]
    }
  }
  set trim_delay [skew_mean $trim_delays]
  # Each register's arrival and clock path
  set arrival [dict create]
  set paths [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match ICG* $master] || [string match fakeregfile_* $master]} {
      continue
    }
    dict set arrival [$inst getName] [skew_arrival $pin]
    dict set paths [$inst getName] [skew_path $iterm]
  }
  # Registers below each clock tree cell
  set below [dict create]
  dict for {name path} $paths {
    foreach inst $path {
      dict lappend below [$inst getName] $name
    }
  }
  # Late registers: trims out, nearest first
  set removed [dict create]
  set unmended 0
  dict for {name value} $arrival {
    if {$value <= $window_high} {
      continue
    }
    set path [dict get $paths $name]
    set gain 0.0
    foreach inst $path {
      if {[dict exists $removed [$inst getName]]} {
        set gain [expr {$gain + [dict get $removed [$inst getName]]}]
      }
    }
    foreach inst $path {
      if {$value - $gain <= $window_high} {
        break
      }
      set trim [$inst getName]
      if {![string match clock_trim_* $trim] || [dict exists $removed $trim]} {
        continue
      }
      lassign [clock_edit_pins $inst] buf_in buf_out
      if {[llength [clock_edit_loads [$buf_out getNet]]] != 1} {
        continue
      }
      set delay [skew_stage_delay $inst]
      # Registers below this trim, with what is already taken out above them
      set earliest ""
      foreach other [dict get $below $trim] {
        set other_path [dict get $paths $other]
        set other_value [expr {[dict get $arrival $other] - $delay}]
        foreach step $other_path {
          if {[dict exists $removed [$step getName]]} {
            set other_value [expr {$other_value - [dict get $removed [$step getName]]}]
          }
        }
        if {$earliest eq "" || $other_value < $earliest} {
          set earliest $other_value
        }
      }
      if {$earliest < $window_low} {
        continue
      }
      dict set removed $trim $delay
      set gain [expr {$gain + $delay}]
    }
    if {$value - $gain > $window_high} {
      puts [format "eco_skew: register %s at %.1f ps, %.1f ps after its trims: not mended" $name $value [expr {$value - $gain}]]
      incr unmended
    }
  }
  # Early leaves: trims ahead of the leaf driver
  set leaves [dict create]
  dict for {name value} $arrival {
    set driver [lindex [dict get $paths $name] 0]
    dict lappend leaves [$driver getName] $value
  }
  set leaf_trims {}
  dict for {driver values} $leaves {
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    if {$earliest >= $window_low} {
      continue
    }
    set count [expr {int(ceil(($window_low - $earliest) / $trim_delay))}]
    if {$latest + $count * $trim_delay > $window_high} {
      puts [format "eco_skew: leaf %s from %.1f to %.1f ps cannot take %d trims: not mended" $driver $earliest $latest $count]
      incr unmended
      continue
    }
    lappend leaf_trims [list $driver $count $earliest $latest]
  }

  # --- 4. Hold behind the tile outputs
  # Forward from each tile output through combinational cells to the first registers
  set capture_clocks [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vcp_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$load findITerm CLK] ne "NULL"} {
        dict set capture_clocks [$load getName]/CLK 1
        continue
      }
      foreach other [$load getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  set capture_clocks [lmap name [dict keys $capture_clocks] {sta::find_pin $name}]
  if {[llength $capture_clocks] == 0} {
    error "eco_skew: no capture register behind a tile output"
  }

  # --- The edits
  set sram_count 0
  foreach chain $sram_chains {
    lassign $chain driver count gap
    puts [format "eco_skew: SRAM group behind %s %.1f ps early" $driver $gap]
    skew_delay_to eco_sram_delay_$sram_count BUFx12f_ASAP7_75t_L [clock_edit_inst $driver] \
      [dict get $sram_pins $driver] min $latest_earliest 1 $stage $out/$input.spef
    incr sram_count
  }
  foreach chain $half_chains {
    lassign $chain half count gap
    puts [format "eco_skew: tile half %s %.1f ps early" $half $gap]
    # One buffer behind each column buffer, to drive its tile pins; the rest ahead of it
    set heads {}
    foreach column [dict keys [dict get $columns $half]] {
      set tap [clock_edit_inst $column]
      lassign [clock_edit_pins $tap] tap_in tap_out
      set pins [lmap iterm [clock_edit_loads [$tap_out getNet]] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      lappend heads [list [skew_branch ${column}_delay BUFx12f_ASAP7_75t_L [[$tap_out getNet] getName] $pins] $pins]
    }
    skew_refresh $out/$input.spef
    foreach item $heads {
      lassign $item head pins
      skew_delay_to [$head getName] BUFx12f_ASAP7_75t_L $head $pins mean $latest_half_mean 0 $stage $out/$input.spef
    }
  }
  dict for {name delay} $removed {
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
    puts [format "eco_skew: trim %s (%.1f ps at SS) taken out" $name $delay]
  }
  set leaf_count 0
  foreach leaf $leaf_trims {
    lassign $leaf driver count earliest latest
    puts [format "eco_skew: leaf %s from %.1f to %.1f ps, %d trims ahead of it" $driver $earliest $latest $count]
    skew_chain eco_skew_trim_$leaf_count 0 $trim_master [clock_edit_inst $driver] $count
    incr leaf_count
  }
  puts "eco_skew: [llength $sram_chains] SRAM chains, [llength $half_chains] tile half chains,\
 [dict size $removed] trims taken out, $leaf_count leaves trimmed, $unmended registers or leaves not mended"

  skew_refresh $out/$input.spef

  # Hold uncertainty of the capture registers behind tile outputs
  set hold_uncertainty [expr {10.0 + $tile_hold_allowance}]
  set_clock_uncertainty -hold $hold_uncertainty $capture_clocks
  puts [format "eco_skew: %d capture registers behind tile outputs at %.1f ps of hold uncertainty" \
    [llength $capture_clocks] $hold_uncertainty]

  # Arrivals after the edits, estimated
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vcp_tile"} {
      puts [format "eco_skew: after the edits %s/core_clk at %.1f ps" [$inst getName] \
        [skew_db_arrival [$inst findITerm core_clk]]]
    }
  }
  set macro_values {}
  foreach inst [$block getInsts] {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
      foreach name {rclk wclk} {
        lappend macro_values [skew_db_arrival [$inst findITerm $name]]
      }
    }
  }
  puts [format "eco_skew: after the edits, SRAM clock pins %.1f to %.1f ps at SS" \
    [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
  set values {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend values [list [skew_arrival $pin] [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  puts [format "eco_skew: after the edits, top register and macro clock pins from %.1f ps (%s) to %.1f ps (%s) at SS" \
    {*}[lindex $values 0] {*}[lindex $values end]]
}
eco_skew_edits
