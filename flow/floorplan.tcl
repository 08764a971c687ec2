# Floorplan

source flow/settings.tcl
set out $::env(OUT)

# Read views and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $out/1_synth.v
link_design $design_top

# Size the die from the pad ring
set core_low [expr {$io_offset + $io_length + $core_margin}]
set core_high [expr {$die_size - $core_low}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_low $core_low $core_high $core_high]

# Put the tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $out/2_1_floorplan.odb
