# Post-route repair, detailed routing

source flow/settings.tcl
source flow/trunk_stubs.tcl
set out $::env(OUT)
set stage $::env(STAGE)

read_db $out/${stage}_shift.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the trunks afresh from their guides with the pad pins' stubs blocked. The router rips up
# trunk wire near changed cells, and then failed its connectivity check on the trunks.
set blockages [block_trunk_stubs]

# Route the repaired nets
detailed_route -output_drc $out/reports/${stage}_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Repair antennas with diodes, up to three rounds of routing
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/reports/${stage}_antenna_$round.txt]} {incr round} {
  repair_antennas $antenna_diode -iterations 3
  detailed_route -output_drc $out/reports/${stage}_route_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $out/reports/${stage}_antenna.txt
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Close the rows again
filler_placement $fill_cells
global_connect
if {![design_is_routed]} {
  error "eco_route: some nets are not routed"
}
report_design_area
write_db $out/$stage.odb
