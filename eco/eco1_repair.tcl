# ECO 1 timing repair

source flow/settings.tcl
source flow/stage_report.tcl
set out $::env(OUT)
set mode $::env(MODE)
set stage eco1

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out/$::env(SOURCE_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Estimate the new nets from their global routes, and read the start's extracted wires over the rest
global_route -start_incremental
estimate_parasitics -global_routing
set spef_base [file rootname $::env(START_SPEF)]
read_spef -corner slow ${spef_base}_slow.spef
read_spef -corner fast ${spef_base}_fast.spef
report_stage ${stage}_${mode}_before

# Note each cell's master before repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# Keep the line outputs and the clock trunks as routed, as the flow's repair rounds do
set line_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_core.u_line_out.*_reg] -filter "direction == output"]]
set line_nets [concat $line_nets [get_nets -of_objects [get_pins {g_pad_line_data*/c2p u_pad_line_fp/c2p}]]]
set_dont_touch $line_nets
if {$mode eq "func"} {
  set_false_path -to [get_ports {line_data* line_fp}]
}
set trunk_nets [get_nets -of_objects [get_pins [lmap clock $trunk_clocks {string cat u_pad_$clock/p2c}]]]
set trunk_cells [get_cells -of_objects [get_pins -of_objects $trunk_nets -filter "direction == input"]]
set_dont_touch $trunk_nets
set_dont_touch $trunk_cells

# Repair only what fails. The start met every endpoint, so only the new logic's paths are touched.
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
unset_dont_touch $line_nets
unset_dont_touch $trunk_nets
unset_dont_touch $trunk_cells

# Legalize the new and resized cells alone, with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco1: [llength $changed] new or resized cells in the $mode repair"

# Take the wires off every net that touches a changed cell
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco1: wires removed from $rerouted nets"
global_route -end_incremental -congestion_report_file $out/reports/${stage}_${mode}_congestion.rpt
check_placement -verbose
global_connect

write_db $out/${stage}_$mode.odb
report_stage ${stage}_$mode
