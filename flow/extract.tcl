# Parasitics of a routed database, in a session of its own
# extract_parasitics drops the router's patches from the database in memory,
# so the ECO stages read this SPEF and write their databases from sessions
# that have not extracted. EXTRACT_STAGE names the database: 9_route (the
# first route) or 9_eco (the route after the buffered ECO).
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

set stage $::env(EXTRACT_STAGE)
if {$stage ni {9_route 9_eco}} {
  error "extract: EXTRACT_STAGE is $stage, not 9_route or 9_eco"
}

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
read_db $::build_dir/$stage.odb
source $::rc_tcl

# The kit has one set of extraction rules, so both corners read the same SPEF.
set rcx_rules $::platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $::build_dir/$stage.spef
