# ECO 1 antenna repair and fill, on the database of eco/eco1_route.tcl

# The fill cells come out first, as in the flow's repair round (flow/eco.tcl). On r46's database
# repair_antennas with the start's fill cells still in the rows stopped with a segmentation fault
# in the diode placement (runs/eco1_layout_r46.rst).

source flow/settings.tcl
source flow/trunk_stubs.tcl
set out $::env(OUT)
set stage $::env(STAGE)
set eco_route_iterations 30

read_db $out/${stage}_droute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
set blockages [block_trunk_stubs]

# Repair antennas with diodes, up to three rounds of routing
for {set round 1} {$round <= 3 && [check_antennas -report_file $out/reports/${stage}_antenna_$round.txt]} {incr round} {
  repair_antennas $antenna_diode -iterations 3
  detailed_route -output_drc $out/reports/${stage}_route_drc_$round.rpt -droute_end_iter $eco_route_iterations -verbose 1
}
check_antennas -report_file $out/reports/${stage}_antenna.txt
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Close the rows again
filler_placement $fill_cells
global_connect
if {![design_is_routed]} {
  error "eco1_antenna: some nets are not routed"
}
report_design_area
write_db $out/$stage.odb
