# Release 1.1 ECO route, part 2: the touched nets alone, in a scratch session
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
set eco_dir $::project_dir/build/eco
read_def $eco_dir/route_held.def
read_guides $eco_dir/route_touched.guide
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer

set_thread_count $::num_threads
detailed_route \
  -output_drc $eco_dir/route_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
write_db $eco_dir/route_touched.odb

if {[file size $eco_dir/route_drc.rpt] > 0} {
  error "route: the router left violations, see $eco_dir/route_drc.rpt"
}
