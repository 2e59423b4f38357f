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
read_db $::build_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc $::sdc_file
file mkdir $::report_dir
set reports $::report_dir

source $::rc_tcl
set_dont_use $::dont_use_cells

# Signals and clocks stay on M2 to M7, since M8 and M9 carry the power grid only.
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer

# M2 and M3 also carry the pin access, so global routes are kept lower
# there and pushed up to M4 to M7.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$::max_routing_layer 0.15

# Global route
# The router stops with an error while any overflow remains, so the stage
# goes no further on a congested design.
global_route -congestion_iterations 50 -congestion_report_file $reports/8_grt_congestion.rpt -verbose

# Repair on global-route parasitics, in two rounds
# Each round repairs, legalises the new cells and reroutes the nets that
# moved. The reroute costs setup and hold (runs/route_second.rst), so a
# second round repairs on the rerouted nets. What remains is left to the
# ECO stage on the extracted parasitics of the routed database.
set block [ord::get_db_block]

proc clock_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc print_slack {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc repair_round {round block reports} {
  estimate_parasitics -global_routing
  print_slack "round $round, before repair"
  global_route -start_incremental
  # repair_design runs before the clock cells are made dont_touch, because it
  # stops with RSZ-3006 when it cannot buffer a net ahead of a clock gate's enable.
  repair_design
  # Setup repair is held to 100 steps, and clock cells are dont_touch, as after the clock tree.
  # It works on every violating endpoint. Repairing only the worst one
  # (-repair_tns 0) left -40.9 ps at the end of the second round on a
  # placement that differed from run eco_estimate's only in the order of the
  # fill band; on the same clock tree database, the repair of every endpoint
  # ended at -2.5 ps (runs/release.rst).
  set clock_cells [clock_cells $block]
  foreach inst $clock_cells {
    $inst setDoNotTouch 1
  }
  # The last-gasp pass stopped the stage with an assertion in the journal of
  # the incremental global route (odb::dbDatabase::commitEco, first round),
  # so it is skipped here.
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 100 -max_utilization 75 -skip_last_gasp
  repair_timing -hold -hold_margin 6 -max_utilization 75
  print_slack "round $round, after repair"
  # Clock cells are FIRM while the repair buffers are legalised, so the tree
  # keeps the latencies that the repair was timed with.
  foreach inst $clock_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_round$round.rpt
  global_connect
  estimate_parasitics -global_routing
  print_slack "round $round, rerouted"
}

repair_round 1 $block $reports
repair_round 2 $block $reports

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/8_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/8_grt_hold.rpt
set summary $reports/8_grt_summary.rpt
file delete $summary
foreach command {report_wns report_tns {report_worst_slack -max} {report_worst_slack -min} report_design_area} {
  tee -append -file $summary $command
}
write_db $::build_dir/8_grt.odb

# Detailed routing takes most of the run, so it starts only once timing is
# nearly met: setup within 40 ps and hold within 10 ps on global-route
# parasitics. The ECO stage repairs the rest on extracted parasitics.
set setup_limit -40
set hold_limit -10
if {[info exists ::env(ROUTE_SETUP_LIMIT)]} {
  set setup_limit $::env(ROUTE_SETUP_LIMIT)
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $setup_limit || $hold_slack < $hold_limit} {
  error [format "timing at global route (setup %.1f ps, hold %.1f ps) is too far off for detailed routing" \
    $setup_slack $hold_slack]
}
