# Post-route timing ECO on extracted parasitics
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
read_db $::build_dir/9_route.odb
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

# Parasitics of the routed wires, from the extraction stage
# extract_parasitics drops the router's patches from the database in memory,
# so this session never extracts before it writes its database. The kit has
# one set of extraction rules, so both corners read the same SPEF.
set rcx_rules $::platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  read_spef -corner $corner $::build_dir/9_route.spef
}
print_slack "routed"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_route_hold.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_route_drv.rpt

# Threshold voltage swap
# The router works on every marker on the die, on the nets that the repair
# touched or not, so rerouting on a route that still has its markers takes
# as long as the route itself (an incremental route of 658 nets was a fifth
# done after 35 minutes). Such a route gets a swap in place, with no new
# cell and no reroute, and hold, slew and port buffers are left to sign-off.
# On a clean route the buffered path below has not yet rerouted clean: in
# run route_sixth its incremental route reported 1,258,287 violations at 30%
# of its first iteration and was stopped. That session had extracted before
# routing, which drops the router's patches, the likely cause; it no longer
# does. Until the buffered path has routed clean, eco_mode is swap.
set eco_mode swap
set block [ord::get_db_block]
set markers [lindex [read [open $reports/9_route_markers.txt]] 1]
if {$markers > 0 || $eco_mode eq "swap"} {
  puts "eco: the route has $markers markers and the mode is $eco_mode, so the repair only swaps threshold voltages"
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # The kit's LVT, RVT and SLVT cells share their footprint and pins, so a swap
  # keeps every wire. Clock cells are dont_touch, so the tree keeps its
  # latencies.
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
      error "eco: [$inst getName] is a new cell"
    }
    lassign [dict get $before $name] master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      error "eco: $name moved"
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      if {[regsub {_ASAP7_75t_(R|L|SL)$} $now {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
        error "eco: $name changed from $master to $now, which is more than a threshold voltage swap"
      }
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco: cells were removed"
  }
  puts "eco: $swapped cells swapped to another threshold voltage"
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_eco_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_eco_hold.rpt

  # The swaps are applied to the routed database in a session of its own
  # (flow/eco_apply.tcl). In this one, the resizer's swap took the wires of
  # every net on a swapped cell (253 open nets from 88 swaps in run
  # route_sixth), so its database is not written.
  set swaps [open $::build_dir/9_eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [lindex [dict get $before [$inst getName]] 0]} {
      puts $swaps [list [$inst getName] $master]
    }
  }
  close $swaps
  exit
}

# Cells and pins before repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}
set before [cell_state $block]

# Repair with the global router in incremental mode
# The router follows every net that the repair changes, and at the end
# routes those nets alone. Clock cells are dont_touch, so the tree keeps its
# latencies. Buffers are not removed, so no net disappears under the router.
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
global_route -start_incremental

# Port buffers
# buffer_ports runs at placement, when the scan inputs have no load yet, and
# a scan input whose first flop needed no hold buffer reached it directly
# (scan_in[14] in route_fourth). Each input that drives anything but a
# buffer gets one beside its pin.
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set pin [$port getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 1000) / double($dbu)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 1000) / double($dbu)}]
  set name [regsub -all {[^A-Za-z0-9]+} [$port getName] _]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
    -buffer_name port_buffer_$name -net_name port_buffer_net_$name
  puts "eco: port buffer on [$port getName]"
  incr port_buffers
}
puts "eco: $port_buffers port buffers added"

repair_design -max_utilization 75
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
# Sign-off timed route_fifth's setup 5.1 ps worse than this stage did
# on its own extraction (-4.6 against +0.5 ps), so both repairs keep 5 ps in hand.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 200 -skip_buffer_removal -max_utilization 75
repair_timing -hold -hold_margin 5 -max_utilization 75
print_slack "after repair"

# Legalise the new and resized cells only
# Every other cell is locked, so the routed wires around it stay valid.
set after [cell_state $block]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
check_placement -verbose
if {[dict size $before] > [llength [$block getInsts]]} {
  error "eco: cells were removed"
}

# Nets to reroute
# A net is rerouted when one of its cells is new, changed master or moved,
# or when its pins changed. The old wires of those nets are destroyed, so
# the detailed router routes them again from the incremental guides.
set after [cell_state $block]
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach {pin net} [lindex $state 3] {
    dict set touched $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 3] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $changed] cells added or resized, $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
global_connect

# Detailed route of the touched nets
# The router also works on any marker left by the main route. On a routed
# block it can stop with DRT-1231 (a pin with no access point) on a net that
# the repair did not touch, whose old wires block the pin. The wires of each
# net so named are destroyed too, and the route runs again, at most three
# times. The router writes the pin's name to the log, not to the error.
set eco_log $::build_dir/logs/9_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/9_eco_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == 3 || ![file exists $eco_log]} {
    error "eco: detailed route failed: $message"
  }
  set text [read [open $eco_log]]
  set blocked 0
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text] {
    set iterm NULL
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
      set iterm [$inst findITerm $term_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is not a connected pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "eco: wires of [[$iterm getNet] getName] destroyed for $pin"
      incr blocked
    }
  }
  if {$blocked == 0} {
    error "eco: detailed route failed with DRT-1231 and no named pin had wires left: $message"
  }
}
set markers 0
if {[file exists $reports/9_eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/9_eco_drc.rpt]]]
}
puts "eco: detailed route left $markers violations"

# The database is written before the new extraction, which drops the
# router's patches.
write_db $::build_dir/9_eco.odb

# Timing on the new extraction
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $::build_dir/9_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::build_dir/9_eco.spef
}
print_slack "after reroute"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_drv.rpt
