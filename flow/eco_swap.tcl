# Threshold voltage swap on the rerouted database
# The buffered ECO (flow/eco.tcl) repairs on the extracted parasitics of the
# first route and routes again, which moves slack by a few picoseconds. This
# stage times the new route on its own extraction and recovers the remaining
# setup by threshold voltage swaps alone, which keep every wire.
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::build_dir/9_eco.odb
set ::clock_tree_built 1
read_sdc $::sdc_file
file mkdir $::report_dir
set reports $::report_dir

source $::rc_tcl
set_dont_use $::dont_use_cells
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer

proc print_slack {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Parasitics of the rerouted wires, from their own extraction. The kit has
# one set of extraction rules, so both corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $::build_dir/9_eco.spef
}
print_slack "rerouted"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_swap_before_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_swap_before_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_swap_before_drv.rpt

# Threshold voltage swap
# The kit's LVT, RVT and SLVT cells share their footprint and pins, so a swap
# keeps every wire. Clock cells are dont_touch, so the tree keeps its
# latencies. Nothing is swapped when setup is met.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      $inst setDoNotTouch 1
      break
    }
  }
}
# The global router's callback on a swapped cell crashes unless the router
# holds its routes, so it routes once here. Its guides are not used again.
global_route -start_incremental
repair_timing -setup -sequence "vt_swap" -setup_margin 0 -repair_tns 100 -max_iterations 200 \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
print_slack "after swap"

# Every change must be a swap in place
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "swap: [$inst getName] is a new cell"
  }
  lassign [dict get $before $name] master x y orient
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "swap: $name moved"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $now {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
      error "swap: $name changed from $master to $now, which is more than a threshold voltage swap"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "swap: cells were removed"
}
puts "swap: $swapped cells swapped to another threshold voltage"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_swap_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_swap_hold.rpt

# The swaps are applied to the rerouted database in a session of its own
# (flow/eco_apply.tcl). In this one, the resizer's swap took the wires of
# every net on a swapped cell (253 open nets from 88 swaps in run
# route_sixth), so its database is not written.
set swaps [open $::build_dir/9_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $before [$inst getName]] 0]} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
