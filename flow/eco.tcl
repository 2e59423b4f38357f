# Post-route ECO with buffers, on the extracted parasitics of the first route
# The repair sees the routed wires: in run route_sixth the route read setup
# 77 ps worse than global route and 699 pins over the slew limit, against 4
# there, mostly nets from a flop's inverter to an output port buffer at the
# die's edge. The stage adds port buffers, splits clock leaf nets whose pins
# are over the slew bound, repairs slew, setup and hold with buffers and
# sizing, legalises only the new and changed cells, and routes again. The
# timing of the new route is taken from its own extraction by
# flow/eco_swap.tcl, which recovers what is left by threshold voltage swaps.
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
file mkdir $::report_dir
set reports $::report_dir

source $::rc_tcl
set_dont_use $::dont_use_cells
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer

# Parasitics of the routed wires, from the extraction stage. The kit has one
# set of extraction rules, so both corners read the same SPEF. They are read
# ahead of the SDC, as sign-off reads them, since the SDC's port budgets
# count from the register nearest the mean clock arrival on this timing.
# The placement estimate underneath is what the resizer uses for every net
# that the repair creates or changes. Without an estimate the resizer gives
# such a net no parasitics, so it was timed with no wire. In run share_first
# hold came out 35.7 ps below this stage's 8 ps margin on the new route, and
# in route_seventh the swap stage traced its hold misses to registers behind
# the clock leaf nets split here.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::build_dir/9_route.spef
}
set ::clock_tree_built 1
read_sdc $::sdc_file

proc print_slack {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

print_slack "routed"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_route_drv.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells and pins before repair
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

# The global router follows every net that the repair changes and gives the
# changed nets new guides at the end. The other nets keep their guides.
global_route -start_incremental

# Port buffers
# buffer_ports runs at placement, when the scan inputs have no load yet, and
# a scan input whose first flop needed no hold buffer reached it directly
# (scan_in[14] in route_fourth, scan_in[15] in route_sixth). Each input that
# drives anything but a buffer gets one beside its pin.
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

# Clock leaf nets over the slew bound
# Sign-off holds clock pins to 60 ps of slew at the typical corner. In run
# route_sixth the worst pins read 65.2 ps there and 72.5 ps at the slow
# corner (a ratio of 1.11), all on gated leaf nets whose few registers lie
# in two groups 20 to 45 um apart. A leaf net with a clock pin over 60 ps at
# the slow corner (about 54 ps at the typical one) is split in two along its
# longer side, with a leaf buffer at the centre of each half, as the clock
# tree stage does with the estimated wires.
set leaf_buffer BUFx8_ASAP7_75t_R
set clock_slew_bound 60
set clock_buffer_count 0
proc buffer_clock_pins {pins master} {
  global clock_buffer_count
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $pins]
  set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
    -buffer_name eco_clock_split_$clock_buffer_count -net_name eco_clock_split_net_$clock_buffer_count]
  incr clock_buffer_count
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  [[$inst findITerm Y] getNet] setSigType CLOCK
}
set wide_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_bound} {
    lappend wide_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
set wide_nets [lsort -unique $wide_nets]
foreach name $wide_nets {
  set entries {}
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input && is_register_clock == 1"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend entries [list $x $y $pin]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  # The clock tree stage can leave one register on a branch net between its
  # leaf buffers, far from the branch driver (u_memport.skid_data[135] in
  # run share_first, 48 um away). Such a register gets a leaf buffer of its own.
  if {[llength $entries] == 1} {
    buffer_clock_pins [list [lindex $entries 0 2]] $leaf_buffer
    puts "eco: clock net $name gives its one register a leaf buffer"
    continue
  }
  set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
  set entries [lsort -integer -index $axis $entries]
  set half [expr {[llength $entries] / 2}]
  foreach group [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] {
    buffer_clock_pins [lmap entry $group {lindex $entry 2}] $leaf_buffer
  }
  puts "eco: clock net $name split in two"
}
puts "eco: [llength $wide_nets] clock leaf nets over $clock_slew_bound ps at the slow corner repaired"

# Slew, capacitance and fanout, with 10% in hand for the reroute
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
print_slack "after design repair"

# Timing repair
# Clock cells, the new leaf buffers too, are dont_touch, so the tree keeps
# its latencies. Both repairs keep margin for the reroute: sign-off timed
# route_fifth's setup 5.1 ps worse than the ECO did on its own extraction,
# and hold moved by up to 8 ps between global route and the routed database.
set clock_cells [clock_cells $block]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 200 -skip_buffer_removal -max_utilization 75
repair_timing -hold -hold_margin 8 -max_utilization 75
print_slack "after repair"
report_parasitic_annotation
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_eco_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/9_eco_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_eco_repair_drv.rpt

# Legalise the new and resized cells only
# Every other cell is locked, so the routed wires around it stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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

# Nets whose pins changed
# A net is touched when one of its cells is new, changed master or moved, or
# when its pins changed.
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
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
global_connect

# Detailed route
# In a session of its own, the router does not route only the touched nets:
# a trial on route_sixth's database with one port buffer added ran its first
# iteration over the whole die (half of it in 24 minutes on 8 threads, slower
# than the first route's), and logged errors (DRT-1231) on pins of untouched
# nets that the old wires left without an access point; the trial was stopped
# at half of that iteration. So every signal and clock wire is taken up and
# the block is routed again from its guides, with the router's own schedule
# to iteration 40 as run route_sixth's first route had it; the untouched
# nets keep the guides that their first route followed.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken up"
detailed_route \
  -output_drc $reports/9_eco_drc.rpt \
  -droute_end_iter 40 \
  -drc_report_iter_step 5 \
  -verbose 1
write_db $::build_dir/9_eco.odb

set markers 0
if {[file exists $reports/9_eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/9_eco_drc.rpt]]]
}
puts "eco: detailed route left $markers violations"
set summary [open $reports/9_eco_markers.txt w]
puts $summary "markers $markers"
close $summary
