# Routed timing, one mode and corner per session

source flow/settings.tcl
set out $::env(OUT)
set mode $::env(MODE)
set corner $::env(CORNER)

# Load one corner alone, because a forwarded clock takes its latency from the wrong corner
# when two are loaded
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out/final_$corner.spef

# Report each clock's worst setup and hold
set report $out/reports/final_${mode}_${corner}.txt
set handle [open $report w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
    }
    set line [format "%-5s %-6s %-5s %-9s WNS %8.3f ns  TNS %10.3f ns  failing %d" \
      $mode $corner $check $clock $worst $total [llength $paths]]
    puts $line
    puts $handle $line
  }
}
close $handle
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_${mode}_${corner}_electrical.txt
