# ECO 1 antenna repair and fill, on the database of eco/eco1_route.tcl

# The global router's repair_antennas stopped with a segmentation fault in its diode placement
# (RepairAntennas::setDiodeLoc in dbInst::getBBox) on r46's changed database, with the start's
# fill cells in the rows and again with them taken out (runs/eco1_layout_r46.rst). This script
# places the diodes itself: one sg13g2_antennanp at each gate pin that check_antennas reports,
# put at the gate's cell and legalized with every other cell locked, its net's wires taken off
# and the net routed again, globally and in detail, up to three rounds.
#
# With DIODES_ONLY set it places one round of diodes and routes their nets globally, into
# TARGET_DB, for eco/eco1_route.tcl to route in detail with the timing repair's nets. A trial
# that kept the nets' wires and left the router to join the diodes routed to 16 violations with
# all 61 net violations still there, so the nets are routed again.

source flow/settings.tcl
source flow/trunk_stubs.tcl
set out $::env(OUT)
set stage $::env(STAGE)
set eco_route_iterations 30

set diodes_only [info exists ::env(DIODES_ONLY)]
set source [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "${stage}_droute.odb"}]
read_db $out/$source
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The capacities of the ECO's global route (eco/eco1_grt.tcl)
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35
remove_fillers
set blockages [expr {$diodes_only ? {} : [block_trunk_stubs]}]

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
if {$diode_master eq "NULL"} {
  error "eco1_antenna: no master $antenna_diode"
}

# Read the gate pins in violation from a check_antennas report: each "Net:" line, then its
# "Pin:" lines, each followed by the layers of that pin, of which one or more may say VIOLATED. A pin
# line that names no instance pin of the database fails the step.
proc find_named {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\\ ""} $name]]
  }
  return $object
}

proc violated_pins {report} {
  set block [ord::get_db_block]
  set handle [open $report r]
  set pins {}
  set net ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [find_named Net $name]
      if {$net eq "NULL"} {
        error "eco1_antenna: no net '$name' of $report in the database"
      }
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name mterm]} {
      set inst [find_named Inst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $mterm] eq "NULL"} {
        error "eco1_antenna: no pin '$inst_name/$mterm' of $report in the database"
      }
      set pin [list $net $inst]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        error "eco1_antenna: a violation of $report before any pin: $line"
      }
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

set diodes 0
set rounds [expr {$diodes_only ? 1 : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [check_antennas -report_file $out/reports/${stage}_antenna_$round.txt]
  if {$violations == 0} {
    break
  }
  set pins [violated_pins $out/reports/${stage}_antenna_$round.txt]
  if {[llength $pins] == 0} {
    error "eco1_antenna: $violations net violations but no pin read from the report"
  }
  global_route -start_incremental

  # A diode at each gate in violation, on the gate's own place
  set new {}
  set nets {}
  foreach pin $pins {
    lassign $pin net gate
    incr diodes
    set diode [odb::dbInst_create $block $diode_master "${stage}_antenna_[expr {$diodes_only ? "pre" : $round}]_$diodes"]
    if {$diode eq "NULL"} {
      error "eco1_antenna: could not make diode $diodes"
    }
    lassign [$gate getLocation] x y
    $diode setOrient [$gate getOrient]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend new $diode
    lappend nets $net
  }

  # Legalize the diodes alone, with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Route each net with a new diode again
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco1_antenna: round $round, $violations net violations, [llength $pins] diodes placed, [llength $nets] nets routed again"
  global_route -end_incremental
  global_connect
  if {$diodes_only} {
    write_db $out/$::env(TARGET_DB)
    exit
  }
  detailed_route -output_drc $out/reports/${stage}_route_drc_$round.rpt -droute_end_iter $eco_route_iterations -verbose 1
}
if {$diodes_only} {
  puts "eco1_antenna: no net violations"
  write_db $out/$::env(TARGET_DB)
  exit
}
set left [check_antennas -report_file $out/reports/${stage}_antenna.txt]
puts "eco1_antenna: $diodes diodes placed, $left net violations left"
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Close the rows again
filler_placement $fill_cells
global_connect
if {![design_is_routed]} {
  error "eco1_antenna: some nets are not routed"
}
report_design_area
write_db $out/$stage.odb
