# Hold repair by threshold swap on a level's routed database
#
# No cell moves and no wire changes. For each endpoint with less than
# ECO_VT_HOLD_MARGIN ps of hold slack, the cells of its data path, the
# launching register first and then the others from the endpoint backwards,
# are tried in turn at their variant of the next higher threshold in
# ECO_VT_ORDER (L, then R by default). A swap is kept only when, after a full
# timing update, the endpoint's hold slack has risen and the worst setup slack
# is no lower than the smaller of its value before the swap and
# ECO_VT_SETUP_GUARD ps; otherwise the cell is put back. The capturing register
# is never swapped. As in flow/common/eco_vt.tcl, the two masters' size and
# pin shapes are compared in the database before each swap, and a pair that
# differs fails the session, so the routed wires stay valid.
#
# The session reads one SDC (ECO_SDC); the result's hold and setup, in both
# modes, are checked on its own extraction afterwards
# (flow/common/eco_check.tcl).
#
# ECO_DIR holds ECO_INPUT's .odb and .spef and gets ECO_OUTPUT's .odb, .def
# and .v and the report ECO_REPORT.rpt, which lists every swap kept.
# ECO_VT_MAX_SWAPS caps the swaps kept. Ending with an endpoint under 0 ps of
# hold fails the session unless ECO_VT_STRICT is 0, in which case the result
# is written and the miss printed, for sign-off to report.

source $::env(ECO_LIBS)
set out $::env(ECO_DIR)
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set input [eco_setting ECO_INPUT 7_eco1]
set output [eco_setting ECO_OUTPUT 7_eco2]
set report [eco_setting ECO_REPORT eco2]
set margin [eco_setting ECO_VT_HOLD_MARGIN 5.0]
set setup_guard [eco_setting ECO_VT_SETUP_GUARD 5.0]
set order [eco_setting ECO_VT_ORDER "L R"]
set max_swaps [eco_setting ECO_VT_MAX_SWAPS 200]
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
set before [eco_report "Before the hold swaps"]

set db [ord::get_db]
set block [ord::get_db_block]
source flow/common/footprint.tcl

# The master's variant at the next higher threshold, or "" when there is none
proc higher_variant {name} {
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

# The cells of a hold path as plain data, read at once (a later update leaves
# path objects dangling): the launching register, then the data path's cells
# from the endpoint backwards; the capturing register is left out.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  if {[llength $cells] == 0} {
    return {}
  }
  return [concat [lrange $cells 0 0] [lreverse [lrange $cells 1 end]]]
}

proc endpoint_hold {endpoint} {
  set paths [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc swap_to {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

set swaps {}
set tried {}
set failed ""
set unmet ""
while {$failed eq "" && $unmet eq ""} {
  sta::find_timing -full_update
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    lassign $path slack endpoint cells
    foreach name $cells {
      if {[llength $swaps] >= $max_swaps} {
        set unmet "reached ECO_VT_MAX_SWAPS ($max_swaps)"
        break
      }
      if {[lsearch -exact $tried $name] >= 0} {
        continue
      }
      # The database's names escape the brackets that the timing names keep
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set from [[$inst getMaster] getName]
      set to [higher_variant $from]
      if {$to eq ""} {
        continue
      }
      lappend tried $name
      set target [$db findMaster $to]
      if {$target eq "NULL" || [llength [get_lib_cells -quiet */$to]] == 0} {
        continue
      }
      if {[footprint [$inst getMaster]] ne [footprint $target]} {
        set failed "$from and $to differ in size or pin shapes ($name)"
        break
      }
      sta::find_timing -full_update
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_before [endpoint_hold $endpoint]
      swap_to $name $to
      sta::find_timing -full_update
      set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_after [endpoint_hold $endpoint]
      if {$hold_after ne "" && $hold_after > $hold_before \
          && $setup_after >= min($setup_before, $setup_guard)} {
        lappend swaps [format "%s %s %s, endpoint %s hold %.2f to %.2f ps, worst setup %.2f to %.2f ps" \
          $name $from $to $endpoint $hold_before $hold_after $setup_before $setup_after]
        set changed 1
        # One kept swap an endpoint a pass: the list is read again on the new timing
        break
      }
      swap_to $name $from
    }
    if {$failed ne "" || $unmet ne ""} {
      break
    }
  }
  if {!$changed} {
    break
  }
}

sta::find_timing -full_update
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$unmet eq "" && $hold < 0} {
  set unmet "hold still $hold ps with no cell left to swap"
}
set after [eco_report "After the hold swaps"]
set handle [open $out/$report.rpt w]
puts $handle "Hold swaps under $margin ps of hold slack, setup guard $setup_guard ps, order $order"
puts $handle "[llength $swaps] swaps:"
foreach line $swaps {
  puts $handle "  $line"
}
puts $handle "\nBefore:\n$before\nAfter:\n$after"
close $handle
puts "eco_vt_hold: [llength $swaps] swaps, setup $setup ps, hold $hold ps on the input's parasitics"
if {$failed ne ""} {
  puts "Error: eco_vt_hold: $failed"
  exit 1
}
if {$unmet ne ""} {
  if {$strict} {
    puts "Error: eco_vt_hold: $unmet"
    exit 1
  }
  puts "eco_vt_hold: unmet, $unmet"
}
write_db $out/$output.odb
write_def $out/$output.def
write_verilog $out/$output.v
