set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
foreach lib $::lib_files(slow) {
  read_liberty $lib
}
read_db $::build_dir/9_eco.odb
set ::clock_tree_built 1
read_sdc $::sdc_file
file mkdir $::report_dir
set final $::build_dir/10_final

# Fill
# Only plain fillers go in after routing. The decap cells carry M1
# obstructions that can break spacing to the routed pin access. Each gap is
# filled with the threshold voltage of its neighbours, so every flavour in
# use needs its own fillers.
set fillers {}
foreach vt $::repair_vts {
  set suffix [dict get $::vt_suffix $vt]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_sdc -no_timestamp $final.sdc
write_abstract_lef -bloat_occupied_layers $::build_dir/mdu.lef

# The timing models are written from an SDC without set_driving_cell, which
# write_timing_model would otherwise count into every arc.
set sdc_in [open $final.sdc]
set sdc_out [open $::build_dir/10_views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# Parasitics
set rcx_rules $::platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $final.spef
read_spef $final.spef
report_worst_slack -max
report_worst_slack -min
set summary $::report_dir/10_final_summary.rpt
file delete $summary
foreach command {report_wns report_tns {report_worst_slack -max} {report_worst_slack -min} report_design_area} {
  tee -append -file $summary $command
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $::report_dir/10_final_setup.rpt

# GDS
# The platform's KLayout technology names its LEFs relative to the DEF, so a
# copy with this design's LEFs is written beside the DEF. The fake macro has
# no layout and stays an empty cell.
set lyt $::build_dir/klayout.lyt
exec python3 $::flow_home/util/generate_klayout_tech.py \
  --template $::platform_dir/KLayout/asap7.lyt \
  --output $lyt \
  --lef-files $::tech_lef {*}$::cell_lefs $::macro_lef \
  --reference-dir $::build_dir
set gds_files {}
foreach lef $::cell_lefs {
  lappend gds_files $::platform_dir/gds/[file rootname [string map {_1x_ _} [file tail $lef]]].gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*}
exec klayout -zz \
  -rd design_name=$::design_name \
  -rd in_def=$final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$final.gds \
  -rd tech_file=$lyt \
  -rd layer_map= \
  -r $::flow_home/util/def2stream.py >@ stdout 2>@ stderr
