# ECO 1 detailed routing

# The flow's routing step (flow/eco_route.tcl) with a bound on the router's iterations and a
# reroute of the nets that it leaves in violation. It writes ${stage}_droute.odb, and
# eco/eco1_antenna.tcl repairs its antennas in a run of its own, so that a failure there does not
# lose the route. On r43's database the whole change routed from
# 29,290 violations to 2 Metal2 shorts by the 27th iteration, held there to the 31st, and the
# router then stopped with a segmentation fault, so no database was written.

source flow/settings.tcl
source flow/trunk_stubs.tcl
set out $::env(OUT)
set stage $::env(STAGE)
set eco_route_iterations 30

read_db $out/$::env(SOURCE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The capacities of the ECO's global route (eco/eco1_grt.tcl)
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35

# Read the nets of each violation in a router report. A violation that names no net of the
# database is printed and left to the sign-off's DRC.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report r]
  set nets {}
  set violations 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
      continue
    }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set found 0
    foreach token $sources {
      regsub {^net:} $token {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
        set found 1
      }
    }
    if {!$found} {
      puts "eco1_route: no net of the database in '[string trim $line]' of $report, left as it is"
    }
  }
  close $handle
  return [list $violations [lsort -unique $nets]]
}

set blockages [block_trunk_stubs]
detailed_route -output_drc $out/reports/${stage}_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1

# Take the wires off the nets in violation, route them globally and in detail again, up to three
# times
for {set pass 1} {$pass <= 3} {incr pass} {
  set previous [expr {$pass == 1 ? "$out/reports/${stage}_route_drc.rpt" : "$out/reports/${stage}_route_drc_reroute_[expr {$pass - 1}].rpt"}]
  lassign [violation_nets $previous] violations nets
  if {$violations == 0} {
    break
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco1_route: pass $pass, $violations violations, wires taken off [llength $nets] nets: [lmap net $nets {$net getName}]"
  global_route -congestion_iterations 60
  detailed_route -output_drc $out/reports/${stage}_route_drc_reroute_$pass.rpt -droute_end_iter $eco_route_iterations -verbose 1
}

if {$pass > 3} {
  lassign [violation_nets $out/reports/${stage}_route_drc_reroute_3.rpt] violations nets
  puts "eco1_route: $violations violations left after three reroutes"
}

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $out/${stage}_droute.odb
