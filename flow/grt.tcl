# Global routing and repair

source flow/settings.tcl
source flow/stage_report.tcl
source flow/trunk_stubs.tcl
set out $::env(OUT)

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Protect the SRAM pins with diodes: one beside each driven input, in the rows kept free below
# the macro, and one beside each gate that an SRAM output drives
source flow/sram_diodes.tcl
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set input_diodes [place_sram_diodes]
set diodes $input_diodes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        lassign [[$load getInst] getLocation] x y
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $held
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
      }
    }
  }
}
puts "grt: $diodes diodes on SRAM pins, $input_diodes of them on inputs"
global_connect
detailed_placement
check_placement -verbose

# Block the Metal3 stubs of the clock pads' pins, so that each trunk is routed onto the pad's
# Metal2 pin. The pad's layout does not join the stub to that pin.
block_trunk_stubs

# Route, and stop on any overflow
pin_access
global_route -congestion_report_file $out/reports/7_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage 7_1_grt

# Keep repair off the line outputs, which are judged in one-corner sessions
set line_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_core.u_line_out.*_reg] -filter "direction == output"]]
set line_nets [concat $line_nets [get_nets -of_objects [get_pins {g_pad_line_data*/c2p u_pad_line_fp/c2p}]]]
set_dont_touch $line_nets

# Time the line outputs in no repair session. With two corners loaded the forwarded clock takes
# its latency from the other corner, so these paths read -1.5 ns here and repair_timing spun on
# them for over 20 minutes at global route. They are judged with one corner loaded instead
# (port timing), and the clock structure alone sets their margins.
set_false_path -to [get_ports {line_data* line_fp}]

# Repair slew and capacitance on the routed parasitics
set_max_transition $flow_max_slew [current_design]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/7_congestion_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/7_congestion_timing.rpt

# Repair setup once more. The hold buffers and the rerouted nets cost the add paths up to
# 1.1 ns, and a second pass on the new routes wins it back.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $repair_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/7_congestion_final.rpt
unset_dont_touch $line_nets
check_placement -verbose

# Free the SRAM fan-out trees for the post-route repairs
foreach inst [$block getInsts] {
  if {[string match sram_fanout_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

# Repair antennas on the global routes
repair_antennas $antenna_diode -iterations 3
check_placement -verbose
check_antennas -report_file $out/reports/7_antenna.txt
global_connect

write_guides $out/7_grt.guide
write_db $out/7_grt.odb

estimate_parasitics -global_routing
report_stage 7_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/7_grt_electrical.txt
