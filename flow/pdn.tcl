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

# Core ring and grid on the two thick top metals. The ring is joined only to the pads with a
# TopMetal2 supply pin, which are the five VDD and five VSS pads; every other pad carries the
# core rails on lower metals only.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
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

# Every pad carries the core rails on TopMetal2, so pdngen joins the ring to all of them.
# Remove the straps that land on any other pad, corner or filler, so that the core supply enters
# only at the ten core supply pads.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isPad] || $master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set pad [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box xMax] <= [$pad xMin] || [$box xMin] >= [$pad xMax]
            || [$box yMax] <= [$pad yMin] || [$box yMin] >= [$pad yMax]} {
          continue
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "removed $removed straps to pads that are not core supply pads"

# Check that every supply net reaches its pads
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/4_pdn.odb
