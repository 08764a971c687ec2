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

# Keep the mouths of the channels between the macro rows clear of logic. Global routing
# overflowed there, at both ends of a channel, once the SRAM fan-out buffers joined the channels.
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set bottoms [lsort -integer [dict keys $macro_rows]]
set mouth [expr {int($channel_mouth * 1000)}]
for {set row 1} {$row < [llength $bottoms]} {incr row} {
  set lower [dict get $macro_rows [lindex $bottoms [expr {$row - 1}]]]
  set top [lindex $bottoms $row]
  set bottom [tcl::mathfunc::max {*}[lmap macro $lower {lindex $macro 2}]]
  set west [tcl::mathfunc::min {*}[lmap macro $lower {lindex $macro 0}]]
  set east [tcl::mathfunc::max {*}[lmap macro $lower {lindex $macro 1}]]
  foreach {x1 x2} [list [expr {$west - $mouth}] [expr {$west + $mouth}] [expr {$east - $mouth}] [expr {$east + $mouth}]] {
    [odb::dbBlockage_create $block $x1 $bottom $x2 $top] setSoft
  }
}
puts "place: soft blockages over the mouths of [expr {[llength $bottoms] - 1}] channels"

# Place for timing against the slow corner
global_placement -timing_driven -density $place_density

write_db $out/5_1_global.odb
