# The threshold swap's footprint comparison (flow/common/footprint.tcl) on good
# and bad inputs: the library's R and L variants of MAJx2 must compare equal,
# and an L variant whose pin A was moved by one grid step (a LEF rewritten by
# tests/flow_faults/vt_footprint.sh) must compare different.
#
# Usage: openroad -exit tests/flow_faults/vt_footprint.tcl, with TECH_LEF, the
# R library's LEF in VT_R_LEF and the L library's LEF in VT_L_LEF.

source flow/common/footprint.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(VT_R_LEF)
read_lef $::env(VT_L_LEF)
set db [ord::get_db]
set failures 0
proc expect {label want r l} {
  global db failures
  set a [$db findMaster $r]
  set b [$db findMaster $l]
  if {$a eq "NULL" || $b eq "NULL"} {
    puts "vt_footprint: $label: master $r or $l missing"
    incr failures
    return
  }
  set same [expr {[footprint $a] eq [footprint $b]}]
  set got [expr {$same ? "equal" : "different"}]
  puts "vt_footprint: $label: $r and $l compare $got (expected $want)"
  if {$got ne $want} {
    incr failures
  }
}
expect "variants" [expr {$::env(VT_EXPECT) eq "equal" ? "equal" : "different"}] \
  MAJx2_ASAP7_75t_R MAJx2_ASAP7_75t_L
expect "sizes" different MAJx2_ASAP7_75t_R MAJIxp5_ASAP7_75t_R
if {$failures} {
  puts "Error: vt_footprint: $failures comparisons wrong"
  exit 1
}
