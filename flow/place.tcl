# Global placement

source flow/settings.tcl
set out $::env(OUT)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/4_pdn.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Place for timing against the slow corner
global_placement -timing_driven -density $place_density

write_db $out/5_1_global.odb
