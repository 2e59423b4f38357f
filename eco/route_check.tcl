# Release 1.1 ECO route, part 4: the router's own checks around the new wires
# Each marker on a new wire is listed in route_markers.txt, and its spot,
# widened by the layer's spacing, is added to route_blocked.txt for the next
# attempt. A short stops the stage.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
set eco_dir $::project_dir/build/eco
read_db $eco_dir/2_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer

set routed [dict create]
set in [open $eco_dir/route_touched.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set routed $name 1
}
close $in

# Tiles that the new wires cross
# The checker takes about 1 GB per 100 um2 of window, so the die is checked
# in tiles of 20 um with a margin of 1 um, and only where a new wire runs.
set dbu [$block getDbUnitsPerMicron]
set tile [expr {20 * $dbu}]
set margin $dbu
set die [$block getDieArea]
set tiles [dict create]
set walker [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name [dict keys $routed] {
  $walker begin [[$block findNet $name] getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      for {set x [expr {([$shape xMin] - $margin) / $tile}]} {$x <= ([$shape xMax] + $margin) / $tile} {incr x} {
        for {set y [expr {([$shape yMin] - $margin) / $tile}]} {$y <= ([$shape yMax] + $margin) / $tile} {incr y} {
          dict set tiles [list $x $y] 1
        }
      }
    }
  }
}
odb::delete_dbWirePathItr $walker

set_thread_count $::num_threads
set markers {}
foreach key [lsort [dict keys $tiles]] {
  lassign $key x y
  set x0 [expr {max($x * $tile - $margin, [$die xMin])}]
  set y0 [expr {max($y * $tile - $margin, [$die yMin])}]
  set x1 [expr {min(($x + 1) * $tile + $margin, [$die xMax])}]
  set y1 [expr {min(($y + 1) * $tile + $margin, [$die yMax])}]
  set report $eco_dir/route_check_${x}_${y}.rpt
  drt::check_drc_cmd $report $x0 $y0 $x1 $y1 eco_check
  set in [open $report]
  set type {}
  foreach line [split [read $in] \n] {
    if {[regexp {violation type: (.*)} $line -> type]} {
      set sources {}
    } elseif {[regexp {srcs: (.*)} $line -> text]} {
      set sources [split [string trim $text]]
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      lappend markers [list $type $layer $sources $box]
    }
  }
  close $in
  file delete $report
}
puts "route: [dict size $tiles] tiles of 20 um checked, [llength $markers] markers"

# Markers on the new wires
set listed 0
set failed 0
set seen [dict create]
set out [open $eco_dir/route_markers.txt w]
set blocked_file [open $eco_dir/route_blocked.txt a]
set tech [ord::get_db_tech]
foreach marker $markers {
  lassign $marker type layer sources box
  set new 0
  foreach source $sources {
    lassign [split $source :] kind name
    if {$kind eq "net" && [dict exists $routed $name]} {
      set new 1
    }
  }
  if {!$new || [dict exists $seen $marker]} {
    continue
  }
  dict set seen $marker 1
  puts $out "$type on $layer at $box: [join $sources {, }]"
  incr listed
  lassign [string map {( "" ) "" , "" - ""} $box] x0 y0 x1 y1
  set spacing [[$tech findLayer $layer] getSpacing]
  puts $blocked_file [format "%s %d %d %d %d" $layer \
    [expr {round($x0 * $dbu) - $spacing}] [expr {round($y0 * $dbu) - $spacing}] \
    [expr {round($x1 * $dbu) + $spacing}] [expr {round($y1 * $dbu) + $spacing}]]
  if {$type eq "Short"} {
    puts "route: $type on $layer at $box: [join $sources {, }]"
    set failed 1
  }
}
close $out
close $blocked_file
puts "route: $listed markers on the new wires, in route_markers.txt"
if {$failed} {
  error "route: a short on the new wires"
}
