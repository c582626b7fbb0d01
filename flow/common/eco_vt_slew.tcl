# Slew repair by threshold swap on a level's routed database
#
# No cell moves and no wire changes. For each load pin over its slew limit, the
# driver of its net is tried at its variant of the next lower threshold in
# ECO_VT_ORDER (R, then L, then SL by default). After a full timing update the
# swap is kept when the pin's slew has fallen and the worst hold slack is no
# lower than the smaller of its value before the swap and ECO_VT_HOLD_GUARD ps;
# otherwise the cell is put back. As in flow/common/eco_vt.tcl, the two masters'
# size and pin shapes are compared in the database before each swap, and a pair
# that differs fails the session, so the routed wires stay valid.
#
# ECO_DIR holds ECO_INPUT's .odb and .spef and gets ECO_OUTPUT's .odb, .def and
# .v and the report ECO_REPORT.rpt, which lists every swap kept. A pin left over
# its limit fails the session unless ECO_VT_STRICT is 0, in which case the
# result is written and the miss printed, for sign-off to report.

source $::env(ECO_LIBS)
set out $::env(ECO_DIR)
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set input [eco_setting ECO_INPUT 7_eco2]
set output [eco_setting ECO_OUTPUT final]
set report [eco_setting ECO_REPORT eco_slew]
set guard [eco_setting ECO_VT_HOLD_GUARD 5.0]
set order [eco_setting ECO_VT_ORDER "R L SL"]
set strict [eco_setting ECO_VT_STRICT 1]

read_db $out/$input.odb
set ::clock_tree_built 1
# The constraints after the parasitics, and the parasitics again after the
# constraints (see flow/common/eco_vt.tcl)
foreach corner {ss ff} {
  read_spef -corner $corner $out/$input.spef
}
read_sdc $::env(ECO_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $out/$input.spef
}
source flow/common/eco_report.tcl
set before [eco_report "Before the slew swaps"]

set db [ord::get_db]
set block [ord::get_db_block]
source flow/common/footprint.tcl

proc lower_variant {name} {
  global order
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $name -> stem vt]} {
    return ""
  }
  set index [lsearch -exact $order $vt]
  if {$index < 0 || $index + 1 >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order [expr {$index + 1}]]
}

# Load pins over their slew limit, from the timer's report
proc slow_load_pins {} {
  global out report
  set file $out/${report}_violators.rpt
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco_vt_slew: pin $name of the slew report not found"
    }
    if {![sta::Pin_is_driver $pin]} {
      lappend pins [list $name $slew]
    }
  }
  return $pins
}

proc pin_slew {name} {
  return [get_property [get_pins $name] slew_max]
}

set swaps {}
set tried {}
set failed ""
sta::find_timing -full_update
foreach item [slow_load_pins] {
  lassign $item pin_name slew
  while {1} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set to [lower_variant $from]
    if {$to eq "" || [lsearch -exact $tried $name:$to] >= 0} {
      break
    }
    lappend tried $name:$to
    set target [$db findMaster $to]
    if {$target eq "NULL" || [llength [get_lib_cells -quiet */$to]] == 0} {
      break
    }
    if {[footprint [$inst getMaster]] ne [footprint $target]} {
      set failed "$from and $to differ in size or pin shapes ($name)"
      break
    }
    set slew_before [pin_slew $pin_name]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
    sta::find_timing -full_update
    set slew_after [pin_slew $pin_name]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$slew_after < $slew_before && $hold_after >= min($hold_before, $guard)} {
      lappend swaps [format "%s %s %s, load pin %s slew %.2f to %.2f ps, worst hold %.2f to %.2f ps" \
        $name $from $to $pin_name $slew_before $slew_after $hold_before $hold_after]
      if {[llength [slow_load_pins]] == 0 || [lsearch -index 0 [slow_load_pins] $pin_name] < 0} {
        break
      }
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
    sta::find_timing -full_update
    break
  }
  if {$failed ne ""} {
    break
  }
}

sta::find_timing -full_update
set left [llength [slow_load_pins]]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set after [eco_report "After the slew swaps"]
set handle [open $out/$report.rpt w]
puts $handle "Slew swaps, hold guard $guard ps, order $order"
puts $handle "[llength $swaps] swaps:"
foreach line $swaps {
  puts $handle "  $line"
}
puts $handle "\nBefore:\n$before\nAfter:\n$after"
close $handle
puts "eco_vt_slew: [llength $swaps] swaps, $left load pins over the slew limit, setup $worst ps, hold $hold ps on the input's parasitics"
if {$failed ne ""} {
  puts "Error: eco_vt_slew: $failed"
  exit 1
}
if {$left > 0} {
  if {$strict} {
    puts "Error: eco_vt_slew: $left load pins still over the slew limit"
    exit 1
  }
  puts "eco_vt_slew: unmet, $left load pins still over the slew limit"
}
write_db $out/$output.odb
write_def $out/$output.def
write_verilog $out/$output.v
