# Constraint check of the placed design

source flow/settings.tcl
set out $::env(OUT)
set mode $::env(MODE)
set problems 0

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/5_place.odb
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

proc find_pin {name} {
  return [get_pins -quiet [string map {[ ? ] ?} $name]]
}

# Run the timer's own checks
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [split [sta::redirect_string_end] "\n"]

# Accept the forwarded clock's own port and endpoints bounded by set_max_delay alone, which the
# timer lists as unconstrained because their start has no clock
set forwarded {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend forwarded [get_full_name $source]
    }
  }
}
set section ""
foreach line $findings {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    set section $message
    if {![string match "*unconstrained endpoints*" $message]} {
      puts "FAIL $message"
      incr problems
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match "*unconstrained endpoints*" $section]} {
    if {$name ne ""} {
      puts "     $name"
    }
    continue
  }
  if {$name in $forwarded} {
    puts "accepted: $name is the forwarded clock's port"
    continue
  }
  set pin [find_pin $name]
  set bounded 0
  if {[llength $pin]} {
    foreach path [find_timing_paths -to $pin -path_delay max] {
      if {[$path is_path_delay]} {
        set bounded 1
      }
    }
  }
  if {$bounded} {
    puts "accepted: $name is bounded by set_max_delay"
  } else {
    puts "FAIL unconstrained endpoint $name"
    incr problems
  }
}

# Every path between asynchronous clocks must be covered by an exception. Shift runs all
# clocks from one tester, so its paths between clocks are timed as they are.
if {$mode eq "func"} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture || ($launch in {tx_clk line_clk} && $capture in {tx_clk line_clk})} {
        continue
      }
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set open 0
      foreach path $paths {
        if {![$path is_path_delay]} {
          incr open
          if {$open <= 5} {
            puts "FAIL $launch -> $capture without an exception at [get_full_name [get_property $path endpoint]]"
          }
        }
      }
      puts "crossing $launch -> $capture: [llength $paths] endpoints, $open without an exception"
      incr problems $open
    }
  }
}

# Supply pins left open
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "open supply pins: $open_supplies"
incr problems $open_supplies

report_tns
report_wns
puts "$mode: $problems problems"
if {$problems} {
  exit 1
}
