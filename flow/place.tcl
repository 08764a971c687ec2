# Global placement

source flow/settings.tcl
set out $::env(OUT)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/4_pdn.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Give each net that reaches SRAMs in more than one macro row a buffer per row and a buffer per
# few pins of a macro. The BIST controls fan out to all twelve macros, over about 1.7 by 0.8 mm,
# and a single driver's slew then broke the SRAM inputs' limit once routed. The tree is kept from
# the resizer until global route, whose repairs otherwise took it apart and drove pins of one
# macro row from a buf_1 in the channel of the next (1.62 ns against 0.60).
set row_buffer [[ord::get_db] findMaster $sram_row_buffer]
set macro_buffer [[ord::get_db] findMaster $sram_macro_buffer]
set buffers 0
set nets 0

# Add a fan-out buffer on a net, and return it with its output net
proc fanout_buffer {master net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master sram_fanout_$::buffers]
  set output [odb::dbNet_create $block sram_fanout_net_$::buffers]
  incr ::buffers
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return [list $inst $output]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
      lappend pins $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"
      || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  # Sort the pins by macro row, then by macro
  set rows [dict create]
  foreach iterm $pins {
    set macro [$iterm getInst]
    set row [[$macro getBBox] yMin]
    set macro_pins {}
    if {[dict exists $rows $row [$macro getName]]} {
      set macro_pins [dict get $rows $row [$macro getName]]
    }
    dict set rows $row [$macro getName] [concat $macro_pins [list $iterm]]
  }
  if {[dict size $rows] < 2} {
    continue
  }
  incr nets

  # Give each row a buffer, and each run of pins on a macro a buffer below it. The runs follow
  # the pins from west to east. A macro with more than one run gets a buffer of its own that
  # drives its runs: the BIST write data reaches all sixteen data inputs of each macro, and one
  # row buffer driving sixteen run buffers across a macro row left four inputs of g_ram[9] at
  # 0.77 ns against 0.60 (r36).
  dict for {row macros} $rows {
    lassign [fanout_buffer $row_buffer $net] row_inst row_net
    set y [expr {$row - int(2 * $macro_halo * 1000)}]
    set sum_x 0
    set count 0
    foreach macro_name [lsort [dict keys $macros]] {
      set sorted {}
      foreach iterm [dict get $macros $macro_name] {
        lassign [$iterm getAvgXY] found x pin_y
        lappend sorted [list $x $iterm]
      }
      set sorted [lsort -integer -index 0 $sorted]
      set macro_net $row_net
      set macro_inst ""
      if {[llength $sorted] > $sram_macro_pins} {
        lassign [fanout_buffer $row_buffer $row_net] macro_inst macro_net
      }
      set macro_x 0
      set runs 0
      for {set first 0} {$first < [llength $sorted]} {incr first $sram_macro_pins} {
        set chunk [lrange $sorted $first [expr {$first + $sram_macro_pins - 1}]]
        lassign [fanout_buffer $macro_buffer $macro_net] run_inst run_net
        set chunk_x 0
        foreach entry $chunk {
          lassign $entry x iterm
          incr chunk_x $x
          $iterm disconnect
          $iterm connect $run_net
        }
        set x [expr {$chunk_x / [llength $chunk]}]
        $run_inst setLocation $x $y
        $run_inst setPlacementStatus PLACED
        incr macro_x $x
        incr runs
      }
      set x [expr {$macro_x / $runs}]
      if {$macro_inst ne ""} {
        $macro_inst setLocation $x $y
        $macro_inst setPlacementStatus PLACED
      }
      incr sum_x $x
      incr count
    }
    $row_inst setLocation [expr {$sum_x / $count}] $y
    $row_inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  if {[string match sram_fanout_* [$inst getName]]} {
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}
puts "place: $buffers buffers on $nets nets that reach SRAMs in more than one macro row"

# Collect the macro rows, lowest first
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set bottoms [lsort -integer [dict keys $macro_rows]]
set mouth [expr {int($channel_mouth * 1000)}]
set mouth_boxes {}
for {set row 1} {$row < [llength $bottoms]} {incr row} {
  set lower [dict get $macro_rows [lindex $bottoms [expr {$row - 1}]]]
  set top [lindex $bottoms $row]
  set bottom [tcl::mathfunc::max {*}[lmap macro $lower {lindex $macro 2}]]
  set west [tcl::mathfunc::min {*}[lmap macro $lower {lindex $macro 0}]]
  set east [tcl::mathfunc::max {*}[lmap macro $lower {lindex $macro 1}]]
  foreach {x1 x2} [list [expr {$west - $mouth}] [expr {$west + $mouth}] [expr {$east - $mouth}] [expr {$east + $mouth}]] {
    lappend mouth_boxes [list $x1 $bottom $x2 $top]
  }
}

# Sort the add side into boxes of the west field. Each add pointer slot shares a box with its
# write slot, whose pointer advance its increment and decrement registers enable. The write map,
# lane and w1 registers select among all 48 write pointers and drive the channels, so they sit
# between the slots and the lowest macro row. The H1 delay line stands in the west strip.
proc add_side_box {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_core\.u_(add_pointer|es_write)\.g_slot\[(\d+)\]\.} $name -> unit slot]} {
    return slot_$slot
  }
  if {[regexp {^u_core\.u_add_pointer\.(h1_delay|u_h1_gate)} $name]} {
    return h1
  }
  if {[regexp {^u_core\.u_es_write\.} $name] && ![regexp {\.g_row\[} $name]} {
    return map
  }
  return ""
}
set members [dict create]
set box_of [dict create]
foreach inst [$block getInsts] {
  set box [add_side_box [$inst getName]]
  if {$box ne ""} {
    dict lappend members $box $inst
    dict set box_of [$inst getName] $box
  }
}

# Let each synthesized gate whose loads all lie in one box join it, a few levels back
for {set pass 0} {$pass < 4} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $box_of [$inst getName]] || ![string match _* [$inst getName]]} {
      continue
    }
    set boxes {}
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        set load_name [[$load getInst] getName]
        if {[dict exists $box_of $load_name]} {
          lappend boxes [dict get $box_of $load_name]
        } else {
          lappend boxes ""
        }
      }
    }
    set boxes [lsort -unique $boxes]
    if {$loads > 0 && [llength $boxes] == 1 && [lindex $boxes 0] ne ""} {
      dict lappend members [lindex $boxes 0] $inst
      dict set box_of [$inst getName] [lindex $boxes 0]
      incr joined
    }
  }
  puts "place: pass $pass joined $joined gates to the add side boxes"
}

# Size each box from its cell area at the field's fill. The field is 320 um wide, with a 20 um
# column at the core edge left free for the add input registers. At 300 um and a fill of 0.60
# the boxes reached 8.6 um below the core (r37).
set field_margin 20.0
set field_width 320.0
set field_fill 0.60
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return $area
}
set core [$block getCoreArea]
set field_west [expr {[$core xMin] + int($field_margin * 1000)}]
set field_east [expr {[$core xMin] + int($field_width * 1000)}]
set field_top [expr {[lindex $bottoms 0] - int($macro_halo * 1000)}]
set strip_east [expr {[tcl::mathfunc::min {*}[lmap macro [dict get $macro_rows [lindex $bottoms 0]] {lindex $macro 0}]] - int($macro_halo * 1000)}]
set boxes [dict create]

# Place the H1 box in the strip beside the lowest macro row
set height [expr {int([cell_area [dict get $members h1]] / $field_fill / (($strip_east - $field_west) / 1000.0) * 1000)}]
dict set boxes h1 [list $field_west $field_top $strip_east [expr {$field_top + $height}]]

# Stack the map box and then the slot pairs down the field
set width_um [expr {($field_east - $field_west) / 1000.0}]
set height [expr {int([cell_area [dict get $members map]] / $field_fill / $width_um * 1000)}]
dict set boxes map [list $field_west [expr {$field_top - $height}] $field_east $field_top]
set top [expr {$field_top - $height}]
set middle [expr {($field_west + $field_east) / 2}]
for {set pair 0} {$pair < 24} {incr pair} {
  set even slot_[expr {2 * $pair}]
  set odd slot_[expr {2 * $pair + 1}]
  set area [expr {max([cell_area [dict get $members $even]], [cell_area [dict get $members $odd]])}]
  set height [expr {int($area / $field_fill / ($width_um / 2.0) * 1000)}]
  dict set boxes $even [list $field_west [expr {$top - $height}] $middle $top]
  dict set boxes $odd [list $middle [expr {$top - $height}] $field_east $top]
  set top [expr {$top - $height}]
}
if {$top < [$core yMin]} {
  error "place: the add side boxes reach [expr {([$core yMin] - $top) / 1000.0}] um below the core"
}
puts "place: west field from [expr {($field_top - [$core yMin]) / 1000.0}] down to [expr {($top - [$core yMin]) / 1000.0}] um"

# Fence each box for global placement
set regions {}
dict for {name box} $boxes {
  set region [odb::dbRegion_create $block add_side_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region add_side_$name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  lappend regions $region
  puts [format "place: box %s, %d cells, %.0f um2 in %.1f by %.1f um" $name [llength [dict get $members $name]] \
    [cell_area [dict get $members $name]] [expr {([lindex $box 2] - [lindex $box 0]) / 1000.0}] \
    [expr {([lindex $box 3] - [lindex $box 1]) / 1000.0}]]
}

# Hold each add input register beside its pad, one row inside the scan-in gate that stitching
# puts at the pad's inner edge. Left free, the placer pulled them up to 1,460 um towards the
# capture logic, off their short branch of the add tree (r27).
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set held {}
set held_nets {}
foreach pad [$block getInsts] {
  if {![[$pad getMaster] isPad] || ![regexp {add_(data|j1|fp|par)} [$pad getName]]} {
    continue
  }
  set pad_pin [$pad findITerm p2c]
  lassign [$pad_pin getAvgXY] found pad_x pad_y
  foreach iterm [[$pad_pin getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set inst [$iterm getInst]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - 10000 - $width)}]
    set y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - 10000)}]
    if {$pad_y > [$core yMax]} {
      set y [expr {$y - $row_height}]
    } else {
      set y [expr {$y - 2 * $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    lappend held_nets [$pad_pin getNet]
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "place: [llength $held] add input registers held beside their pads"

# Keep the wide reset and enable nets from the placer's buffering, which stops on the add reset
# across the fences (RSZ-2008). Design repair buffers them after the fences are lifted.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 200 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend wide_nets $net
  }
}
puts "place: [llength $wide_nets] nets of over 200 pins kept from the placer's buffering"

# Place for timing against the slow corner. The bounded penalty step lets the fenced boxes
# converge, where the stock step diverged (r27).
global_placement -timing_driven -density $place_density -max_phi_coef 1.02

# Lift the fences and free the input registers for legalization
foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach net [concat $held_nets $wide_nets] {
  $net setDoNotTouch 0
}

# Keep the mouths of the channels between the macro rows clear of logic from here on. Global
# routing overflowed there, at both ends of a channel, once the SRAM fan-out buffers joined the
# channels. The blockages follow global placement, because the placer counts them as fixed area
# inside every fence, which left each fence no free area (r27), and an empty fence in their place
# stops the placer at its first step (GPL-0304).
foreach box $mouth_boxes {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
puts "place: soft blockages over the mouths of [expr {[llength $bottoms] - 1}] channels"

# Keep the rows below each macro's keep-out free for the diodes of its inputs, which global
# routing places there. The blockages follow global placement for the reason above.
source flow/sram_diodes.tcl
puts "place: [reserve_sram_diode_rows] macros with $sram_diode_rows rows kept for input diodes"

write_db $out/5_1_global.odb
