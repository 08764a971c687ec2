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

# Detach the core rail pins of all pads, corners and fillers but the core supply pads, so that
# pdngen joins the ring to those ten pads alone. Every pad carries the core rails on TopMetal2,
# and pdngen makes a strap, a TopVia2 array and a port shape to each pad pin on the ring's nets.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in {VDD VSS}} {
      lappend detached $iterm $net
      $iterm disconnect
    }
  }
}
puts "detached [expr {[llength $detached] / 2}] core rail pins of other pads, corners and fillers"

# Build the grid without a warning for each detached pin. Open supply pins are still counted by
# the constraint check after placement.
suppress_message PDN 189
pdngen
unsuppress_message PDN 189

# Attach the detached pins again
foreach {iterm net} $detached {
  $iterm connect $net
}

# Check that every supply net reaches its pads
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/4_pdn.odb
