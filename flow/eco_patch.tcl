# Hold buffers on the routed and swapped database
# Swaps keep every wire, but cannot mend a hold miss whose capture branch is
# already as fast as it may be (a scan hop 10.7 ps short at the fast corner
# in run share_first). Only the nets whose pins change lose their wires. The
# router can stop with DRT-1231 on a pin of an untouched net that the kept
# wires leave without an access point, so make runs the stage again with
# such pins added to 9_patch_access_pins.txt, and their nets are taken up.
# The list is kept between runs of the stage, so that a rerun starts with
# the pins that an earlier one found.
set flow_dir [file dirname [info script]]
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
read_db $::build_dir/9_swap.odb
file mkdir $::report_dir
set reports $::report_dir

# The swaps kept every wire, so the second route's extraction still holds.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::build_dir/9_eco.spef
}
set ::clock_tree_built 1
read_sdc $::sdc_file

source $::rc_tcl
set_dont_use $::dont_use_cells
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer

proc print_slack {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach scene {slow typical fast} {
    puts [format "%s: %s setup %.2f ps, hold %.2f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}

print_slack "swapped"
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/9_patch_before_hold.rpt

set block [ord::get_db_block]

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

# Margins
# The new buffers' wires are only estimated here, so hold is repaired to
# 4 ps. Setup keeps 3 ps, because with several corners loaded the SDC counts
# port budgets from another reference register than sign-off does (2.55 ps
# apart in run share_first).
set hold_margin 4
set setup_margin 3
set ends 0
foreach scene {slow typical fast} {
  foreach path_end [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    puts [format "patch: %s hold %.2f ps at %s" $scene [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [$path_end pin]]]
    incr ends
  }
}
puts "patch: $ends endpoints below $hold_margin ps of hold"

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

# Hold repair
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 75
print_slack "after hold repair"

# Legalise the new cells only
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
  error "patch: cells were removed"
}

# Touched nets
# A resized or moved cell would leave kept wires on the wrong pins, so only new cells may differ.
set after [cell_state $block]
set touched [dict create]
set added 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
    continue
  }
  set old [dict get $before $name]
  if {[lrange $old 0 2] ne [lrange $state 0 2]} {
    error "patch: $name changed from $old to [lrange $state 0 2]"
  }
  if {[lindex $old 3] ne [lindex $state 3]} {
    foreach {pin net} [concat [lindex $old 3] [lindex $state 3]] {
      dict set touched $net 1
    }
  }
}
puts "patch: $added cells added, [dict size $touched] nets touched"

# Pins left without access in an earlier attempt
set access_file $::build_dir/9_patch_access_pins.txt
if {[file exists $access_file]} {
  set in [open $access_file]
  foreach pin [split [string trim [read $in]] \n] {
    set pin [string trim $pin]
    if {$pin eq ""} {
      continue
    }
    # The router prints the database's names, whose brackets carry a backslash.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    set iterm NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "patch: pin $pin of an earlier attempt is not in this database"
      continue
    }
    dict set touched [[$iterm getNet] getName] 1
    puts "patch: net [[$iterm getNet] getName] rerouted for pin access at $pin"
  }
  close $in
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "patch: wires of $destroyed nets taken up"
global_route -end_incremental -congestion_report_file $reports/9_patch_congestion.rpt
global_connect
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/9_patch_repair_hold.rpt

# Detailed route
detailed_route \
  -output_drc $reports/9_patch_drc.rpt \
  -droute_end_iter 30 \
  -drc_report_iter_step 5 \
  -verbose 1

set markers 0
if {[file exists $reports/9_patch_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/9_patch_drc.rpt]]]
}
puts "patch: detailed route left $markers violations"
set summary [open $reports/9_patch_markers.txt w]
puts $summary "markers $markers"
close $summary

set open_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "patch: $name has no wire"
    incr open_nets
  }
}
if {$open_nets} {
  error "patch: $open_nets touched nets left without a wire"
}
write_db $::build_dir/9_patch.odb
