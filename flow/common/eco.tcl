# ECO on a level's routed database (vcp_tile or vcp_top)
#
# ECO_DIR holds 6_fill.odb, 6_fill.def and 6_fill.spef (flow/common/eco_extract.tcl)
# and gets final.odb, final.def, final.v and the reports. ECO_LIBS reads the
# level's Liberty; ECO_SDC, ECO_SIGNAL_LAYERS, ECO_CLOCK_LAYERS,
# ECO_GRT_ADJUSTMENT (layer and value pairs), ECO_HOLD_MARGIN, ECO_THREADS and
# ECO_FILL_CELLS are the level's settings; ECO_FREE_PORTS are inputs under
# case analysis that repair_design sees free, as in the level's other stages.

source $::env(ECO_LIBS)
set out $::env(ECO_DIR)
read_db $out/6_fill.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

# Parasitics extracted from the routed wires in a session of their own
# (flow/common/eco_extract.tcl), one rule set for both corners
# A fresh global route comes first: the resizer's moves report each changed
# net to the global router (without one, a pin swap crashed the session), and
# the guides kept in the database did not match the routed nets (RSZ-0074).
# Nets that the repairs change are estimated on their new global routes.
foreach {layer adjustment} $::env(ECO_GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_fill.spef
}

# What is left to fix
source flow/common/eco_report.tcl
set before [eco_report "Before the ECO"]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: setup $setup ps, hold $hold ps, $electrical slew or capacitance violations"

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  # Pass the routed database on unchanged
  puts "eco: nothing to fix"
  file copy -force $out/6_fill.odb $out/final.odb
  file copy -force $out/6_fill.def $out/final.def
  write_verilog $out/final.v
} else {
  # Keep every cell in place and remember where it stood
  remove_fillers
  set block [ord::get_db_block]
  # Each cell's place, master and the net on each pin, so that a pin swap counts too
  proc signature {inst} {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "-" : [$net getName]}
    }]
    return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
  }
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [signature $inst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # Repairs on the extracted parasitics
  global_route -start_incremental
  # Removing the fillers leaves the estimator with invalid parasitics, which
  # stops the repairs (EST-0104): estimate again and read the extracted
  # parasitics over the estimate, so that only the nets that the repairs change
  # are estimated, from their placement.
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out/6_fill.spef
  }
  set free_ports [get_ports -quiet $::env(ECO_FREE_PORTS)]
  if {[llength $free_ports] > 0} {
    unset_case_analysis $free_ports
  }
  repair_design
  if {[llength $free_ports] > 0} {
    set_case_analysis 0 $free_ports
  }
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
  # New cells go into the gaps; where a gap is too small, the neighbours may move
  # too, and their nets are routed again like the new cells' ones.
  set locked_placement [expr {![catch {detailed_placement} message]}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {!$locked_placement} {
    puts "eco: detailed placement around locked cells failed ($message), placing with neighbours free"
    detailed_placement
  }

  # Unroute the nets of every new, moved, resized or rewired cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [signature $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Route the touched nets among the routed wires
  # A pin whose access the router cannot find again (DRT-1231 and its kin) sits
  # on a net that the repairs did not touch: its wires go too, and the router
  # runs again, at most three times.
  set_thread_count $::env(ECO_THREADS)
  set attempt 0
  while {1} {
    incr attempt
    if {![catch {detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    puts "eco: detailed route attempt $attempt stopped: $message"
    if {$attempt >= 3 || ![regexp {DRT-(1231|0073|0074|2000)} $message]} {
      error "eco: detailed route failed: $message"
    }
    set freed 0
    foreach word [regexp -all -inline {[^\s(){}]+} $message] {
      set parts [split $word /]
      if {[llength $parts] < 2} {
        continue
      }
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [lindex $parts end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
      puts "eco: route [$net getName] again"
    }
    if {$freed == 0} {
      error "eco: detailed route failed and named no routed pin: $message"
    }
    global_route -start_incremental
    global_route -end_incremental
  }

  # Keep the database, then stop on a marker that the router left
  set count 0
  if {[file exists $out/eco_route_drc.rpt]} {
    set handle [open $out/eco_route_drc.rpt]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  puts "eco: detailed route left $count violations"
  filler_placement $::env(ECO_FILL_CELLS)
  check_placement -verbose
  global_connect
  source flow/common/checks.tcl
  check_supplies
  write_db $out/final.odb
  write_def $out/final.def
  write_verilog $out/final.v
  if {$count > 0} {
    error "eco: detailed route left $count violations, see $out/eco_route_drc.rpt"
  }
}

set handle [open $out/eco.rpt w]
puts $handle "Before the ECO:\n$before"
close $handle
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $out/eco_worst.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} > $out/eco_hold.rpt
