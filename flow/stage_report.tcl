# Stage timing report

# Write per-clock setup figures at the slow corner and hold at both corners
proc report_stage {stage} {
  set report $::env(OUT)/reports/${stage}_timing.txt
  set handle [open $report w]
  foreach clock {core_clk add_clk tx_clk line_clk} {
    set paths [find_timing_paths -path_group $clock -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
    }
    set line [format "%-9s WNS %8.3f ns  TNS %10.3f ns  failing %d" $clock $worst $total [llength $paths]]
    puts "$stage: $line"
    puts $handle $line
  }
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set worst 0.0
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set line [format "hold %-4s WNS %8.3f ns  failing %d" $corner $worst [llength $paths]]
    puts "$stage: $line"
    puts $handle $line
  }
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded >> $report
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $report
  report_design_area
}
