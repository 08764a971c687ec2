# Clock trees and timing repair

source flow/settings.tcl
source flow/stage_report.tcl
set out $::env(OUT)

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out/5_place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give each tie load its own tie cell beside it. Synthesis left one tie-high cell driving
# about 2,000 pins and one tie-low about 1,900, far beyond the kit's fanout limit of 8.
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# Build the three trees from their pads
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets

# Find the add input registers, whose D pins hang on the add pads
set block [ord::get_db_block]
set core [$block getCoreArea]
set add_pad [$block findInst u_pad_add_clk]
set add_root_net [[$add_pad findITerm p2c] getNet]
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || ![regexp {add_(data|j1|fp|par)} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm p2c] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [$iterm getInst]
    }
  }
}
puts "cts: [llength $registers] add input registers"

# Order them along the west and north edges, away from the add clock pad in the north-west corner
set ordered {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  lappend ordered [list [expr {($x - [$core xMin]) - ([$core yMax] - $y)}] $inst]
}
set ordered [lsort -integer -index 0 $ordered]

# Place the branch root at the pad's inner edge
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $add_branch_root] add_clk_branch_root]
[$branch_root findITerm A] connect $add_root_net
set branch_net [odb::dbNet_create $block add_clk_branch]
$branch_net setSigType CLOCK
[$branch_root findITerm X] connect $branch_net
lassign [[$add_pad findITerm p2c] getAvgXY] found pad_x pad_y
set root_x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - 20000)}]
set root_y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - 20000)}]
$branch_root setLocation $root_x $root_y
$branch_root setPlacementStatus PLACED

# Move each group onto its own leaf buffer at the group's centre
set emptied {}
set group 0
for {set first 0} {$first < [llength $ordered]} {incr first $add_branch_group} {
  set members [lrange $ordered $first [expr {$first + $add_branch_group - 1}]]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $add_branch_buffer] add_clk_branch_leaf_$group]
  [$leaf findITerm A] connect $branch_net
  set leaf_net [odb::dbNet_create $block add_clk_branch_$group]
  $leaf_net setSigType CLOCK
  [$leaf findITerm X] connect $leaf_net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set inst [lindex $member 1]
    set clock_pin [$inst findITerm CLK]
    lappend emptied [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $leaf setPlacementStatus PLACED
  puts "cts: add branch leaf $group drives [llength $members] registers"
  incr group
}

# Remove tree buffers that the move left without loads
set removed 0
foreach net [lsort -unique $emptied] {
  set loads [llength [$net getITerms]]
  if {$loads > 1} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$iterm isOutputSignal]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}
puts "cts: removed $removed tree buffers left without loads"

# End each listed trunk at a root buffer on the pad's inner edge. The tree builder puts its root
# at the middle of the sinks, over a millimetre from the add pad. The add input branch hangs on
# the root buffer too, so that the trunk ends at one pin: with the branch root on the pad net
# beside it, the router joined the two buffers' pins with 2.1 um of default-width Metal2 (r23,
# r25).
set trunk_root [[ord::get_db] findMaster $cts_root_buffer]
foreach clock $trunk_root_clocks {
  set pad_pin [[$block findInst u_pad_$clock] findITerm p2c]
  set pad_net [$pad_pin getNet]
  set root [odb::dbInst_create $block $trunk_root ${clock}_trunk_root]
  set root_net [odb::dbNet_create $block ${clock}_trunk]
  $root_net setSigType CLOCK
  set moved 0
  foreach iterm [$pad_net getITerms] {
    if {$iterm eq $pad_pin} {
      continue
    }
    $iterm disconnect
    $iterm connect $root_net
    incr moved
  }
  [$root findITerm A] connect $pad_net
  [$root findITerm X] connect $root_net
  lassign [$pad_pin getAvgXY] found pad_x pad_y
  $root setLocation [expr {min(max($pad_x, [$core xMin]), [$core xMax] - 20000)}] \
    [expr {min(max($pad_y, [$core yMin]), [$core yMax] - 20000)}]
  $root setPlacementStatus PLACED
  puts "cts: $clock trunk ends at a root buffer by its pad, driving $moved loads"
}

# Give each trunk, from its pad to the first buffer level, twice the default width and spacing
create_ndr -name $trunk_rule -width {*2} -spacing {*2}
foreach clock $trunk_clocks {
  set net [[[$block findInst u_pad_$clock] findITerm p2c] getNet]
  assign_ndr -ndr $trunk_rule -net [$net getName]
  puts "cts: $trunk_rule on [$net getName], [expr {[llength [$net getITerms]] - 1}] loads"
}

# Legalize the tree buffers
global_connect
detailed_placement

# Buffer each clock gate that drives a far subtree. The tree builder puts a gated subtree's
# root among its registers, and the weak gate then drives up to a millimetre of wire; one such
# gate output slewed at 1.38 ns on the routed wires and took the add clock to 5.0 ns. This runs
# on legal places, since legalization moved one such root by over 140 um.
set gate_buffer [[ord::get_db] findMaster $clock_gate_buffer]
set buffered 0
set longest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found gate_x gate_y
  set reach 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  set longest [expr {max($longest, $reach)}]
  if {$reach <= $clock_gate_reach * 1000} {
    continue
  }
  set buffer [odb::dbInst_create $block $gate_buffer [$inst getName]_drive]
  set drive_net [odb::dbNet_create $block [$net getName]_drive]
  $drive_net setSigType CLOCK
  $output disconnect
  $output connect $drive_net
  [$buffer findITerm A] connect $drive_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "cts: buffered $buffered clock gates driving beyond $clock_gate_reach um, farthest load at [expr {$longest / 1000.0}] um"


# Split clock nets whose sinks lie far from their driver. The tree builder gives a gated subtree
# spread over 800 um a few levels with long leaf nets, and their clock pins slewed at up to
# 470 ps at the typical corner against 150.
set split_buffer [[ord::get_db] findMaster $clock_split_buffer]
set reach_dbu [expr {$clock_split_reach * 1000}]
set group_dbu [expr {$clock_split_group * 1000}]
set pending {}
foreach clock $trunk_clocks {
  lappend pending [[[$block findInst u_pad_$clock] findITerm p2c] getNet]
}
set visited {}
set split_nets 0
set split_buffers 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1

  # Sort the net's loads into tree cells to follow and sinks
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$master isPad]} {
      continue
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    } else {
      lappend sinks $iterm
      if {[$master getName] eq $clock_gate_cell && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  if {$driver eq "" || [string match add_clk_branch* [$net getName]] || [string match *_clk_trunk [$net getName]]} {
    continue
  }

  # Group the far sinks, farthest first, and give each group a buffer at its centre
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach_dbu} {
      lappend far [list $distance $x $y $iterm]
    }
  }
  if {$far eq {}} {
    continue
  }
  set far [lsort -integer -decreasing -index 0 $far]
  incr split_nets
  while {[llength $far] > 0} {
    lassign [lindex $far 0] distance seed_x seed_y
    set members {}
    set rest {}
    foreach entry $far {
      lassign $entry distance x y iterm
      if {[llength $members] < $cts_cluster_size && abs($x - $seed_x) + abs($y - $seed_y) <= $group_dbu} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    # Name the buffer apart from its net. With one name for both, the SPEF reader took the net's
    # nodes (NAME:N) for pins of the buffer and dropped them.
    set buffer [odb::dbInst_create $block $split_buffer clock_split_buffer_$split_buffers]
    set group_net [odb::dbNet_create $block clock_split_$split_buffers]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      lassign $entry distance x y iterm
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
}
puts "cts: split $split_nets clock nets with sinks beyond $clock_split_reach um, $split_buffers buffers"

# Legalize the new buffers
detailed_placement

# Time with the built trees. The constraints are read again so that they see the tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_1_tree

# Clock each SRAM's read port ahead of its read registers. The HOMUX Specification asks for each
# SRAM read clock no later than its read register (Clocking), since the read path leaves about
# 1.79 ns for wire and setup at the slow corner (SRAM read path). The tree builder balances the
# macro pins with the registers, and r36's final database clocked g_ram[10] 88 ps after its
# earliest read register. Where an SRAM's clock is not ahead by the margin, its clock pins move
# up one tree level, onto the input net of the buffer that drives them, as long as that net
# stays within the fanout limit.
set sram_clock_margin 0.15
set sram_clock_pins {B_CLK A_BIST_CLK B_BIST_CLK}
proc pin_arrival {name} {
  set value [get_property [get_pins [string map {\\ "" [ ? ] ?} $name]] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}
set sram_moves 0
set srams {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] eq $sram_master} {
    lappend srams [$macro getName]
  }
}
foreach inst [lsort $srams] {
  set macro [$block findInst $inst]
  set readers {}
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend readers "[[$load getInst] getName]/CLK"
      }
    }
  }
  set earliest ""
  foreach pin [lsort -unique $readers] {
    set value [pin_arrival $pin]
    if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
      set earliest $value
    }
  }
  if {$earliest eq ""} {
    puts "cts: $inst has no timed read register"
    continue
  }
  for {set level 0} {$level < 3} {incr level} {
    set late 0
    foreach name $sram_clock_pins {
      set value [pin_arrival $inst/$name]
      if {$value eq "" || $value > $earliest - $sram_clock_margin} {
        set late 1
      }
    }
    set clock_net [[$macro findITerm B_CLK] getNet]
    puts [format "cts: %s read clock %s ns, earliest read register %.3f ns" $inst \
      [pin_arrival $inst/B_CLK] $earliest]
    if {!$late} {
      break
    }
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      puts "cts: $inst read clock not moved, its net has no buffer driver"
      break
    }
    set parent [[$driver findITerm A] getNet]
    set moving {}
    foreach name $sram_clock_pins {
      set iterm [$macro findITerm $name]
      if {[$iterm getNet] eq $clock_net} {
        lappend moving $iterm
      }
    }
    # A buffer left without loads goes, and its input pin with it
    set emptied [expr {[llength [$clock_net getITerms]] - 1 == [llength $moving]}]
    set loads [expr {[llength [$parent getITerms]] - 1 - $emptied + [llength $moving]}]
    if {$loads > $cts_cluster_size} {
      puts "cts: $inst read clock not moved, [$parent getName] would drive $loads loads"
      break
    }
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $parent
    }
    incr sram_moves
    puts "cts: $inst read clock pins moved from [$clock_net getName] to [$parent getName]"
    if {$emptied} {
      set driver_name [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $clock_net
      puts "cts: removed $driver_name, left without loads"
    }
    estimate_parasitics -placement
  }
}
puts "cts: $sram_moves SRAM read clock moves"

# Keep repair off the line outputs. With two corners loaded, the forwarded clock takes its
# latency from the other corner, so these paths are judged in one-corner sessions instead.
set line_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_core.u_line_out.*_reg] -filter "direction == output"]]
set line_nets [concat $line_nets [get_nets -of_objects [get_pins {g_pad_line_data*/c2p u_pad_line_fp/c2p}]]]
set_dont_touch $line_nets

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
unset_dont_touch $line_nets

# Legalize and connect the repair buffers
detailed_placement
check_placement -verbose
global_connect

write_db $out/6_1_cts.odb

estimate_parasitics -placement
report_stage 6_1_cts
report_clock_latency -scenes slow > $out/reports/6_1_cts_latency.txt
