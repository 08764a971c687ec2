# Clock-pin slew at the typical corner

# The typical corner is loaded alone, as the sign-off loads it. Each clock net whose worst
# register or macro clock pin slews past the target is written with its driver, for the repair
# rounds to strengthen.

source flow/settings.tcl
set out $::env(OUT)
set target $clock_pin_slew
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $out/$::env(SOURCE_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $out/$::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
}

# Judge the registers' and macros' clock pins, as the sign-off does
set handle [open $::env(LIST) w]
set pins 0
set over 0
set worst 0.0
array set net_worst {}
array set net_over {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr pins
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $target} {
    continue
  }
  incr over
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![info exists net_worst($net)]} {
    set net_worst($net) 0.0
    set net_over($net) 0
  }
  set net_worst($net) [expr {max($net_worst($net), $slew)}]
  incr net_over($net)
}
foreach net [lsort [array names net_worst]] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock_slew_typ: clock net $net has no single driving pin"
  }
  set inst [get_cells -of_objects $driver]
  puts $handle [format "%s %s %s %.4f %d" [[sta::sta_to_db_net [get_nets $net]] getName] [[sta::sta_to_db_inst $inst] getName] \
    [get_property $inst ref_name] $net_worst($net) $net_over($net)]
}
close $handle
puts [format "clock_slew_typ: %d clock pins, worst %.1f ps, %d over %.0f ps" $pins [expr {$worst * 1000}] $over [expr {$target * 1000}]]
