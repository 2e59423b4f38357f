# Timing of the ECO route at every corner, and the database that finishing reads
# Release 1.0 is signed off at +3.4 ps of setup and +3.1 ps of hold, so the
# stage stops on any path below zero and lists the worst paths through the
# touched nets, for a repair by swaps or buffers on those paths.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
set eco_dir $::project_dir/build/eco
read_db $eco_dir/2_route.odb
foreach corner {slow typical fast} {
  read_spef -corner $corner $eco_dir/2_route.spef
}
set ::clock_tree_built 1
read_sdc $::sdc_file
source $::rc_tcl

report_worst_slack -max
set failed 0
set summary [open $eco_dir/timing_summary.txt w]
foreach corner {slow typical fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  set line [format "%s: setup %.2f ps, hold %.2f ps" $corner $setup $hold]
  puts "timing: $line"
  puts $summary $line
  if {($corner eq "slow" && $setup < 0) || ($corner eq "fast" && $hold < 0)} {
    set failed 1
  }
}
close $summary

# Paths through the touched nets
set net_file [open $eco_dir/eco_nets.txt]
set touched [split [string trim [read $net_file]] \n]
close $net_file
set pins {}
foreach name $touched {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $pin
    }
  }
}
report_checks -through $pins -path_delay max -group_path_count 20 -digits 1 > $eco_dir/timing_setup.rpt
report_checks -through $pins -path_delay min -group_path_count 20 -digits 1 > $eco_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/timing_drv.rpt

if {$failed} {
  error "timing: the ECO route misses setup or hold, see $eco_dir/timing_setup.rpt and timing_hold.rpt"
}
# Finishing runs on the patched copy of the sources, whose flow reads 9_swap.odb.
set finish_dir $eco_dir/src/build/flow
file mkdir $finish_dir
write_db $finish_dir/9_swap.odb
