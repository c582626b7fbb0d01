# Power of one activity window

# Run by power_ratio.py in sta, which sets every POWER_* variable.
set window $::env(POWER_WINDOW)

proc say {text} {
  puts "power_ratio $::window: $text"
  flush stdout
}

# Liberty, netlists and parasitics at the power corner
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design $::env(POWER_TOP)

proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
read_parasitics $::env(POWER_TOP_SPEF)
foreach tile $::env(POWER_TILES) {
  read_parasitics $::env(POWER_TILE_SPEF) -path $tile
}
say "linked $::env(POWER_TOP) with its tiles and parasitics"

# Functional constraints, clocks as built or ideal
# A placed view has no clock tree, so its clock nets are driven straight from the root with slews of
# nanoseconds. Its clocks are made ideal with the given transition, because a propagated clock there
# would take every clock pin's power far outside the Liberty tables.
set ideal_slew $::env(POWER_IDEAL_CLOCK_SLEW)
if {$ideal_slew eq ""} {
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(POWER_SDC)
  set_clock_transition $ideal_slew [all_clocks]
}

# Worst slew at a register or clock gate clock pin
set worst_slew 0.0
set worst_pin none
if {$ideal_slew eq ""} {
  set clock_pins [all_registers -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend clock_pins $pin
    }
  }
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set clock_report "propagated $worst_slew $worst_pin"
} else {
  set clock_report "ideal $ideal_slew"
}
set handle [open $::env(POWER_REPORTS)/clocks.rpt w]
puts $handle $clock_report
close $handle
say "clocks $clock_report"
if {$::env(POWER_SAIF) eq ""} {
  say "done"
  exit 0
}

# Activity of the window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_REPORTS)/annotation.rpt
say "read [file tail $::env(POWER_SAIF)] under $::env(POWER_SCOPE)"

# Groups, in watts
report_power -digits 6 > $::env(POWER_REPORTS)/power.rpt

# Each tile instance, in watts
set handle [open $::env(POWER_REPORTS)/tiles.rpt w]
foreach tile $::env(POWER_TILES) {
  puts $handle "$tile [lindex [sta::instance_power [get_cells $tile] [sta::cmd_scene]] 3]"
}
close $handle
say "done"
exit 0
