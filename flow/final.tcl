# Final database and views

source flow/settings.tcl
source flow/corner_spef.tcl
set out $::env(OUT)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/$::env(ECO_DB)

# Rename each cell that shares its name with a net. The netlist writer then declares a wire and
# a cell of one name, which Yosys refuses: the tree stage named the line clock's root buffer and
# delay cell after their output nets, and r42's sign-off stopped on them.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    puts "final: cell $name renamed ${name}_cell, apart from its net"
    incr renamed
  }
}
puts "final: $renamed cells renamed apart from their nets"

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
