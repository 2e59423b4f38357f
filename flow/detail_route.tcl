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
# ASAP7 has no antenna rules, so there is no antenna repair. The router runs
# its own schedule: iterations 0 to 2 rip up and route every net, and the
# later ones work on the regions around markers, with rising marker costs.
# It stops early once no marker is left. The end iteration (counted in) is
# 40 of the schedule's 64: by then a route either has converged or its
# count has stopped falling, and each further iteration only adds time.
# A report of the markers is written every fifth iteration, and the
# router's log gives each iteration's count and time.
detailed_route \
  -output_drc $reports/9_route_drc.rpt \
  -droute_end_iter 40 \
  -drc_report_iter_step 5 \
  -verbose 1
write_db $::build_dir/9_route.odb

set markers 0
if {[file exists $reports/9_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/9_route_drc.rpt]]]
}
# A routed database with markers is kept, so that sign-off reports every
# miss, and the count is written where the runs table takes it from.
puts "detailed route: $markers violations"
set summary [open $reports/9_route_markers.txt w]
puts $summary "markers $markers"
close $summary
