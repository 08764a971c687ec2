# Final database and views

source flow/settings.tcl
source flow/corner_spef.tcl
set out $::env(OUT)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/$::env(ECO_DB)

# Check the routed database
check_placement -verbose
report_design_area
report_cell_usage

# Write the views before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/final.spef
write_corner_spefs $out/final.spef
