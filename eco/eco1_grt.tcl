# ECO 1 global route

source flow/settings.tcl
set out $::env(OUT)

read_db $out/$::env(SOURCE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route every net globally afresh, with a little more Metal3 than the flow's route gives. The
# incremental route of the ECO's nets had not finished after 25 minutes, and a whole route with the
# flow's adjustments left eight Metal3 cells over by one track in the east of the lane 2 channel,
# which the detailed router refused (DRT-0352). The detailed router keeps every existing wire.
set_global_routing_layer_adjustment Metal3 0.45
global_route -congestion_report_file $out/reports/eco1_congestion.rpt -congestion_iterations 150 -verbose

write_db $out/$::env(TARGET_DB)
