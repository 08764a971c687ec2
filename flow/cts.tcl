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

set block [ord::get_db_block]
set core [$block getCoreArea]

# Hang a group of clock pins on a branch of their own: a root buffer on the given net at the
# given place, and a leaf buffer at the centre of each run of pins, in the given order. The pins'
# old nets are returned.
proc clock_branch {name parent_net root_x root_y pins group_size} {
  set block [ord::get_db_block]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_root_buffer] ${name}_root]
  [$root findITerm A] connect $parent_net
  set branch_net [odb::dbNet_create $block $name]
  $branch_net setSigType CLOCK
  [$root findITerm X] connect $branch_net
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  set emptied {}
  set group 0
  for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
    set members [lrange $pins $first [expr {$first + $group_size - 1}]]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_leaf_buffer] ${name}_leaf_$group]
    [$leaf findITerm A] connect $branch_net
    set leaf_net [odb::dbNet_create $block ${name}_$group]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lappend emptied [$iterm getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    puts "cts: $name leaf $group drives [llength $members] pins"
    incr group
  }
  return $emptied
}
set branch_root_buffer $add_branch_root
set branch_leaf_buffer $add_branch_buffer
set line_branch_group 5
set line_delay_cell sg13g2_dlygate4sd3_1
set line_delay_stages 1

# Keep a place inside the core, clear of its top and east edges
proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax] - 20000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 20000)}]]
}

# End each listed trunk at a root buffer on the pad's inner edge, before the trees are built, so
# that the builder leaves the trunk alone. The tree builder put its own root at the middle of the
# sinks, over a millimetre from the add pad.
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
  $root setLocation {*}[inside_core $pad_x $pad_y]
  $root setPlacementStatus PLACED
  puts "cts: $clock trunk ends at a root buffer by its pad, driving $moved loads"
}

# Find the add input registers, whose D pins hang on the add pads
set add_pad [$block findInst u_pad_add_clk]
set add_trunk [$block findNet add_clk_trunk]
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

# Hang them on a short branch of the trunk root, in groups along the west and north edges away
# from the add clock pad in the north-west corner. The 1.0 ns minimum input delay then needs
# little hold padding.
set ordered {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  lappend ordered [list [expr {($x - [$core xMin]) - ([$core yMax] - $y)}] [$inst findITerm CLK]]
}
set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
lassign [[$add_pad findITerm p2c] getAvgXY] found pad_x pad_y
clock_branch add_clk_branch $add_trunk {*}[inside_core $pad_x $pad_y] $ordered $add_branch_group

# Sort the rest of the add trunk's loads into zones: the field below the lowest channel, each
# channel up to the middle of the macro row above it, the band above the top row, and the
# strips west and east of the rows. Each zone gets a tap buffer in the west strip, which the
# trunk reaches from the pad without crossing a macro row, and the builder then grows one tree
# from each tap inside its zone. A leaf net of one tree across two macro rows took the add clock
# to 3.66 ns at global route, since only Metal5 is free over the macros (r28).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macro_boxes [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
  }
}
set macro_west [tcl::mathfunc::min {*}[lmap {x1 y1 x2 y2} $macro_boxes {set x1}]]
set macro_east [tcl::mathfunc::max {*}[lmap {x1 y1 x2 y2} $macro_boxes {set x2}]]
set row_bottoms [lsort -integer -unique [lmap {x1 y1 x2 y2} $macro_boxes {set y1}]]
set row_height [expr {[lindex $macro_boxes 3] - [lindex $macro_boxes 1]}]
set halo [expr {int($macro_halo * 1000)}]
set channel [expr {int(90.0 * 1000)}]
set field_top [expr {[lindex $row_bottoms 0] - $channel}]
proc add_zone {x y} {
  if {$y >= $::field_top && $x < $::macro_west - $::halo} {
    return west
  }
  if {$y >= $::field_top && $x > $::macro_east + $::halo} {
    return east
  }
  if {$y < $::field_top} {
    return field
  }
  set row 0
  foreach bottom $::row_bottoms {
    if {$y < $bottom + $::row_height / 2} {
      return channel_$row
    }
    incr row
  }
  return north
}
set zones [dict create]
foreach iterm [$add_trunk getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "add_clk_branch_root"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend zones [add_zone $x $y] $iterm
}

# Stand each tap in the west strip at its zone's height: a channel's tap at the channel's middle,
# the others at the mean height of their sinks
set tap_master [[ord::get_db] findMaster $cts_root_buffer]
set tap_x [expr {([$core xMin] + $macro_west - $halo) / 2}]
set clock_roots {}
set taps {}
dict for {zone pins} $zones {
  if {[regexp {^channel_(\d+)$} $zone -> row]} {
    set tap_y [expr {[lindex $row_bottoms $row] - $channel / 2}]
  } else {
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_y $y
    }
    set tap_y [expr {$sum_y / [llength $pins]}]
  }
  set tap [odb::dbInst_create $block $tap_master add_clk_tap_$zone]
  set tap_net [odb::dbNet_create $block add_clk_zone_$zone]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $add_trunk
  [$tap findITerm X] connect $tap_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  lappend taps $tap [list $tap_x $tap_y]
  lappend clock_roots [$tap_net getName]
  puts [format "cts: add_clk zone %s, %d sinks on a tap at (%.0f, %.0f) um" $zone [llength $pins] \
    [expr {($tap_x - [$core xMin]) / 1000.0}] [expr {($tap_y - [$core yMin]) / 1000.0}]]
}

# List the trees to build: the core and transmit pads, the add taps, and every clock gate's
# output, since the builder grows no tree behind a gate that the list leaves out
foreach clock {core_clk tx_clk} {
  set root_net [$block findNet ${clock}_trunk]
  if {$root_net eq "NULL"} {
    set root_net [[[$block findInst u_pad_$clock] findITerm p2c] getNet]
  }
  lappend clock_roots [$root_net getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend clock_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $clock_roots] clock roots"

# Build the trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets \
  -clk_nets [join $clock_roots " "]

# Put the taps back, since the builder moves a root's driver to the middle of its sinks
foreach {tap place} $taps {
  $tap setLocation {*}$place
  $tap setPlacementStatus PLACED
}

# Hang the forwarded clock's driver and the line launch registers on one branch of the transmit
# trunk's root, so that a change of the transmit tree moves the line data and line_clk together. In r37
# the transmit tree became 0.75 ns shorter than the forwarded clock's path, and the line bus
# missed hold by 0.145 ns at the fast corner. The output pad rises about 0.43 ns slower than it
# falls at the fast corner, so the registers hang behind a delay cell and a leaf level, to reach
# their pads after line_clk reaches its own.
set tx_pad [$block findInst u_pad_tx_clk]
set tx_net [$block findNet tx_clk_trunk]
lassign [[$tx_pad findITerm p2c] getAvgXY] found pad_x pad_y
lassign [inside_core $pad_x $pad_y] root_x root_y
set line_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] line_clk_root]
set line_root_net [odb::dbNet_create $block line_clk_root]
$line_root_net setSigType CLOCK
[$line_root findITerm A] connect $tx_net
[$line_root findITerm X] connect $line_root_net
$line_root setLocation $root_x $root_y
$line_root setPlacementStatus PLACED
set forward_pin [[$block findInst u_core.u_line_out.u_clock_forward.u_buf] findITerm A]
set emptied [list [$forward_pin getNet]]
$forward_pin disconnect
$forward_pin connect $line_root_net

# Delay the registers' side by a fixed chain beside the root
set delay_net $line_root_net
for {set stage 0} {$stage < $line_delay_stages} {incr stage} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $line_delay_cell] line_clk_delay_$stage]
  [$delay findITerm A] connect $delay_net
  set delay_net [odb::dbNet_create $block line_clk_delay_$stage]
  $delay_net setSigType CLOCK
  [$delay findITerm X] connect $delay_net
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
}

# Group the registers along the south and east edges, away from the south-east corner
set line_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_line_out\..*_reg$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend line_pins [list [expr {($y - [$core yMin]) - ([$core xMax] - $x)}] [$inst findITerm CLK]]
  }
}
set line_pins [lmap entry [lsort -integer -index 0 $line_pins] {lindex $entry 1}]
set emptied [concat $emptied [clock_branch line_clk_branch $delay_net $root_x $root_y $line_pins $line_branch_group]]
puts "cts: [llength $line_pins] line launch registers behind $line_delay_stages $line_delay_cell, line_clk ahead of them"

# Remove tree buffers that the move left without loads, up the tree
set removed 0
while {[llength $emptied] > 0} {
  set next {}
  foreach net [lsort -unique $emptied] {
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]] ? [continue] : $iterm}
    }]
    if {[llength $loads] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        odb::dbInst_destroy $inst
      } elseif {[[$inst getMaster] getType] eq "CORE" && [$iterm isOutputSignal]} {
        lappend next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
  set emptied $next
}
puts "cts: removed $removed tree buffers left without loads"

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
  if {$driver eq "" || [regexp {^(add_clk_branch|line_clk_|add_clk_zone_)} [$net getName]] || [string match *_clk_trunk [$net getName]]} {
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

# Hold every clock net to the kit's fanout limit. With -clk_nets the builder puts no buffer on
# tree levels shorter than the buffer distance, so the H1 gate's root drove 32 loads and four
# level-2 buffers of the core register tree 16 each, which failed sign-off's fanout check (r43).
# A net over the limit is halved along the wider side of its loads until each group fits, and
# each group gets a buffer of the driver's size at its centre.
proc split_group {loads} {
  if {[llength $loads] <= $::cts_cluster_size} {
    return [list $loads]
  }
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}
set fanout_nets 0
set fanout_buffers 0
set pending {}
foreach clock $trunk_clocks {
  lappend pending [[[$block findInst u_pad_$clock] findITerm p2c] getNet]
}
set visited {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isPad] || [llength $loads] <= $cts_cluster_size} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^sg13g2_buf_} [$master getName]]} {
    set master [[ord::get_db] findMaster $clock_split_buffer]
  }
  incr fanout_nets
  set groups [split_group $loads]
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master clock_fanout_buffer_$fanout_buffers]
    set group_net [odb::dbNet_create $block clock_fanout_$fanout_buffers]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr fanout_buffers
  }

  # Split the driver's own net again if its group buffers are still too many
  if {[llength $groups] > $cts_cluster_size} {
    dict unset visited [$net getName]
    lappend pending $net
  }
}
puts "cts: held $fanout_nets clock nets to $cts_cluster_size loads with $fanout_buffers buffers"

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
# earliest read register. Each clock pin that is not ahead by the margin moves up one tree
# level, onto the input net of the buffer that drives it, as long as that net stays within the
# fanout limit, in up to three passes. The margin covers the 0.46 ns that g_ram[6]'s read clock
# lost against its registers from these placement estimates to global route (r41). Each pin
# moves on its own, because pins of one SRAM can hang on different nets. A pin moves only onto a
# net whose driver lies within a bound of it: on r45's global routes, moves of 455 and 631 um
# onto level-5 nets gave 510 and 768 ps at the typical corner on g_ram[8] and g_ram[6] (the
# pins' limit is 0.595 ns at the slow corner), where the same moves read 340 and 293 ps in r42,
# since such a branch drags the net's route topology. Each of those pins was then 0.48 ns or
# more ahead of its earliest read register on its leaf net already. The bound is 400 um: in r49,
# g_ram[10]'s A_BIST_CLK stayed on its leaf, 356 um from the parent's driver, and reached the
# final database 14 ps after its earliest read register, while the nearest refused move in r46
# was 428 um.
set sram_clock_margin 0.5
set sram_clock_reach 400.0
set sram_clock_pins {B_CLK A_BIST_CLK B_BIST_CLK}
proc pin_arrival {name} {
  set value [get_property [get_pins [string map {\\ "" [ ? ] ?} $name]] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

# Find the earliest read register of each SRAM
set earliest [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} {
    continue
  }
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
  set first ""
  foreach pin [lsort -unique $readers] {
    set value [pin_arrival $pin]
    if {$value ne "" && ($first eq "" || $value < $first)} {
      set first $value
    }
  }
  if {$first eq ""} {
    puts "cts: [$macro getName] has no timed read register"
    continue
  }
  dict set earliest [$macro getName] $first
}

# Move late pins up the tree
set sram_moves 0
for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  foreach inst [lsort [dict keys $earliest]] {
    set macro [$block findInst $inst]
    set first [dict get $earliest $inst]
    foreach name $sram_clock_pins {
      set iterm [$macro findITerm $name]
      set clock_net [$iterm getNet]
      set value [pin_arrival $inst/$name]
      if {$clock_net eq "NULL" || ($value ne "" && $value <= $first - $sram_clock_margin)} {
        continue
      }
      set driver ""
      foreach net_iterm [$clock_net getITerms] {
        if {[$net_iterm isOutputSignal]} {
          set driver [$net_iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        puts "cts: $inst/$name not moved, its net has no buffer driver"
        continue
      }
      set parent [[$driver findITerm A] getNet]
      set parent_driver ""
      foreach net_iterm [$parent getITerms] {
        if {[$net_iterm isOutputSignal]} {
          set parent_driver $net_iterm
        }
      }
      if {$parent_driver eq ""} {
        puts "cts: $inst/$name not moved, [$parent getName] has no cell driver"
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$parent_driver getAvgXY] found driver_x driver_y
      set reach [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
      if {$reach > $sram_clock_reach} {
        puts [format "cts: %s/%s not moved, the driver of %s is %.0f um away" $inst $name [$parent getName] $reach]
        continue
      }
      set emptied [expr {[llength [$clock_net getITerms]] == 2}]
      set loads [expr {[llength [$parent getITerms]] - $emptied}]
      if {$loads > $cts_cluster_size} {
        puts "cts: $inst/$name not moved, [$parent getName] would drive $loads loads"
        continue
      }
      $iterm disconnect
      $iterm connect $parent
      incr moved
      puts [format "cts: %s/%s at %s ns, earliest read register %.3f ns, moved from %s to %s" $inst $name \
        $value $first [$clock_net getName] [$parent getName]]
      if {$emptied} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $clock_net
      }
    }
  }
  incr sram_moves $moved
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $sram_moves SRAM read clock moves"

# Keep repair off the line outputs. With two corners loaded, the forwarded clock takes its
# latency from the other corner, so these paths are judged in one-corner sessions instead.
set line_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_core.u_line_out.*_reg] -filter "direction == output"]]
set line_nets [concat $line_nets [get_nets -of_objects [get_pins {g_pad_line_data*/c2p u_pad_line_fp/c2p}]]]
set_dont_touch $line_nets

# Time the line outputs in no repair session. With two corners loaded the forwarded clock takes
# its latency from the other corner, so these paths read -1.5 ns here and repair_timing spun on
# them for over 20 minutes at global route. They are judged with one corner loaded instead
# (port timing), and the clock structure alone sets their margins.
set_false_path -to [get_ports {line_data* line_fp}]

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
