# Parasitics of the ECO route, in a session of its own
# extract_parasitics drops the router's patches from the database in memory,
# so the database is written by the timing stage, which does not extract.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
foreach lib $::lib_files(slow) {
  read_liberty $lib
}
set eco_dir $::project_dir/build/eco
read_db $eco_dir/2_route.odb
source $::rc_tcl

set rcx_rules $::platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/2_route.spef
