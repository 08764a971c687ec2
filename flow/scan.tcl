# Scan flop replacement

source flow/settings.tcl
set out $::env(OUT)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/2_floorplan.odb

# Swap every flop for its scan twin; this must come before the power grid, after which scan_replace crashes
scan_replace

# Connect every scan enable to the scan_en pad
set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  $enable connect $scan_enable
  incr flops
}
puts "scan enable reaches $flops flops"

write_db $out/3_scan.odb
