# Clock trunk pin stubs

# Block the Metal3 stub of each clock pad's pin, take the trunk's wire off, and return the
# blockages. The wide trunk wire took the 0.5 x 0.29 um Metal3 stub of the input pad's pin,
# which the pad's layout does not join to its Metal2 pin, and sign-off's LVS found each trunk
# in two pieces.
proc block_trunk_stubs {} {
  set block [ord::get_db_block]
  set stub_layer [[ord::get_db_tech] findLayer Metal3]
  set blockages {}
  foreach clock $::trunk_clocks {
    set pin [[$block findInst u_pad_$clock] findITerm p2c]
    set net [$pin getNet]
    set transform [[$pin getInst] getTransform]
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $stub_layer} {
          continue
        }
        set corners {}
        foreach point [list [odb::new_Point [$box xMin] [$box yMin]] [odb::new_Point [$box xMax] [$box yMax]]] {
          $transform apply $point
          lappend corners [$point x] [$point y]
        }
        lassign $corners x1 y1 x2 y2
        set margin 500
        lappend blockages [odb::dbObstruction_create $block $stub_layer \
          [expr {min($x1, $x2) - $margin}] [expr {min($y1, $y2) - $margin}] \
          [expr {max($x1, $x2) + $margin}] [expr {max($y1, $y2) + $margin}]]
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "trunk stubs: [$net getName] to be routed again, Metal3 pin stub blocked"
  }
  return $blockages
}

# Remove the stub blockages that an earlier session left in the database
proc unblock_trunk_stubs {} {
  set block [ord::get_db_block]
  set removed 0
  foreach clock $::trunk_clocks {
    set pad_box [[$block findInst u_pad_$clock] getBBox]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "Metal3" && [$box xMin] >= [$pad_box xMin] - 1000
          && [$box xMax] <= [$pad_box xMax] + 1000 && [$box yMin] >= [$pad_box yMin] - 1000
          && [$box yMax] <= [$pad_box yMax] + 1000} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
  }
  return $removed
}
