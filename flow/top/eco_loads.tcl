# vcp_top: repair of slow load pins, an edit of the third ECO round
#
# repair_design judges slew at the drivers. After the second round, 145 load
# pins read over the 320 ps limit at SS on 12 buffered nets whose drivers read
# 38 to 79 ps: select nets of 34 to 62 OA222 loads spread over about 50 x 8 um
# with 40 fF of wire (runs/vcp_top_route.rst). Each net with a load pin over
# its limit on the extraction gets a buffer tree of one level: its loads fall
# into groups of at most 12 by position (k-means from an even split along x),
# and each group gets a buffer at its centre.

set load_group_size 12
set load_buffer BUFx4f_ASAP7_75t_R
set report_file $out/${report}_load_slew.rpt
report_check_types -max_slew -violators > $report_file
set handle [open $report_file]
set text [read $handle]
close $handle
set slow_nets [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco_loads: pin $name of the slew report not found"
  }
  if {[sta::Pin_is_driver $pin]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set slow_nets [get_full_name $net] $net
}
puts "eco_loads: [dict size $slow_nets] nets with load pins over the slew limit"

proc eco_loads_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set count 0
dict for {net_name net} $slow_nets {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::Pin_is_load $pin]} {
      lappend loads [list $pin {*}[eco_loads_xy $pin]]
    }
  }
  set n [llength $loads]
  set k [expr {($n + $load_group_size - 1) / $load_group_size}]
  if {$k < 2} {
    set k [expr {$n >= 2 ? 2 : 1}]
  }
  # Seeds: an even split of the loads sorted by x
  set sorted [lsort -integer -index 1 $loads]
  set centres {}
  for {set g 0} {$g < $k} {incr g} {
    set part [lrange $sorted [expr {$g * $n / $k}] [expr {($g + 1) * $n / $k - 1}]]
    set sx 0.0
    set sy 0.0
    foreach load $part {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    lappend centres [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [lrepeat $k {}]
    foreach load $loads {
      lassign $load pin x y
      set best 0
      set dmin ""
      for {set g 0} {$g < $k} {incr g} {
        lassign [lindex $centres $g] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$dmin eq "" || $d < $dmin} {
          set dmin $d
          set best $g
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set centres {}
    foreach group $groups {
      if {[llength $group] == 0} {
        lappend centres {0 0}
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set g 0
  foreach group $groups centre $centres {
    if {[llength $group] == 0} {
      continue
    }
    lassign $centre cx cy
    set name eco_load_${count}_$g
    insert_buffer -buffer_cell $load_buffer -net $net_name \
      -load_pins [lmap load $group {lindex $load 0}] \
      -location [list [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]] \
      -buffer_name $name -net_name ${name}_net
    incr g
  }
  puts "eco_loads: $net_name, $n loads in $g groups"
  incr count
}
puts "eco_loads: $count nets buffered"
