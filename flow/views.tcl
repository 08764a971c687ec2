# Hand-off views

source flow/settings.tcl
set out $::env(OUT)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
file mkdir $out/views

# Load one corner alone, since with several loaded the fast view takes the slow clock-to-output
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints of a test mode alone
if {$mode ne "func"} {
  write_sdc -no_timestamp $out/views/homux_$mode.sdc
  exit
}

# Write the timing model and parasitics of this corner
set spef [expr {$corner eq "typ" ? "$out/final.spef" : "$out/final_$corner.spef"}]
read_spef $spef
write_timing_model -library_name homux_$corner $out/views/homux_$corner.lib
file copy -force $spef $out/views/homux_$corner.spef

# Write the abstract, netlist and functional constraints once
if {$corner eq "slow"} {
  write_abstract_lef $out/views/homux.lef
  write_sdc -no_timestamp $out/views/homux_func.sdc
  file copy -force $out/final.v $out/views/homux.v
}
