# Antenna diodes beside the SRAM inputs
#
# The kit's antenna rule, read strictly, counts a diode only from the metal that joins it to the
# gate. An SRAM input's own wiring inside the macro takes up to 41% of the cumulative limit (the
# macro abstract's ANTENNAMAXAREACAR of 82.4 against 200). With each diode put two keep-outs below
# its pin and left to the legalizer, the router's antenna check passed every net, while one address
# input measured 229 against 200 on Metal3 in the layout (r53).
#
# Placement therefore keeps sram_diode_rows rows clear directly below each macro's keep-out, and
# global routing puts each driven input's diode in those rows under its pin, or a few um aside
# where pins crowd, so that a short drop from the pin reaches it.

# The reserved rows below each SRAM: a list of {macro box rows}, with box the blocked area and rows
# the rows from the macro downwards, each as {y1 y2 x1 x2 orientation}
proc sram_diode_area {} {
  set block [ord::get_db_block]
  set halo [expr {int($::macro_halo * 1000)}]
  set result {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set macro [$inst getBBox]
    set limit [expr {[$macro yMin] - $halo}]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $limit && [$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]} {
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
      }
    }
    set rows [lrange [lsort -unique -integer -decreasing -index 1 $rows] 0 [expr {$::sram_diode_rows - 1}]]
    if {[llength $rows] < $::sram_diode_rows} {
      error "sram_diodes: [$inst getName] has [llength $rows] rows below its keep-out, not $::sram_diode_rows"
    }
    set x1 [expr {[$macro xMin] - $halo}]
    set x2 [expr {[$macro xMax] + $halo}]
    foreach row $rows {
      set x1 [expr {max($x1, [lindex $row 2])}]
      set x2 [expr {min($x2, [lindex $row 3])}]
    }
    set box [list $x1 [lindex $rows end 0] $x2 [lindex $rows 0 1]]
    lappend result [list $inst $box $rows]
  }
  return $result
}

# Keep the reserved rows free of logic, with a hard blockage over each macro's rows
proc reserve_sram_diode_rows {} {
  set block [ord::get_db_block]
  set count 0
  foreach entry [sram_diode_area] {
    odb::dbBlockage_create $block {*}[lindex $entry 1]
    incr count
  }
  return $count
}

# Place the cells of one row, each at or as near as it can to its target x, in order and without
# overlap, between x1 and x2 on a grid of the given step from the row's origin. Returns the x of
# each cell in the order given. Overlapping cells form clusters at the mean of their targets.
proc pack_row {targets width x1 x2 origin step} {
  set clusters {}
  foreach target $targets {
    set cluster [list [expr {double($target)}] 1 $target]
    while {1} {
      lassign $cluster sum count
      set start [expr {min(max($sum / $count, $x1), $x2 - $count * $width)}]
      if {![llength $clusters]} {
        break
      }
      lassign [lindex $clusters end] previous_sum previous_count
      set previous_start [expr {min(max($previous_sum / $previous_count, $x1), $x2 - $previous_count * $width)}]
      if {$previous_start + $previous_count * $width <= $start} {
        break
      }
      # Merge with the cluster before: the members keep their order, so each target counts
      # less the offset of its place in the cluster
      set merged_sum [expr {$previous_sum + $sum - $count * $previous_count * $width}]
      set cluster [list $merged_sum [expr {$previous_count + $count}]]
      set clusters [lrange $clusters 0 end-1]
    }
    lappend clusters [lrange $cluster 0 1]
  }
  set places {}
  foreach cluster $clusters {
    lassign $cluster sum count
    set start [expr {min(max($sum / $count, $x1), $x2 - $count * $width)}]
    set start [expr {$origin + int(ceil(($start - $origin) / double($step))) * $step}]
    if {$start + $count * $width > $x2} {
      set start [expr {$start - $step}]
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend places [expr {$start + $index * $width}]
    }
  }
  return $places
}

# Free the reserved rows and put a diode on each driven SRAM input, under its pin. Returns the
# number of diodes.
proc place_sram_diodes {} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $::antenna_diode]
  set width [$diode_master getWidth]
  set step [[$diode_master getSite] getWidth]
  # The x of the diode's pin from its origin
  set pin_box [[lindex [[$diode_master findMTerm A] getMPins] 0] getBBox]
  set pin_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  set areas [sram_diode_area]
  set boxes [lmap entry $areas {lindex $entry 1}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[lsearch -exact $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
      odb::dbBlockage_destroy $blockage
    }
  }

  set diodes 0
  foreach entry $areas {
    lassign $entry inst box rows
    lassign $box x1 y1 x2 y2
    # The driven inputs, west to east
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lassign [$iterm getAvgXY] found x y
        lappend inputs [list $x $iterm]
      }
    }
    set inputs [lsort -integer -index 0 $inputs]

    # Deal the inputs to the rows in turn, and pack each row
    set row_count [llength $rows]
    for {set row_index 0} {$row_index < $row_count} {incr row_index} {
      set members {}
      for {set index $row_index} {$index < [llength $inputs]} {incr index $row_count} {
        lappend members [lindex $inputs $index]
      }
      set targets [lmap member $members {expr {[lindex $member 0] - $pin_offset}}]
      set row [lindex $rows $row_index]
      set places [pack_row $targets $width $x1 $x2 [lindex $row 2] $step]
      foreach member $members x $places {
        set iterm [lindex $member 1]
        set net [$iterm getNet]
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $held
        $diode setLocation $x [lindex $row 0]
        $diode setOrient [lindex $row 4]
        $diode setPlacementStatus PLACED
        incr diodes
      }
    }
  }
  return $diodes
}
