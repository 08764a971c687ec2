# Synthesis

yosys -import
source flow/settings.tcl
set out $::env(OUT)
set rtl_files $::env(RTL_FILES)

# Read kit cells, pads and the SRAM as black boxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# Read the RTL
read_slang --top $design_top --compat=vcs --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Elaborate and map to generic gates, module by module
synth -top $design_top -noabc

# Name every flop after the register bit it drives inside its own module, then flatten, so
# that each name carries the path of the module that owns the register
splitnets
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -purge

# Name each synchronizer's second stage after its first. The net it drives often keeps the
# name of the parent's wire, and the scan stitch and the crossing check look for both stages.
foreach first [split [string trim [tee -q -s result.string select -list t:*DFF* c:*stage1_q*_reg %i]] "\n"] {
  set name [string range $first [expr {[string first / $first] + 1}] end]
  set pattern [string map {[ ? ] ?} $name]
  set second [string trim [tee -q -s result.string select -list c:$pattern %co2:+\[Q,D\] t:*DFF* %i c:$pattern %d]]
  set second [string range $second [expr {[string first / $second] + 1}] end]
  set target [string map {stage1_q stage2_q} $name]
  if {$second ne $target} {
    yosys cd $design_top
    yosys rename $second $target
    yosys cd ..
  }
}

# Map flops and logic to the slow corner
set cell_lib [lindex $slow_libs 0]
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

# Give ABC a driver and a load to size against
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# Map for delay with sizing, which beats the default script on this kit. Buffering is left
# to repair_design, because ABC's buffer trees double the cell count.
abc -liberty $cell_lib {*}$dont_use -constr $constraint_file -D $synth_period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Check and report
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
