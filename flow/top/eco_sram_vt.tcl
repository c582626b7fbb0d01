# vcp_top: the earliest SRAM clock pins raised by threshold swaps in their branch's chain
#
# No cell moves and no wire changes. Flat timing of the ninth round's top read 105.3 ps of
# core_clk skew at SS: the eight SRAMs behind the branch's own delay chain (stages 0 to 3)
# at 492.8 to 498.1 ps, every other sink from 500.1 ps, and the latest at 598.1 ps. The
# latest sink is the later of the latest top register and the latest tile register, which
# lies tile_latency_max after its tile's clock pin (the signed-off tile's flat timing at
# SS). The chain's buffers (clock_srams_delay_*) go from L to R one at a time, last first,
# until the earliest SRAM clock pin behind them is no earlier than the latest sink less
# the skew limit and sram_margin.
#
# The ninth round's chain for the other ten SRAMs (eco_sram_delay_0_*, flow/top/eco_skew.tcl)
# brought them 22 ps past that floor, and the tenth round's route left the write data of a
# stage 7 macro 10.2 ps short of hold at FF. Its buffers go from L to SL one at a time,
# nearest the SRAMs first, while the worst hold slack is under ECO_HOLD_MARGIN and rises
# with each swap, and the earliest of those SRAM clock pins stays on the floor.
#
# ECO_DIR holds ECO_INPUT's .odb and .spef and gets ECO_OUTPUT's .odb, .def and .v and
# the report ECO_REPORT.rpt.

source $::env(ECO_LIBS)
set out $::env(ECO_DIR)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set report $::env(ECO_REPORT)
set skew_limit 100.0
set sram_margin 3.0
set tile_latency_max 279.3

read_db $out/$input.odb
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner $out/$input.spef
}
read_sdc $::env(ECO_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $out/$input.spef
}
source flow/common/eco_report.tcl
source flow/common/footprint.tcl
set before [eco_report "Before the SRAM branch swaps"]
set db [ord::get_db]
set block [ord::get_db_block]

proc arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# A chain's buffers by name pattern, nearest the SRAMs first, and the SRAM clock pins behind it
proc sram_chain {pattern} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend chain [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $chain] {lindex $item 1}]
}
proc sram_pins {first} {
  set pins {}
  set nets [list [[$first findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "eco_sram_vt: no SRAM clock pin behind [$first getName]"
  }
  return $pins
}
# The branch's own chain counts up towards the SRAMs, the ninth round's down
set chain [lreverse [sram_chain {^clock_srams_delay_([0-9]+)$}]]
if {[llength $chain] == 0} {
  error "eco_sram_vt: no clock_srams_delay buffers"
}
set pins [sram_pins [lindex $chain 0]]

# The latest sink at SS
set latest 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {[[$inst getMaster] getName] eq "vcp_tile"} {
    set value [expr {$value + $tile_latency_max}]
  }
  set latest [expr {max($latest, $value)}]
}
set floor [expr {$latest - $skew_limit + $sram_margin}]
proc earliest {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {arrival $pin}]]
}
set start [earliest $pins]
puts [format "eco_sram_vt: %d SRAM clock pins behind the chain from %.1f ps at SS; latest sink %.1f ps, floor %.1f ps" \
  [llength $pins] $start $latest $floor]

# Swaps, last buffer first
set swaps {}
foreach inst $chain {
  if {[earliest $pins] >= $floor} {
    break
  }
  set from [[$inst getMaster] getName]
  if {![regsub {_L$} $from _R to]} {
    continue
  }
  set target [$db findMaster $to]
  if {$target eq "NULL" || [footprint [$inst getMaster]] ne [footprint $target]} {
    error "eco_sram_vt: $from and $to differ in size or pin shapes"
  }
  set was [earliest $pins]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$to] 0]
  sta::find_timing -full_update
  lappend swaps [format "%s %s %s, earliest SRAM clock pin %.1f to %.1f ps" [$inst getName] $from $to $was [earliest $pins]]
}
set end [earliest $pins]

# The ninth round's chain, L to SL for hold
set hold_target $::env(ECO_HOLD_MARGIN)
set chain2 [sram_chain {^eco_sram_delay_0_([0-9]+)$}]
if {[llength $chain2] > 0} {
  set pins2 [sram_pins [lindex $chain2 0]]
  puts [format "eco_sram_vt: %d SRAM clock pins behind the ninth round's chain from %.1f ps at SS, worst hold %.2f ps" \
    [llength $pins2] [earliest $pins2] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach inst $chain2 {
    set hold_was [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold_was >= $hold_target} {
      break
    }
    set from [[$inst getMaster] getName]
    if {![regsub {_L$} $from _SL to]} {
      continue
    }
    set target [$db findMaster $to]
    if {$target eq "NULL" || [footprint [$inst getMaster]] ne [footprint $target]} {
      error "eco_sram_vt: $from and $to differ in size or pin shapes"
    }
    set was [earliest $pins2]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$to] 0]
    sta::find_timing -full_update
    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {[earliest $pins2] < $floor || $hold_now <= $hold_was} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$from] 0]
      sta::find_timing -full_update
      break
    }
    lappend swaps [format "%s %s %s, earliest SRAM clock pin %.1f to %.1f ps, worst hold %.2f to %.2f ps" \
      [$inst getName] $from $to $was [earliest $pins2] $hold_was $hold_now]
  }
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after [eco_report "After the SRAM branch swaps"]
set handle [open $out/$report.rpt w]
puts $handle "SRAM branch swaps, floor $floor ps at SS"
foreach line $swaps {
  puts $handle "  $line"
}
puts $handle "\nBefore:\n$before\nAfter:\n$after"
close $handle
puts [format "eco_sram_vt: %d swaps, earliest SRAM clock pin %.1f to %.1f ps at SS, setup %.2f ps, hold %.2f ps" \
  [llength $swaps] $start $end $setup $hold]
if {$end < $floor} {
  puts "eco_sram_vt: unmet, the earliest SRAM clock pin is [format %.1f [expr {$floor - $end}]] ps short of the floor"
}
write_db $out/$output.odb
write_def $out/$output.def
write_verilog $out/$output.v
