# Power grid

source flow/settings.tcl
set out $::env(OUT)

read_db $out/3_scan.odb

# Supply nets of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and grid on the two thick top metals
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset
# End the rails at the core edge. Rails joined to the ring carried current from the ring to the
# last strap beside the east and west pads, up to 0.14 mA on one rail.
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 straps across each SRAM's Metal4 supply pins, joined up to TopMetal1
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Ring-to-pad straps
# Join each core supply pad to its own net's ring side with a strap of its own, because pdngen
# draws its pad straps on TopMetal2 alone and stops them 2 um short of a ring side on that layer,
# which left the north and south pads unjoined. A strap that must pass the other net's TopMetal2
# ring side runs below it on TopMetal1, and a strap meets a rail or ring side on its own layer
# without a via.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set strap_target [expr {round($pad_strap_width * $units)}]

# Return the span of a box along or across the strap
proc span {box horizontal along} {
  if {$horizontal == $along} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list [$box yMin] [$box yMax]]
}

# Find the widest stretch of a window that no blocked interval touches
proc widest_gap {low high blocked} {
  set best [list $low $low]
  set start $low
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval from to
    set end [expr {min($from, $high)}]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  return $best
}

# Make a TopVia2 array that fills a rectangle, or find the one made before. The kit's viagen67
# rule asks for 0.5 um of enclosure on both metals.
proc via_array {block tech width height} {
  set name "pad_strap_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set cut_layer [$tech findLayer TopVia2]
  set cut [$cut_layer getWidth]
  set spacing [$cut_layer getSpacing]
  set enclosure [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set columns [expr {($width - 2 * $enclosure - $cut) / ($cut + $spacing) + 1}]
  set rows [expr {($height - 2 * $enclosure - $cut) / ($cut + $spacing) + 1}]
  set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * $spacing) / 2}]
  set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * $spacing) / 2}]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer $cut_layer
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  $via setViaParams $params
  return $via
}

# Collect the ring sides and the other top-metal shapes of both supply nets
set rings {}
set obstacles {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
        continue
      }
      if {[$box getWireShapeType] eq "RING"} {
        lappend rings [list $name $box]
      } else {
        lappend obstacles $box
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set iterm [$inst findITerm [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]]
  set net [$iterm getNet]
  set pad [$inst getBBox]

  # Find the pad's edge, and whether the core lies towards higher coordinates
  set horizontal [expr {[$pad xMax] <= [$core xMin] || [$pad xMin] >= [$core xMax]}]
  set inward [expr {[$pad xMax] <= [$core xMin] || [$pad yMax] <= [$core yMin] ? 1 : -1}]
  lassign [span $pad $horizontal 0] pad_low pad_high
  lassign [span $pad $horizontal 1] pad_start pad_end
  set pad_face [expr {$inward > 0 ? $pad_end : $pad_start}]

  # Find the nearest ring side of each net that runs along the pad
  set sides {}
  foreach ring $rings {
    lassign $ring name box
    lassign [span $box $horizontal 0] low high
    lassign [span $box $horizontal 1] start end
    set distance [expr {$inward > 0 ? $start - $pad_face : $pad_face - $end}]
    if {$low > $pad_low || $high < $pad_high || $distance < 0} {
      continue
    }
    if {![dict exists $sides $name] || $distance < [lindex [dict get $sides $name] 0]} {
      dict set sides $name [list $distance $box]
    }
  }
  set own [$net getName]
  set other [expr {$own eq "VDD" ? "VSS" : "VDD"}]
  lassign [dict get $sides $own] own_distance own_side
  lassign [dict get $sides $other] other_distance other_side

  # Pass below the other net's ring side on TopMetal1 where it lies in the way on TopMetal2
  set layer [$tech findLayer TopMetal2]
  if {$other_distance < $own_distance && [[$other_side getTechLayer] getName] eq "TopMetal2"} {
    set layer [$tech findLayer TopMetal1]
  }

  # Land on the pad's own pin in the half of the pad nearest the core, on the strap layer if
  # the pin has a shape there. The VDD pad's TopMetal2 pin sits over its own TopVia2 array, which
  # a second array would collide with.
  set pad_middle [expr {($pad_start + $pad_end) / 2}]
  set rail ""
  foreach geometry [$iterm getGeometries] {
    lassign $geometry shape_layer shape
    lassign [span $shape $horizontal 1] start end
    set inner [expr {$inward > 0 ? $end > $pad_middle : $start < $pad_middle}]
    if {[$shape_layer getName] ni {TopMetal1 TopMetal2} || !$inner} {
      continue
    }
    if {$rail eq "" || $shape_layer eq $layer} {
      set rail [list $shape_layer $shape]
    }
  }
  lassign $rail rail_layer rail_shape

  # Run from the rail's outer edge to the ring side's inner edge
  lassign [span $rail_shape $horizontal 1] rail_start rail_end
  lassign [span $own_side $horizontal 1] side_start side_end
  set from [expr {$inward > 0 ? $rail_start : $side_start}]
  set to [expr {$inward > 0 ? $side_end : $rail_end}]

  # Centre the strap in the widest stretch of the rail clear of every other shape on its layer
  set clearance [$layer getSpacing]
  lassign [span $rail_shape $horizontal 0] low high
  set low [expr {max($low, $pad_low + $clearance)}]
  set high [expr {min($high, $pad_high - $clearance)}]
  set blocked {}
  foreach box $obstacles {
    lassign [span $box $horizontal 1] start end
    if {[$box getTechLayer] ne $layer || $end <= $from || $start >= $to} {
      continue
    }
    lassign [span $box $horizontal 0] start end
    lappend blocked [list [expr {$start - $clearance}] [expr {$end + $clearance}]]
  }
  lassign [widest_gap $low $high $blocked] gap_low gap_high
  if {$gap_high - $gap_low < $strap_target} {
    error "pdn: [$inst getName] has [expr {($gap_high - $gap_low) / double($units)}] um free for its strap"
  }
  set across_low [expr {($gap_low + $gap_high - $strap_target) / 2}]
  set across_high [expr {$across_low + $strap_target}]

  # Draw the strap, with a TopVia2 array wherever it meets the rail or ring side on the other layer
  if {$horizontal} {
    set box [list $from $across_low $to $across_high]
  } else {
    set box [list $across_low $from $across_high $to]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}$box STRIPE
  set middle [expr {($across_low + $across_high) / 2}]
  set vias 0
  foreach target [list $rail_shape $own_side] target_layer [list $rail_layer [$own_side getTechLayer]] {
    if {$target_layer eq $layer} {
      continue
    }
    lassign [span $target $horizontal 1] start end
    if {$horizontal} {
      set via [via_array $block $tech [expr {$end - $start}] $strap_target]
      odb::dbSBox_create $swire $via [expr {($start + $end) / 2}] $middle STRIPE
    } else {
      set via [via_array $block $tech $strap_target [expr {$end - $start}]]
      odb::dbSBox_create $swire $via $middle [expr {($start + $end) / 2}] STRIPE
    }
    incr vias
  }

  # Add the strap to the supply pins, as pdngen does for the rest of the top-metal grid
  set pin [odb::dbBPin_create [$block findBTerm $own]]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
  puts "pad strap: [$inst getName] $own on [$layer getName] with $vias TopVia2 arrays"
}

# Check that every supply net reaches its pads
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/4_pdn.odb
