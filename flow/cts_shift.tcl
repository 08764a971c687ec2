# Shift-mode hold repair

source flow/settings.tcl
set out $::env(OUT)

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out/6_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Keep repair off the line outputs. With two corners loaded, the forwarded clock takes its
# latency from the other corner, and hold buffers there would cost line_fp its setup.
set line_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_core.u_line_out.*_reg] -filter "direction == output"]]
set line_nets [concat $line_nets [get_nets -of_objects [get_pins {g_pad_line_data*/c2p u_pad_line_fp/c2p}]]]
set_dont_touch $line_nets

# Pad the chain heads, whose scan inputs arrive from the tester with no minimum delay
puts "cts_shift: hold before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
unset_dont_touch $line_nets
puts "cts_shift: hold after repair"
report_worst_slack -min

# Legalize and connect the new buffers
detailed_placement
check_placement -verbose
global_connect

write_db $out/6_cts.odb
