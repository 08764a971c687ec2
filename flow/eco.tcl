# Post-route timing repair

source flow/settings.tcl
source flow/stage_report.tcl
set out $::env(OUT)
set mode $::env(MODE)
set stage $::env(STAGE)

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

# Read the routed wires' parasitics, which both corners share
read_spef -corner slow $out/$::env(SPEF)
read_spef -corner fast $out/$::env(SPEF)
report_stage ${stage}_${mode}_before

# Buffer the far loads of each weak driver on a failing path. Where a wire must run around an
# SRAM, the router takes up to a millimetre more than the placer saw, and the resizer's own
# buffering works on the shorter estimate.
proc buffer_far_loads {} {
  array set weak {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::eco_weak_slew} {
        set weak([get_full_name $pin]) $pin
      }
    }
  }
  set count 0
  foreach name [lsort [array names weak]] {
    set pin $weak($name)
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    set on_pad 0
    foreach member [[$iterm getNet] getITerms] {
      if {[[[$member getInst] getMaster] isPad]} {
        set on_pad 1
      }
    }
    if {$on_pad} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set far {}
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $::eco_far_load * 1000} {
        lappend far $load
      }
    }
    if {$far eq {}} {
      set far $loads
    }
    insert_buffer -buffer_cell $::eco_far_buffer -buffer_name eco_far_$count -net_name eco_far_$count \
      -load_pins $far -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts "eco: $::eco_far_buffer for [llength $far] of [llength $loads] loads of $name"
    incr count
  }
  puts "eco: buffered $count weak drivers"
}

# Take out hold buffers on failing setup paths that the fast corner no longer needs. They were
# placed at global route, where the gated add_pointer subtrees were up to 1.1 ns apart, and three
# of them cost one add path 2.1 ns at the slow corner.
proc remove_spare_hold_buffers {} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "output" && [string match $::hold_buffer_pattern [get_property $inst ref_name]]} {
        lappend candidates [get_full_name $inst]
      }
    }
  }
  set removed 0
  foreach name [lsort -unique $candidates] {
    set inst [get_cells $name]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set worst [lindex [find_timing_paths -path_delay min -scenes fast -through $output] 0]
    if {$worst eq ""} {
      continue
    }
    set delay [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
    set slack [get_property $worst slack]
    if {$slack - $delay < $::hold_margin + $::hold_buffer_reserve} {
      continue
    }
    remove_buffers $name
    puts [format "eco: removed %s, fast hold slack %.3f ns through it, delay %.3f ns" $name $slack $delay]
    incr removed
  }
  puts "eco: removed $removed spare hold buffers"
}

# Note each cell's master and place before repair
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair on the extracted wires. The line outputs stay untouched, since they are judged in
# one-corner sessions.
remove_fillers
global_route -start_incremental
set line_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_core.u_line_out.*_reg] -filter "direction == output"]]
set line_nets [concat $line_nets [get_nets -of_objects [get_pins {g_pad_line_data*/c2p u_pad_line_fp/c2p}]]]
set_dont_touch $line_nets
if {$mode eq "func"} {
  if {$::env(ROUND) > 1} {
    remove_spare_hold_buffers
  }
  buffer_far_loads
  repair_design
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
unset_dont_touch $line_nets

# Legalize the new and resized cells alone, with every other cell locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend changed $inst
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] new or resized cells"

# Take the wires off every net that touches a changed cell, and route those nets again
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
puts "eco: wires removed from $rerouted nets"
global_route -end_incremental -congestion_report_file $out/reports/${stage}_${mode}_congestion.rpt
check_placement -verbose
global_connect

write_db $out/${stage}_$mode.odb
report_stage ${stage}_$mode
