# vcp_top: input port buffers, an edit of the second ECO round
#
# Sign-off's electrical check wants a buffer at each port that switches; on the
# first round's database 11 inputs met logic directly: core_rst_n, ring_rst_n,
# ring_in_valid and ring_in_data[0..7] (the other inputs reach a hold buffer
# first). Each such input gets a buffer beside its pin. scan_en and test_mode
# are held by case analysis in both modes and switch in neither; the clock
# ports have their trees.
#
# ring_rst_n also misses hold in the shift mode at FF (-6.2 ps into
# u_config.u_ring_reset_sync.meta, a path that the functional mode's repair
# does not time): a second buffer ahead of that pin adds about 11 ps more.

set block [ord::get_db_block]
set port_master BUFx4f_ASAP7_75t_R
set buffered {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in {scan_en test_mode core_clk ring_clk}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set box [$bterm getBBox]
  set name input_buffer_[string map {[ _ ] ""} $port]
  insert_buffer -buffer_cell $port_master -net [$net getName] \
    -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
    -buffer_name $name -net_name ${name}_net
  lappend buffered $port
}
puts "eco_ports: [llength $buffered] input ports buffered: $buffered"

set pin [sta::find_pin {u_config.u_ring_reset_sync.meta$_DFF_P_/D}]
if {$pin eq "NULL" || $pin eq ""} {
  error "eco_ports: no pin u_config.u_ring_reset_sync.meta\$_DFF_P_/D"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] \
  -load_pins [list $pin] -buffer_name ring_reset_hold -net_name ring_reset_hold_net
puts "eco_ports: ring_reset_hold ahead of u_config.u_ring_reset_sync.meta"
