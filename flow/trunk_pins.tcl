# Clock trunk pin access

source flow/settings.tcl
set out $::env(OUT)

read_db $out/8_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route each trunk again with its pad pin's Metal3 stub blocked. The wide trunk wire took the
# 0.5 x 0.29 um Metal3 stub of the input pad's pin, which the pad's layout does not join to its
# Metal2 pin, and sign-off's LVS found each trunk in two pieces.
set block [ord::get_db_block]
set stub_layer [[ord::get_db_tech] findLayer Metal3]
set blockages {}
global_route -start_incremental
foreach clock $trunk_clocks {
  set pin [[$block findInst u_pad_$clock] findITerm p2c]
  set net [$pin getNet]
  set transform [[$pin getInst] getTransform]
  foreach mpin [[$pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $stub_layer} {
        continue
      }
      set corners {}
      foreach point [list [odb::new_Point [$box xMin] [$box yMin]] [odb::new_Point [$box xMax] [$box yMax]]] {
        $transform apply $point
        lappend corners [$point x] [$point y]
      }
      lassign $corners x1 y1 x2 y2
      set margin 500
      lappend blockages [odb::dbObstruction_create $block $stub_layer \
        [expr {min($x1, $x2) - $margin}] [expr {min($y1, $y2) - $margin}] \
        [expr {max($x1, $x2) + $margin}] [expr {max($y1, $y2) + $margin}]]
    }
  }
  odb::dbWire_destroy [$net getWire]
  puts "trunk_pins: [$net getName] routed again, Metal3 pin stub blocked"
}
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
