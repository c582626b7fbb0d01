# vcp_top: the edits of the tenth ECO round (ECO_EDIT_TCL of flow/common/eco.tcl)
#
# The ninth round's last route attempt routed the whole die again, and 23 load pins read
# 320.1 to 355.3 ps at SS against 320 ps. repair_design judges slew at the drivers, so each
# net with a load pin over the limit gets a repeater halfway between its driver and its
# loads' centre, driving all of its loads, by the rule of the fifth round's part 3
# (flow/top/eco_late.tcl). Clock nets are printed and left.

source flow/common/clock_edits.tcl

proc eco_repeater_edits {} {
  global out report input
  set repeater_master BUFx6f_ASAP7_75t_L

  # Nets with a load pin over the slew limit
  set slow_nets [dict create]
  set report_file $out/${report}_repeater_slew.rpt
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
      error "eco_repeaters: pin $pin_name of the slew report not found"
    }
    if {[sta::Pin_is_driver $pin]} {
      puts "eco_repeaters: driver pin $pin_name over the slew limit, left to repair_design"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco_repeaters: clock load pin $pin_name over the slew limit: not mended here"
      continue
    }
    dict set slow_nets [$net getName] $net
  }

  # One repeater a net
  set count 0
  dict for {name net} $slow_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_repeaters: $name has no driver"
    }
    set loads [clock_edit_loads $net]
    lassign [clock_edit_inst_centre [$driver getInst]] dx dy
    lassign [clock_edit_centre $loads] lx ly
    set x [expr {($dx + $lx) / 2000.0}]
    set y [expr {($dy + $ly) / 2000.0}]
    set load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    clock_edit_changed $net
    set buffer eco_repeater_$count
    insert_buffer -buffer_cell $repeater_master -net $name -load_pins $load_pins -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "eco_repeaters: %s, %d loads %.1f um from its driver, repeater %s at %.1f %.1f" $name [llength $loads] \
      [expr {(abs($lx - $dx) + abs($ly - $dy)) / 1000.0}] $buffer $x $y]
    incr count
  }
  puts "eco_repeaters: $count repeaters"

  # The changed nets on their placement estimate, the rest on the extraction
  clock_edit_refresh $out/$input.spef
}
eco_repeater_edits
