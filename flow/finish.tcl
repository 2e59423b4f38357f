set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
foreach lib $::lib_files(slow) {
  read_liberty $lib
}
read_db $::build_dir/9_shift.odb
file mkdir $::report_dir
set final $::build_dir/10_final

# Fill
# Only plain fillers go in after routing. The decap cells carry M1
# obstructions that can break spacing to the routed pin access. Each gap is
# filled with the threshold voltage of its neighbours, so every flavour in
# use needs its own fillers.
set fillers {}
foreach vt $::repair_vts {
  set suffix [dict get $::vt_suffix $vt]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_abstract_lef -bloat_occupied_layers $::build_dir/mdu.lef

# Parasitics
set rcx_rules $::platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $final.spef
read_spef $final.spef

# The SDC is read after the parasitics, as sign-off reads it: its port budgets
# count from the register nearest the mean clock arrival, which is chosen when
# the SDC is read. Read before the parasitics, that choice is made on unwired
# timing; in run vt_repair it fell on a register 26 ps later than the mean,
# and the final report read -15.7 ps on input paths where sign-off's order
# gives +3.2 ps.
set ::clock_tree_built 1
read_sdc $::sdc_file
write_sdc -no_timestamp $final.sdc

# The timing models are written from an SDC without set_driving_cell, which
# write_timing_model would otherwise count into every arc.
set sdc_in [open $final.sdc]
set sdc_out [open $::build_dir/10_views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
report_worst_slack -max
report_worst_slack -min
set summary $::report_dir/10_final_summary.rpt
file delete $summary
foreach command {report_wns report_tns {report_worst_slack -max} {report_worst_slack -min} report_design_area} {
  tee -append -file $summary $command
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $::report_dir/10_final_setup.rpt

# GDS
# The platform's KLayout technology names its LEFs relative to the DEF, so a
# copy with this design's LEFs is written beside the DEF. The fake macro has
# no layout and stays an empty cell.
set lyt $::build_dir/klayout.lyt
exec python3 $::flow_home/util/generate_klayout_tech.py \
  --template $::platform_dir/KLayout/asap7.lyt \
  --output $lyt \
  --lef-files $::tech_lef {*}$::cell_lefs $::macro_lef \
  --reference-dir $::build_dir
set gds_files {}
foreach lef $::cell_lefs {
  lappend gds_files $::platform_dir/gds/[file rootname [string map {_1x_ _} [file tail $lef]]].gds
}
# KLayout's DEF reader joins a run of a wire whose first or last segment is
# shorter than half the wire's width, and gives the joined path the extension
# of the end point: where the router ended a wire with a stub of a few nm and
# no extension, the next segment's own extension past the stub is lost (31
# slivers on M2 and M4 in mdu). Each such end segment is written as a path of
# its own in a copy of the DEF that only the stream-out reads, which draws the
# same shapes as the database.
proc split_wire_ends {def_in def_out} {
  set other {}
  foreach via [concat [[ord::get_db_tech] getVias] [[ord::get_db_block] getVias]] {
    dict set other [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    dict set other [$via getName] [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
  }
  set in [open $def_in]
  set out [open $def_out w]
  set section {}
  set path {}
  set split 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(NETS|END NETS)\M} $line -> section]} {
      puts $out $line
      continue
    }
    if {$section ne "NETS"} {
      puts $out $line
      continue
    }
    set starts [regexp {^\s+(\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW) } $line]
    if {$path ne "" && ($starts || [regexp {^\s+- } $line])} {
      incr split [split_wire_path $path $other $out]
      set path {}
    }
    if {$starts || $path ne ""} {
      lappend path $line
      if {[string match {* ;} $line]} {
        incr split [split_wire_path $path $other $out]
        set path {}
      }
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
  return $split
}

# Writes one routed path of a net, split after its first or before its last
# segment where that end has an extension of its own. Returns the number of
# splits.
proc split_wire_path {lines other out} {
  set text [join $lines " "]
  set end [regexp {\s;$} $text]
  regsub {\s;$} $text {} text
  if {![regexp {^\s*(\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW)\s+(\S+)\s*(TAPER\s+)?(.*)$} $text -> kind layer taper rest]} {
    puts $out [join $lines \n]
    return 0
  }
  # Items: {point x y ext} with * resolved, or {via name}. Anything else leaves the path as it is.
  set items {}
  set x {}
  set y {}
  foreach token [regexp -all -inline {\([^)]*\)|[^\s()]+} $rest] {
    if {[string index $token 0] eq "("} {
      set fields [lrange $token 1 end-1]
      if {[llength $fields] ni {2 3}} { puts $out [join $lines \n]; return 0 }
      lassign $fields px py ext
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      lappend items [list point $x $y $ext]
    } elseif {[dict exists $other $token]} {
      lappend items [list via $token]
    } else {
      puts $out [join $lines \n]
      return 0
    }
  }
  # Runs: the points on one layer between the path's ends and its vias.
  set cuts {}
  set current $layer
  set run {}
  set index 0
  foreach item [concat $items [list {via {}}]] {
    if {[lindex $item 0] eq "point"} {
      lappend run $index
    } else {
      # Repeated points at a run's ends, as in ( * * 0 ) after a via, are one end.
      set first [wire_run_end $items $run]
      set last [wire_run_end $items [lreverse $run]]
      if {[lindex $first 0] && [lindex $first 1] <= [lindex $last 1]} { dict set cuts [lindex $first 1] $current }
      if {[lindex $last 0] && [lindex $last 1] >= [lindex $first 1]} { dict set cuts [lindex $last 1] $current }
      set via [lindex $item 1]
      if {$via eq ""} break
      if {![dict exists $other $via $current]} { puts $out [join $lines \n]; return 0 }
      set current [dict get $other $via $current]
      set run [expr {[llength $run] ? [list [lindex $run end]] : {}}]
    }
    incr index
  }
  if {![dict size $cuts]} {
    puts $out [join $lines \n]
    return 0
  }
  set words [list $kind $layer {*}[string trim $taper]]
  set index 0
  foreach item $items {
    if {[dict exists $cuts $index]} {
      # End the path at this point and start a new one from it.
      lassign $item - px py ext
      set point "( [string trim "$px $py $ext"] )"
      lappend words $point
      puts $out "      [join $words]"
      set words [list NEW [dict get $cuts $index] {*}[string trim $taper] $point]
    } elseif {[lindex $item 0] eq "point"} {
      lassign $item - px py ext
      lappend words "( [string trim "$px $py $ext"] )"
    } else {
      lappend words [lindex $item 1]
    }
    incr index
  }
  puts $out "      [join $words][expr {$end ? " ;" : ""}]"
  return [dict size $cuts]
}

# For a run's points from one end: whether the end point has an extension of
# its own, and the index of the first point past it.
proc wire_run_end {items run} {
  if {![llength $run]} { return {0 -1} }
  set end [lrange [lindex $items [lindex $run 0]] 1 2]
  set own 0
  foreach index $run {
    set item [lindex $items $index]
    if {[lrange $item 1 2] ne $end} { return [list $own $index] }
    if {[lindex $item 3] ne ""} { set own 1 }
  }
  return {0 -1}
}

# The stream DEF lies beside the DEF, which the technology's LEF paths are relative to.
set stream_def $::build_dir/10_final.stream.def
puts "Split [split_wire_ends $final.def $stream_def] wire ends for the stream-out"
set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*}
set stream_log [exec klayout -zz \
  -rd design_name=$::design_name \
  -rd in_def=$stream_def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$final.gds \
  -rd tech_file=$lyt \
  -rd layer_map= \
  -r $::flow_home/util/def2stream.py 2>@1]
puts $stream_log
file delete $stream_def
if {[regexp -line {^Warning: Joining path.*$} $stream_log joined]} {
  error "the GDS lacks part of a wire of the database: $joined"
}
