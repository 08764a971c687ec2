# Post-route electrical round: clock-pin slew at the typical corner and SRAM input slew at the
# slow corner, then setup and hold repair in func mode. It follows the hold-only round, on the
# extracted wires of that round's database.
#
# The whole sign-off runs r17 and r18 failed two items that the four rounds of flow/eco.tcl do
# not reach: one SRAM BIST address pin slewed 0.791 ns against 0.595 at the slow corner, since
# the rounds' driver strengthening skips nets that reach an SRAM, and one add_pointer clock pin
# slewed 179 ps against 150 at the typical corner, which the rounds do not load.

source flow/settings.tcl
source flow/stage_report.tcl
set out $::env(OUT)
set stage $::env(STAGE)

# SRAM inputs are held to this at the slow corner, with margin below their 0.595 ns
set macro_pin_slew_target 0.500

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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set spef_base [file rootname $out/$::env(SPEF)]
read_spef -corner slow ${spef_base}_slow.spef
read_spef -corner fast ${spef_base}_fast.spef
report_stage ${stage}_func_before

# The next stronger buffer or inverter, or none
proc stronger_size {master} {
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> base size]} {
    return ""
  }
  set next [dict get {1 4 2 4 4 8 8 16 16 16} $size]
  return [expr {$next == $size ? "" : "${base}_$next"}]
}

# Strengthen the driver of each clock net that the typical-corner session listed. A buffer takes
# the next stronger size in place; a clock gate or a strongest buffer gets a strongest buffer
# beside it for its loads. insert_buffer may append a number to the net name that it is given,
# so the new net is found through one of its loads.
proc strengthen_clock_nets {list} {
  set handle [open $list]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set resized 0
  set buffered 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    # Split on spaces alone: the names carry backslashes that a Tcl list would take away
    set fields [split $line " "]
    if {[llength $fields] != 5} {
      error "eco_electrical: cannot read '$line' in $list"
    }
    lassign $fields net_name inst_name listed slew count
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_electrical: no instance $inst_name"
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
      puts [format "eco: clock net %s from pad %s slews %.1f ps at typical; a trunk, left as routed" \
        $net_name $inst_name [expr {$slew * 1000}]]
      continue
    }
    set stronger [stronger_size $master]
    if {$stronger ne ""} {
      replace_cell [get_cells $inst_name] $stronger
      puts [format "eco: clock driver %s %s to %s, %d loads up to %.1f ps at typical" \
        $inst_name $master $stronger $count [expr {$slew * 1000}]]
      incr resized
      continue
    }
    set sta_net [get_nets $net_name]
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    set driver [get_pins -of_objects $sta_net -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell $::cts_root_buffer -buffer_name eco_clock_$buffered \
      -net_name eco_clock_$buffered -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
    puts [format "eco: %s beside %s (%s) for %d loads up to %.1f ps at typical" \
      $::cts_root_buffer $inst_name $master [llength $loads] [expr {$slew * 1000}]]
    incr buffered
  }
  puts "eco: strengthened $resized clock drivers in place and buffered $buffered"
}

# Strengthen the driver of each SRAM input that slews past the target at the slow corner. A
# buffer or inverter takes the next stronger size in place; any other driver gets a strong
# buffer beside it for its loads.
proc strengthen_macro_inputs {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $::macro_pin_slew_target} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "eco_electrical: [get_full_name $pin] has no single driver"
      }
      puts [format "eco: %s slews %.3f ns, driven by %s" [get_full_name $pin] $slew [get_full_name $driver]]
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set resized 0
  set buffered 0
  dict for {name driver} $drivers {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set stronger [stronger_size $master]
    if {$stronger ne ""} {
      replace_cell $inst $stronger
      puts "eco: [get_full_name $inst] $master to $stronger"
      incr resized
      continue
    }
    set sta_net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -buffer_cell $::eco_far_buffer -buffer_name eco_macro_$buffered \
      -net_name eco_macro_$buffered -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts "eco: $::eco_far_buffer beside $name for [llength $loads] loads"
    incr buffered
  }
  puts "eco: strengthened $resized SRAM input drivers in place and buffered $buffered"
}

# Note each cell's master and placement status before the round
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental
# The line outputs and the clock trunks stay as routed, as in the other rounds
set line_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_core.u_line_out.*_reg] -filter "direction == output"]]
set line_nets [concat $line_nets [get_nets -of_objects [get_pins {g_pad_line_data*/c2p u_pad_line_fp/c2p}]]]
set trunk_nets [get_nets -of_objects [get_pins [lmap clock $trunk_clocks {string cat u_pad_$clock/p2c}]]]
set trunk_cells [get_cells -of_objects [get_pins -of_objects $trunk_nets -filter "direction == input"]]
set_dont_touch $line_nets
set_dont_touch $trunk_nets
set_dont_touch $trunk_cells

strengthen_clock_nets $::env(CLOCK_LIST)
strengthen_macro_inputs
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
unset_dont_touch $line_nets
unset_dont_touch $trunk_nets
unset_dont_touch $trunk_cells

# Legalize the new and resized cells alone, with every other cell locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] eq "PLACED"} {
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
global_route -end_incremental -congestion_report_file $out/reports/${stage}_func_congestion.rpt
check_placement -verbose
global_connect

write_db $out/${stage}_func.odb
report_stage ${stage}_func
