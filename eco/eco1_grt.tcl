# ECO 1 global route

source flow/settings.tcl
set out $::env(OUT)

read_db $out/$::env(SOURCE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the ECO's nets globally with more room on Metal2 and Metal3 than the flow gives. The
# incremental route of these nets had not finished after 25 minutes. A whole route with the flow's
# adjustments left a few routing cells over by one track in the channel below lane 2, at x 1,600 to
# 1,850 um, and the detailed router refused its guides (DRT-0352). With Metal3 at 0.45
# it still overflowed after 40 extra iterations. The nets that kept their wires are not routed here.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35
global_route -congestion_report_file $out/reports/eco1_congestion.rpt -congestion_iterations 60 -verbose

write_db $out/$::env(TARGET_DB)
