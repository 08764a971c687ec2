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

# Fence the add pointer interpreter into the west strip beside the add pads, in one box for each
# slot and one for the shared logic. Fenced as one unit, each slot's 26 registers still spread
# over about 400 um, and its gated clock subtree with them.
set block [ord::get_db_block]
set core [$block getCoreArea]
array set group {}
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $west_strip_cells $name]} {
    continue
  }
  if {[regexp {g_slot\\?\[(\d+)\\?\]} $name -> slot]} {
    set group($name) slot_$slot
  } else {
    set group($name) shared
  }
  lappend queue $inst
}
set registers [llength $queue]

# Add the gates that feed one group alone. Synthesis keeps the unit's name on registers only.
for {set next 0} {$next < [llength $queue]} {incr next} {
  set label $group([[lindex $queue $next] getName])
  foreach iterm [[lindex $queue $next] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach source [$net getITerms] {
      set candidate [$source getInst]
      if {![$source isOutputSignal] || [info exists group([$candidate getName])]
          || [string match u_core.* [$candidate getName]] || [[$candidate getMaster] getType] ne "CORE"} {
        continue
      }
      set inside 1
      foreach output [$candidate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set load_name [[$load getInst] getName]
          if {$load ne $output && !([info exists group($load_name)] && $group($load_name) eq $label)} {
            set inside 0
          }
        }
      }
      if {$inside} {
        set group([$candidate getName]) $label
        lappend queue $candidate
      }
    }
  }
}

# Add the gates that feed the unit alone, each to the box of most of its loads. Left out, about
# 2,000 of them were placed at the mouths of the channels beside the strip.
for {set next 0} {$next < [llength $queue]} {incr next} {
  foreach iterm [[lindex $queue $next] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach source [$net getITerms] {
      set candidate [$source getInst]
      if {![$source isOutputSignal] || [info exists group([$candidate getName])]
          || [string match u_core.* [$candidate getName]] || [[$candidate getMaster] getType] ne "CORE"} {
        continue
      }
      set counts [dict create]
      set inside 1
      foreach output [$candidate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set load_name [[$load getInst] getName]
          if {$load eq $output} {
            continue
          } elseif {[info exists group($load_name)]} {
            dict incr counts $group($load_name)
          } else {
            set inside 0
          }
        }
      }
      if {!$inside || [dict size $counts] == 0} {
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
      set group([$candidate getName]) $best
      lappend queue $candidate
    }
  }
}

# Stack the boxes down the strip from its top, each sized for the fence density
array set area {}
foreach inst $queue {
  set label $group([$inst getName])
  set master [$inst getMaster]
  set area($label) [expr {[info exists area($label)] ? $area($label) : 0.0}]
  set area($label) [expr {$area($label) + [$master getWidth] * [$master getHeight] / 1e6}]
}
set labels [concat shared [lsort -dictionary [lsearch -all -inline [array names area] slot_*]]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {int($west_strip_width * 1000)}]
set top [$core yMax]
array set fence {}
foreach label $labels {
  set height [expr {int(ceil($area($label) * 1e6 / $west_strip_density / $width / $row_height)) * $row_height}]
  set region [odb::dbRegion_create $block west_strip_$label]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {$top - $height}] [expr {[$core xMin] + $width}] $top
  set fence($label) [odb::dbGroup_create $region west_strip_$label]
  set top [expr {$top - $height}]
}
foreach inst $queue {
  $fence($group([$inst getName])) addInst $inst
}
puts [format "place: %d add pointer cells, %d of them named, fenced in %d boxes down to %.0f um" \
  [llength $queue] $registers [llength $labels] [expr {($top - [$core yMin]) / 1000.0}]]

# Give each net that reaches SRAMs in more than one macro row a buffer per row and a buffer per
# eight pins of a macro. The BIST controls fan out to all twelve macros, over about 1.7 by 0.8 mm,
# and a single driver's slew then broke the SRAM inputs' limit once routed.
set row_buffer [[ord::get_db] findMaster $sram_row_buffer]
set macro_buffer [[ord::get_db] findMaster $sram_macro_buffer]
set buffers 0
set nets 0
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
    dict lappend rows [[$macro getBBox] yMin] [$macro getName] $iterm
  }
  if {[dict size $rows] < 2} {
    continue
  }
  incr nets

  # Give each row a buffer, and each run of pins on a macro a buffer below it
  dict for {row macros} $rows {
    set row_inst [odb::dbInst_create $block $row_buffer sram_fanout_$buffers]
    set row_net [odb::dbNet_create $block sram_fanout_net_$buffers]
    incr buffers
    [$row_inst findITerm A] connect $net
    [$row_inst findITerm X] connect $row_net
    set sum_x 0
    set count 0
    foreach macro_name [lsort -unique [dict keys $macros]] {
      set macro_pins [dict get $macros $macro_name]
      for {set first 0} {$first < [llength $macro_pins]} {incr first $sram_macro_pins} {
        set chunk [lrange $macro_pins $first [expr {$first + $sram_macro_pins - 1}]]
        set macro_inst [odb::dbInst_create $block $macro_buffer sram_fanout_$buffers]
        set macro_net [odb::dbNet_create $block sram_fanout_net_$buffers]
        incr buffers
        [$macro_inst findITerm A] connect $row_net
        [$macro_inst findITerm X] connect $macro_net
        set chunk_x 0
        foreach iterm $chunk {
          lassign [$iterm getAvgXY] found x y
          incr chunk_x $x
          $iterm disconnect
          $iterm connect $macro_net
        }
        set x [expr {$chunk_x / [llength $chunk]}]
        set y [expr {$row - int(2 * $macro_halo * 1000)}]
        $macro_inst setLocation $x $y
        $macro_inst setPlacementStatus PLACED
        incr sum_x $x
        incr count
      }
    }
    $row_inst setLocation [expr {$sum_x / $count}] [expr {$row - int(2 * $macro_halo * 1000)}]
    $row_inst setPlacementStatus PLACED
  }
}
puts "place: $buffers buffers on $nets nets that reach SRAMs in more than one macro row"

# Place for timing against the slow corner
# Keep the placer's own buffering off the reset and enable nets. With the fences, it stopped on
# the add reset's 2,787 loads (RSZ-2008), and repair_design buffers those nets after placement.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > $place_fanout_limit} {
    lappend wide_nets [$net getName]
  }
}
set_dont_touch [get_nets $wide_nets]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets $wide_nets]

# Lift the fences, so that the buffers of later repairs can be placed among the fenced cells
foreach region [$block getRegions] {
  foreach member [$region getGroups] {
    odb::dbGroup_destroy $member
  }
  odb::dbRegion_destroy $region
}

write_db $out/5_1_global.odb
