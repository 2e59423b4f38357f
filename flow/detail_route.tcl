set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
read_db $::build_dir/8_grt.odb
file mkdir $::report_dir
set reports $::report_dir

# Signals and clocks stay on M2 to M7, since M8 and M9 carry the power grid only.
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer

# Detailed route
# ASAP7 has no antenna rules, so there is no antenna repair.
detailed_route \
  -output_drc $reports/9_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
write_db $::build_dir/9_route.odb

set markers 0
if {[file exists $reports/9_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/9_route_drc.rpt]]]
}
puts "detailed route: $markers violations"
if {$markers > 0} {
  error "detailed route left $markers violations, see $reports/9_route_drc.rpt"
}
