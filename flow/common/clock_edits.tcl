# Clock tree edits for an ECO on a routed database (flow/common/eco.tcl sources a
# level's list of edits, which sources these procedures)
#
# Each edit names the instances and nets it works on and stops the session when
# one is missing, so that a list written for one netlist cannot act silently on
# another. New buffers are PLACED at their loads' centre and legalised by the
# ECO's detailed placement; the ECO routes every net whose pins changed.

# Signal and clock nets whose pins or wires the edits change, by name (never a
# supply net: those keep their names and wires)
set ::clock_edit_changed [dict create]
proc clock_edit_changed {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::clock_edit_changed [$net getName] $net
  }
}

proc clock_edit_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock_edits: no instance $name"
  }
  return $inst
}

proc clock_edit_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "clock_edits: no net $name"
  }
  return $net
}

# The buffer's single input and output terminals
proc clock_edit_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    error "clock_edits: [$inst getName] is not a buffer"
  }
  return [list $input $output]
}

# Centre of an instance, in database units
proc clock_edit_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of a list of terminals' instances, in database units
proc clock_edit_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [clock_edit_inst_centre [$iterm getInst]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Loads of a net: its input terminals, clock sinks and buffers alike
proc clock_edit_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A new buffer of the given master on from_net, placed at the loads' centre,
# takes over the loads (terminals as instance/pin names) from whatever net
# drives them now. The loads then skip the stages between from_net and their
# old net.
proc clock_edit_branch {name master from_net loads} {
  set block [ord::get_db_block]
  set from [clock_edit_net $from_net]
  set iterms {}
  foreach load $loads {
    set parts [split $load /]
    set inst [clock_edit_inst [join [lrange $parts 0 end-1] /]]
    set iterm [$inst findITerm [lindex $parts end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock_edits: no connected pin $load"
    }
    lappend iterms $iterm
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "clock_edits: no master $master"
  }
  set buffer [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [clock_edit_pins $buffer] input output
  $input connect $from
  $output connect $net
  clock_edit_changed $from
  foreach iterm $iterms {
    clock_edit_changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [clock_edit_centre $iterms] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock_edits: $name ($master) on $from_net at [expr {$x / 1000.0}] [expr {$y / 1000.0}] drives [llength $iterms] loads"
  return $buffer
}

# Split a net whose wire is too long for its slew: its loads fall into two groups
# by position (two-means from the two loads farthest apart), and the group whose
# centre lies farther from the driver gets a copy of the driver, fed from the
# driver's input net and placed at that group's centre.
proc clock_edit_split {net_name name} {
  set net [clock_edit_net $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock_edits: $net_name has no driving cell"
  }
  set driver_inst [$driver getInst]
  lassign [clock_edit_pins $driver_inst] driver_input driver_output
  set loads [clock_edit_loads $net]
  if {[llength $loads] < 4} {
    error "clock_edits: $net_name has [llength $loads] loads, too few to split"
  }
  set points {}
  foreach iterm $loads {
    lappend points [clock_edit_inst_centre [$iterm getInst]]
  }
  # Seeds: the two loads farthest apart
  set best -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $i] xi yi
      lassign [lindex $points $j] xj yj
      set d [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$d > $best} {
        set best $d
        set seeds [list [lindex $points $i] [lindex $points $j]]
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [list {} {}]
    foreach iterm $loads point $points {
      lassign $point x y
      set nearest 0
      set dmin ""
      foreach seed $seeds k {0 1} {
        lassign $seed sx sy
        set d [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$dmin eq "" || $d < $dmin} {
          set dmin $d
          set nearest $k
        }
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $iterm]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
      error "clock_edits: $net_name does not split"
    }
    set seeds [list [clock_edit_centre [lindex $groups 0]] [clock_edit_centre [lindex $groups 1]]]
  }
  lassign [clock_edit_inst_centre $driver_inst] dx dy
  set far 0
  set dmax -1
  foreach seed $seeds k {0 1} {
    lassign $seed sx sy
    set d [expr {abs($dx - $sx) + abs($dy - $sy)}]
    if {$d > $dmax} {
      set dmax $d
      set far $k
    }
  }
  set moved {}
  foreach iterm [lindex $groups $far] {
    lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [clock_edit_branch $name [[$driver_inst getMaster] getName] [[$driver_input getNet] getName] $moved]
}

# Move a cell (a driver far from its loads, say) to the centre of the loads of
# its output net, for the ECO's detailed placement to legalise (a cell that the
# ECO has locked is set free first)
proc clock_edit_move_to_loads {inst_name} {
  set inst [clock_edit_inst $inst_name]
  lassign [clock_edit_pins $inst] input output
  set loads [clock_edit_loads [$output getNet]]
  lassign [clock_edit_centre $loads] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  clock_edit_changed [$input getNet]
  clock_edit_changed [$output getNet]
  puts "clock_edits: $inst_name moved to [expr {$x / 1000.0}] [expr {$y / 1000.0}], beside its [llength $loads] loads"
}

# Move a cell next to another one
proc clock_edit_move_beside {inst_name other_name} {
  set inst [clock_edit_inst $inst_name]
  set other [clock_edit_inst $other_name]
  set location [$other getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $location 0] [lindex $location 1]
  foreach iterm [$inst getITerms] {
    clock_edit_changed [$iterm getNet]
  }
  puts "clock_edits: $inst_name moved beside $other_name"
}

# Parasitics after the edits: every changed net takes a new name (its wires go
# in the ECO anyway, since its cells' pins changed), the placement estimate
# covers the whole block, and the extracted parasitics are read again, so that
# they apply to unchanged nets alone. Without the new names, a changed net kept
# its old extracted wires, and a moved load read none.
proc clock_edit_refresh {spef} {
  set count 0
  dict for {name net} $::clock_edit_changed {
    $net rename ${name}_eco
    incr count
  }
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  puts "clock_edits: $count changed nets renamed and estimated on their placement"
}
