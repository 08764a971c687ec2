# Detailed routing and antenna repair

source flow/settings.tcl
source flow/trunk_stubs.tcl
set out $::env(OUT)

read_db $out/7_grt.odb
if {![grt::have_routes]} {
  error "route: 7_grt.odb holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the rows first, since fill cells placed before routing stay clean
filler_placement $fill_cells
global_connect

# Route
detailed_route -output_drc $out/reports/8_1_route_drc.rpt -droute_end_iter $route_iterations \
  -drc_report_iter_step 10 -verbose 1

# Release the clock pads' pin stubs, whose blockages held the trunks to the Metal2 pins
puts "route: [unblock_trunk_stubs] trunk stub blockages removed"

# Antennas are repaired in the post-route repair stage, which routes once for both
check_antennas -report_file $out/reports/8_antenna.txt

# Check that every net is routed
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
report_design_area
write_db $out/8_route.odb
