# Clock trunk pin access

source flow/settings.tcl
source flow/trunk_stubs.tcl
set out $::env(OUT)

read_db $out/8_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route each trunk again with its pad pin's Metal3 stub blocked
global_route -start_incremental
set blockages [block_trunk_stubs]
global_route -end_incremental

# Route, and repair antennas on the new trunks with the stubs still blocked
detailed_route -output_drc $out/reports/8_trunk_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/reports/8_trunk_antenna_$round.txt]} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 3
  detailed_route -output_drc $out/reports/8_trunk_route_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
  filler_placement $fill_cells
  global_connect
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {[check_antennas -report_file $out/reports/8_trunk_antenna.txt]} {
  puts "trunk_pins: antenna violations remain"
}
if {![design_is_routed]} {
  error "trunk_pins: some nets are not routed"
}
write_db $out/8_trunk.odb
