# Hand-off views

source flow/settings.tcl
set out $::env(OUT)
set corner $::env(CORNER)
file mkdir $out/views

# Load one corner alone, since with several loaded the fast view takes the slow clock-to-output
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out/final_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name homux_$corner $out/views/homux_$corner.lib

# Write the abstract and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef $out/views/homux.lef
  write_sdc -no_timestamp $out/views/homux.sdc
  file copy -force $out/final.v $out/views/homux.v
  file copy -force $out/final.spef $out/views/homux.spef
}
