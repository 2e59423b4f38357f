# Release 1.1 ECO route: only the nets that the netlist ECO touched
# The router keeps every other wire. Pin access is not computed again: with
# the old wires in place it finds no access point on some untouched pins
# (DRT-1231, seen in runs hold_patch and route_sixth's trial), so the router
# takes the access points that the release 1.0 route stored.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
set eco_dir $::project_dir/build/eco
read_db $eco_dir/1_netlist.odb
set block [ord::get_db_block]
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer

# Touched nets
set net_file [open $eco_dir/eco_nets.txt]
set touched [split [string trim [read $net_file]] \n]
close $net_file
set taken 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "route: [llength $touched] nets to route, wires of $taken taken up"

# Pins without access
# The router also stops on DRT-1231 on a few pins of untouched nets, whose
# stored access point it rejects next to the kept wires (the same pin stops
# a probe on release 1.0's database with pin access computed again). make
# lists each such pin in access_pins.txt and runs the stage again, and the
# pin's net is routed again too.
set access_file $eco_dir/access_pins.txt
if {[file exists $access_file]} {
  set in [open $access_file]
  foreach pin [split [string trim [read $in]] \n] {
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route: no cell for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route: [$net getName] routed again for pin access at $pin"
  }
  close $in
}

# Access patterns
# The threshold voltage swaps after the release 1.0 route changed masters
# but kept each cell's stored access pattern, whose index belongs to the old
# master. Those cells are routed with the master that they had in the routed
# database ahead of the swaps, and swapped back afterwards. The three
# flavours of a master have the same pins.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::build_dir/9_eco.odb
set routed_block [[$routed_db getChip] getBlock]
set swapped {}
foreach inst [$block getInsts] {
  set before [$routed_block findInst [$inst getName]]
  if {$before eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  set routed_as [[$before getMaster] getName]
  if {$routed_as ne $master} {
    lappend swapped [list $inst $master]
    $inst swapMaster [[ord::get_db] findMaster $routed_as]
  }
}
odb::dbDatabase_destroy $routed_db
puts "route: [llength $swapped] swapped cells routed with their old master"

# drt groups cells by master, orientation and offset to the vertical tracks,
# and stores each group's access pattern on its cells. Access points use M1
# to M3 alone, so the offsets to those tracks decide the pattern. A new cell
# carries none and takes the pattern that most cells of its group carry.
set pitches {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL" || [$layer getRoutingLevel] > 3} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL" && [llength [$grid getGridX]] > 1} {
    set xs [$grid getGridX]
    lappend pitches [expr {[lindex $xs 1] - [lindex $xs 0]}]
  }
}
proc group_key {inst} {
  set x [lindex [$inst getLocation] 0]
  set key [list [[$inst getMaster] getName] [$inst getOrient]]
  foreach pitch $::pitches {
    lappend key [expr {$x % $pitch}]
  }
  return $key
}
set votes [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPinAccessIdx] >= 0} {
    dict incr votes [list [group_key $inst] [$inst getPinAccessIdx]]
  }
}
set pattern [dict create]
set best [dict create]
dict for {vote count} $votes {
  lassign $vote key index
  if {![dict exists $best $key] || $count > [dict get $best $key]} {
    dict set best $key $count
    dict set pattern $key $index
  }
}
set given 0
foreach inst [$block getInsts] {
  if {[$inst getPinAccessIdx] >= 0 || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set key [group_key $inst]
  if {![dict exists $pattern $key]} {
    error "route: no access pattern for the new cell [$inst getName] ($key)"
  }
  $inst setPinAccessIdx [dict get $pattern $key]
  incr given
}
puts "route: access patterns given to $given new cells"

detailed_route \
  -no_pin_access \
  -output_drc $eco_dir/route_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1
foreach entry $swapped {
  lassign $entry inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
}
write_db $eco_dir/2_route.odb
