# Design repair and legal placement

source flow/settings.tcl
set out $::env(OUT)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/5_2_stitch.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, capacitance and fanout on placement parasitics. Scan enable and test mode are
# freed for this step, because the repair skips nets held constant and scan_en fans out to every flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $flow_max_slew [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Recover the few core paths that long placement wires push past the period
repair_timing -setup -max_utilization 52

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring

# Supply pins of the scan gates, muxes and repair buffers
global_connect

write_db $out/5_place.odb

# Report timing at the slow corner
estimate_parasitics -placement
set report $out/reports/5_place_timing.txt
set handle [open $report w]
foreach clock {core_clk add_clk tx_clk line_clk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  set line [format "%-9s WNS %8.3f ns  TNS %10.3f ns  failing %d" $clock $worst $total [llength $paths]]
  puts $line
  puts $handle $line
}
close $handle
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_place_electrical.txt
report_design_area
