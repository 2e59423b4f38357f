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

# First detailed route
# ASAP7 has no antenna rules, so there is no antenna repair. This route only
# gives the buffered ECO (flow/eco.tcl) its wires to extract and repair on,
# and the ECO then routes every net again with the router's full schedule.
# The route therefore stops after iteration 0, which routes every net once
# (the router counts its end iteration in). Its wires are as long as the
# final ones bar detours around markers, and the iterations after it took
# two of the 2 h 33 min of run route_sixth's route.
detailed_route \
  -output_drc $reports/9_route_drc.rpt \
  -droute_end_iter 0 \
  -verbose 1
write_db $::build_dir/9_route.odb

set markers 0
if {[file exists $reports/9_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/9_route_drc.rpt]]]
}
# The count is written where the runs table takes it from.
puts "detailed route: $markers violations"
set summary [open $reports/9_route_markers.txt w]
puts $summary "markers $markers"
close $summary
