# Parasitics of a routed database

source flow/settings.tcl
source flow/corner_spef.tcl
set out $::env(OUT)

# Nothing is written back to the database, because extraction drops the router's patches
read_db $out/$::env(SOURCE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/$::env(SPEF)
write_corner_spefs $out/$::env(SPEF)
