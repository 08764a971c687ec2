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

# Two timed rounds (ECO_ROUNDS=2 in make) in place of the four default rounds
set timed_rounds [expr {[info exists ::env(REPAIR)]}]

# Estimate every net from its global route in the timed rounds, then read the routed wires'
# parasitics of each corner over the estimates. A net that the repair makes or changes has no
# extracted wire and keeps the estimate from its incremental global route. With the extraction
# alone, r38's new nets were timed with no wire at all, and a buf_1 that its second round saw at
# 0.36 ns took 3.10 ns on its 4.3 mm route after the reroute (r39).
if {$timed_rounds} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
}
set spef_base [file rootname $out/$::env(SPEF)]
read_spef -corner slow ${spef_base}_slow.spef
read_spef -corner fast ${spef_base}_fast.spef
report_stage ${stage}_${mode}_before

# Load the rows into the placer, which legalizes each buffer that the repair inserts on global
# route parasitics and stops on a floating-point fault without them
if {$timed_rounds} {
  check_placement
}

# Tell whether a net reaches a pad
proc on_pad_net {net} {
  foreach member [$net getITerms] {
    if {[[[$member getInst] getMaster] isPad]} {
      return 1
    }
  }
  return 0
}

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
    if {[on_pad_net [$iterm getNet]]} {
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
      set inst [get_cells -quiet -of_objects $pin]
      if {[llength $inst] != 1 || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[string match $::hold_buffer_pattern [get_property $inst ref_name]]} {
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
    set slack [get_property $worst slack]
    set delay [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
    if {$slack - $delay < $::hold_margin + $::hold_buffer_reserve} {
      continue
    }
    remove_buffers $name
    puts [format "eco: removed %s, fast hold slack %.3f ns through it, delay %.3f ns" $name $slack $delay]
    incr removed
  }
  puts "eco: removed $removed spare hold buffers"
}

# Buffer the loads of long nets that slew past their limits. The resizer judges the nets that it
# makes itself by wire-load models here, so long routed nets kept slews of up to 3.5 ns, and the
# SRAMs' BIST inputs 2.2 ns against 1.0. Each group of slow loads gets a buffer at its centre,
# and a weak driver gets one beside it.
proc buffer_slow_loads {} {
  set block [ord::get_db_block]
  set plan {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set driver ""
    set on_pad 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set on_pad 1
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$on_pad || $driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    array unset groups
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set limit [expr {[[[$iterm getInst] getMaster] isBlock] ? $::eco_macro_slew : $::eco_cell_slew}]
      if {$slew > $limit} {
        lassign [$iterm getAvgXY] found x y
        set key "[expr {int($x / ($::eco_group_size * 1000))}] [expr {int($y / ($::eco_group_size * 1000))}]"
        lappend groups($key) [list $pin $x $y]
      }
    }
    foreach key [array names groups] {
      lappend plan [list $sta_net $groups($key)]
    }
  }

  set count 0
  set weak {}
  foreach entry $plan {
    lassign $entry sta_net members
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member pin x y
      lappend pins $pin
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members] / 1000.0}]
    set y [expr {$sum_y / [llength $members] / 1000.0}]
    insert_buffer -buffer_cell $::eco_far_buffer -buffer_name eco_slow_$count -net_name eco_slow_$count \
      -load_pins $pins -location [list $x $y]
    puts [format "eco: %s at %.1f %.1f for %d slow loads of %s" $::eco_far_buffer $x $y [llength $pins] [get_full_name $sta_net]]
    lappend weak [get_full_name $sta_net]
    incr count
  }

  # Give each weak driver of those nets a buffer beside it
  set strengthened 0
  foreach name [lsort -unique $weak] {
    set sta_net [get_nets $name]
    set pin [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {[llength $pin] != 1 || max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::eco_weak_slew} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    insert_buffer -buffer_cell $::eco_far_buffer -buffer_name eco_drive_$strengthened \
      -net_name eco_drive_$strengthened -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr strengthened
  }
  puts "eco: buffered $count groups of slow loads and $strengthened weak drivers"
}

# Strengthen drivers that the resizer leaves weak. Its own repairs judge the nets that it makes by
# estimates, and the third round of the r12 pass left buffers of size 1 and 2 on routed nets of
# up to 0.72 pF: 15 pins over their capacitance limit, 11 over the slew limit, and the one failing
# setup path ran through three such buffers (1.1 to 1.4 ns each). A buffer or inverter that slews
# past the weak-driver slew, or past the path slew on a path within the setup margin, takes the
# next stronger size in place; any other such driver gets a strong buffer beside it for its loads.
proc stronger_cell {master} {
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> base size]} {
    return ""
  }
  set next [dict get {1 4 2 4 4 8 8 16 16 16} $size]
  return [expr {$next == $size ? "" : "${base}_$next"}]
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc strengthen_drivers {} {
  array set on_path {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $::setup_margin] {
    foreach point [get_property $path points] {
      set on_path([get_full_name [get_property $point pin]]) 1
    }
  }
  set block [ord::get_db_block]
  set resized 0
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set driver ""
    set skip 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isPad] || [$master isBlock]} {
        set skip 1
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$skip || $driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    set inst [$driver getInst]
    set name "[$inst getName]/[[$driver getMTerm] getName]"
    set pin [get_pins -quiet $name]
    set sta_net [get_nets -quiet [$net getName]]
    if {$pin eq "" || $sta_net eq "" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$inst isDoNotTouch] || [$net isDoNotTouch]} {
      continue
    }
    set slew [pin_slew $pin]
    if {$slew <= $::eco_weak_slew && !([info exists on_path($name)] && $slew > $::eco_path_slew)} {
      continue
    }
    set master [[$inst getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger ne ""} {
      replace_cell [get_cells [$inst getName]] $stronger
      puts [format "eco: %s %s to %s at %.2f ns" [$inst getName] $master $stronger $slew]
      incr resized
    } elseif {![regexp {^sg13g2_(buf|inv)_} $master]} {
      lassign [$driver getAvgXY] found x y
      set loads [get_pins -of_objects $sta_net -filter "direction == input"]
      insert_buffer -buffer_cell $::eco_far_buffer -buffer_name eco_strong_$buffered \
        -net_name eco_strong_$buffered -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      puts [format "eco: %s beside %s for %d loads at %.2f ns" $::eco_far_buffer $name [llength $loads] $slew]
      incr buffered
    }
  }
  puts "eco: strengthened $resized drivers in place and buffered $buffered"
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
      error "eco: cannot read '$line' in $list"
    }
    lassign $fields net_name inst_name listed slew count
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name"
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad] || [$inst isDoNotTouch]} {
      puts [format "eco: clock net %s from %s slews %.1f ps at typical; a trunk, left as routed" \
        $net_name $inst_name [expr {$slew * 1000}]]
      continue
    }
    set stronger [stronger_cell $master]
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

# Strengthen the driver of each SRAM input that still slews past the macro slew at the slow
# corner. The other procedures skip nets that reach an SRAM, and one BIST address pin was left
# at 0.791 ns against the SRAM's 0.595.
proc strengthen_macro_inputs {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] || [pin_slew $pin] <= $::eco_macro_slew} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "eco: [get_full_name $pin] has no single driver"
      }
      puts [format "eco: %s slews %.3f ns, driven by %s" [get_full_name $pin] [pin_slew $pin] [get_full_name $driver]]
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set resized 0
  set buffered 0
  dict for {name driver} $drivers {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set stronger [stronger_cell $master]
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

# Repair each driver over its capacitance limit at the slow corner, which design repair leaves
# on the extracted wires: a buffer or inverter gets a stronger size, and any other driver, an
# SRAM's read data among them, a buffer beside it for all its loads. The last round's reroute
# left two SRAM outputs at up to 82 fF against 64, and a buf_1 at 334 fF against 300 (r25).
proc repair_capacitance {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -scenes slow
  set text [sta::redirect_string_end]
  set resized 0
  set buffered 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq "" || [get_property $driver direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    if {[on_pad_net [$iterm getNet]]} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set stronger [stronger_cell [get_property $inst ref_name]]
    if {$stronger ne ""} {
      replace_cell $inst $stronger
      puts "eco: $name over its capacitance limit, resized to $stronger"
      incr resized
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::eco_far_buffer -buffer_name eco_cap_$buffered \
      -net_name eco_cap_$buffered -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    puts "eco: $name over its capacitance limit, $::eco_far_buffer beside it for [llength $loads] loads"
    incr buffered
  }
  puts "eco: $resized drivers resized and $buffered buffered for capacitance"
}

# Note each cell's master, place and nets before repair
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [pin_nets $inst]]
}

# Repair on the extracted wires. The line outputs stay untouched, since they are judged in
# one-corner sessions.
if {!$timed_rounds} {
  remove_fillers
  global_route -start_incremental
}
set line_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_core.u_line_out.*_reg] -filter "direction == output"]]
set line_nets [concat $line_nets [get_nets -of_objects [get_pins {g_pad_line_data*/c2p u_pad_line_fp/c2p}]]]
set_dont_touch $line_nets

# Time the line outputs in no functional repair. With two corners loaded the forwarded clock
# takes its latency from the other corner; these paths are judged with one corner loaded instead.
if {$mode eq "func"} {
  set_false_path -to [get_ports {line_data* line_fp}]
}

# Keep the clock trunks and the cells on them as routed. A repair that resized a trunk's first
# buffer had the double-width trunk rerouted, which then failed to reach its pad pin, and the
# router stopped with a connectivity error on core_clk_in.
set trunk_nets [get_nets -of_objects [get_pins [lmap clock $trunk_clocks {string cat u_pad_$clock/p2c}]]]
set trunk_cells [get_cells -of_objects [get_pins -of_objects $trunk_nets -filter "direction == input"]]
set_dont_touch $trunk_nets
set_dont_touch $trunk_cells
# The first round buffers the slow loads of long nets, and later rounds strengthen weak drivers.
# With both in the first round, and with pin swaps, that round took the wires off 6,375 nets and
# the incremental global route had not finished after half an hour, where 2,706 nets took a
# few minutes. Pin swaps gain little on these paths and cost a reroute of every swapped net.
# The timed setup round repairs to a wider margin, since a reroute still costs the nets that it
# touches up to 12% of their length. With the setup margin, its reroute took an add_clk endpoint
# that the round had left met to -0.109 ns (r39).
set round_setup_margin [expr {$timed_rounds ? 0.15 : $setup_margin}]
if {$timed_rounds} {
  set setup_round [expr {$::env(REPAIR) eq "setup"}]
} else {
  set setup_round [expr {$::env(ROUND) < $eco_hold_round}]
}
if {$mode eq "func" && $setup_round} {
  if {$::env(ROUND) > 1} {
    remove_spare_hold_buffers
  } else {
    buffer_slow_loads
  }
  strengthen_clock_nets $::env(CLOCK_LIST)
  strengthen_macro_inputs
  buffer_far_loads
  repair_design
  # The clock buffers are not strengthened: with both procedures in one round, the incremental
  # global route had not finished after 14 to 37 minutes in four runs, while either procedure
  # alone finished it in a few minutes on the same database
  if {$::env(ROUND) > 1} {
    strengthen_drivers
  }
  repair_timing -setup -setup_margin $round_setup_margin -max_utilization $repair_utilization -skip_pin_swap
} elseif {$mode eq "func" && $timed_rounds} {
  # Buffer the nets that the first round's antenna diodes took past the fanout limit: six nets
  # had 9 to 13 loads against 8 (r39)
  repair_design

  # Repair the setup that the first reroute left before the hold repair, keeping its buffers
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization -skip_pin_swap \
    -skip_buffer_removal
}
if {$mode eq "func"} {
  repair_capacitance
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization

# Repair setup again in the timed setup round, keeping the hold buffers. Its hold repair put
# delay cells on shared segments of the add paths and left 42 of them at up to -0.40 ns (r39).
if {$mode eq "func" && $timed_rounds && $setup_round} {
  repair_timing -setup -setup_margin $round_setup_margin -max_utilization $repair_utilization -skip_pin_swap \
    -skip_buffer_removal
}
unset_dont_touch $line_nets
unset_dont_touch $trunk_nets
unset_dont_touch $trunk_cells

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

# Count cells whose pins the repair swapped as changed too. Their nets keep wires to the old
# pins otherwise, and the router stopped on them with a connectivity error.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 3] ne [pin_nets $inst]} {
    lappend changed $inst
    incr swapped
  }
}
puts "eco: $swapped cells with swapped pins"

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
