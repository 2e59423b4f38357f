# Parasitics of the routed database, in a session of its own
# extract_parasitics drops the router's patches from the database in memory,
# so the ECO stage reads this SPEF and writes its database from a session
# that has not extracted.
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
# The layer resistances below are set in the Liberty's units.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::build_dir/9_route.odb
source $::rc_tcl

# The kit has one set of extraction rules, so both corners read the same SPEF.
set rcx_rules $::platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $::build_dir/9_route.spef
