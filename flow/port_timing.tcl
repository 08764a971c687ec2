# Port timing margins

source flow/settings.tcl
set out $::env(OUT)
set corner $::env(CORNER)

# Load one corner alone, because the forwarded line clock takes its latency from the wrong
# corner when two are loaded
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set source [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "final.odb"}]
read_db $out/$source
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the corner's extracted parasitics for the final database, and estimate them on an
# earlier stage's routes or placement
if {$source eq "final.odb"} {
  read_spef $out/final_$corner.spef
} elseif {[grt::have_routes]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Report the worst setup and hold margin of each bus at its pads. The SPI output has a
# maximum delay alone.
set name port_timing_$corner.txt
if {$source ne "final.odb"} {
  set name port_timing_[file rootname $source]_$corner.txt
}
set report [open $out/reports/$name w]
foreach {bus direction patterns checks} {
  add input {add_data* add_j1 add_fp add_par} {setup max hold min}
  line output {line_data* line_fp} {setup max hold min}
  spi output {spi_miso} {setup max}
} {
  set ports [get_ports $patterns]
  foreach {check delay} $checks {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts "port_timing: no $check path for the $bus bus"
      exit 1
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set pin [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
      }
    }
    set line [format "func %-4s %-5s %-4s bus %-6s %4d paths  worst %7.3f ns  %s -> %s" \
      $corner $check $bus $direction [llength $paths] $worst $start $pin]
    puts $line
    puts $report $line
  }
}
close $report
