# Detailed route of an ECO round (flow/common/eco.tcl), one attempt a session
#
# Reads ECO_DIR/ECO_REPORT_unrouted.odb, whose changed nets have guides and no
# wires, routes them among the kept wires, places the fill and writes
# ECO_OUTPUT's .odb, .def and .v. ECO_ROUTE_ATTEMPT counts the attempts
# (flow/common/eco_round.sh):
#   1  the changed nets only;
#   2  also every signal net of each cell within a micron of a pin that an
#      earlier attempt found without access (DRT-1231 and its kin: on the
#      tile's and the top's second rounds a scan input beside a new buffer, on
#      a net that the round had not touched), listed in
#      ECO_REPORT_route_pins.txt;
#   3  every signal wire, routed again from the guides.
# An attempt that stops on such a pin adds it to the list and exits with code 3,
# so that the next attempt starts in a new session; any other stop is an error.

set out $::env(ECO_DIR)
set output $::env(ECO_OUTPUT)
set report $::env(ECO_REPORT)
set attempt $::env(ECO_ROUTE_ATTEMPT)
set pins_file $out/${report}_route_pins.txt
read_db $out/${report}_unrouted.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

proc free_wires {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

if {$attempt == 2} {
  if {![file exists $pins_file]} {
    error "eco_route: attempt 2 needs $pins_file"
  }
  set handle [open $pins_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  set freed 0
  foreach pin $pins {
    set parts [split $pin /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    if {$inst eq "NULL" || [$inst findITerm [lindex $parts end]] eq "NULL"} {
      error "eco_route: pin $pin not found"
    }
    set box [$inst getBBox]
    set margin 1000
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
        continue
      }
      foreach iterm [$other getITerms] {
        incr freed [free_wires [$iterm getNet]]
      }
    }
  }
  puts "eco_route: attempt 2, $freed more nets freed around [llength $pins] pins without access"
} elseif {$attempt == 3} {
  set freed 0
  foreach net [$block getNets] {
    incr freed [free_wires $net]
  }
  puts "eco_route: attempt 3, every signal wire freed ($freed nets), routed again from the guides"
} elseif {$attempt != 1} {
  error "eco_route: no attempt $attempt"
}

set_thread_count $::env(ECO_THREADS)
# The router's messages are kept too: its error names only the message's
# number, and the pin stands in the message line before it.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/${report}_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
set messages [utl::teeStringEnd]
if {$failed} {
  puts "eco_route: attempt $attempt stopped: $message"
  if {$attempt >= 3 || ![regexp {DRT-(1231|0073|0074|2000)} $message]} {
    error "eco_route: detailed route failed: $message"
  }
  set named {}
  foreach line [regexp -all -inline -line {^.*DRT-(?:1231|0073|0074|2000).*$} $messages] {
    foreach word [regexp -all -inline {[^\s(){}]+} $line] {
      set parts [split $word /]
      if {[llength $parts] < 2} {
        continue
      }
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      if {$inst ne "NULL" && [$inst findITerm [lindex $parts end]] ne "NULL"} {
        lappend named $word
      }
    }
  }
  if {[llength $named] == 0} {
    error "eco_route: detailed route failed and named no pin: $message"
  }
  set handle [open $pins_file a]
  foreach pin $named {
    puts $handle $pin
    puts "eco_route: $pin has no access point"
  }
  close $handle
  puts "eco_route: retry in a new session"
  exit 3
}

# Keep the database, then stop on a marker that the router left
set count 0
if {[file exists $out/${report}_route_drc.rpt]} {
  set handle [open $out/${report}_route_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "eco_route: attempt $attempt, detailed route left $count violations"
filler_placement $::env(ECO_FILL_CELLS)
check_placement -verbose
global_connect
source flow/common/checks.tcl
check_supplies
write_db $out/$output.odb
write_def $out/$output.def
write_verilog $out/$output.v
if {$count > 0} {
  error "eco_route: detailed route left $count violations, see $out/${report}_route_drc.rpt"
}
