# Release 1.1 ECO route, part 1: every untouched net held as fixed wiring
# A router session on the routed database reworks kept wires over the whole
# die and stops on pins of untouched nets (DRT-1231), and a router session
# that holds the kept nets as special nets in that database crashes while it
# stores access points (signal 11 in dbITerm::setAccessPoint). The touched
# nets are therefore routed in a scratch session read from a DEF in which
# every other net is special wiring with exactly its routed shapes, and
# eco/route_splice.tcl copies their wires back.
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

# Touched nets and their guides
set touched [dict create]
set net_file [open $eco_dir/eco_nets.txt]
foreach name [split [string trim [read $net_file]] \n] {
  dict set touched $name 1
}
close $net_file

proc write_guides {file net} {
  puts $file "[$net getName]\n("
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $file ")"
}

# Pins on which the router found no access point in an earlier attempt
# (DRT-1231) have their nets routed again too.
if {[file exists $eco_dir/route_access_pins.txt]} {
  set pin_file [open $eco_dir/route_access_pins.txt]
  foreach pin [split [string trim [read $pin_file]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route: no cell for the pin $pin"
    }
    dict set touched [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName] 1
  }
  close $pin_file
}

set touched_file [open $eco_dir/route_touched.txt w]
puts $touched_file [join [dict keys $touched] \n]
close $touched_file

set guide_file [open $eco_dir/route_touched.guide w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    error "route: $name has no guide"
  }
  write_guides $guide_file $net
}

close $guide_file

# Spots blocked after an earlier attempt
# The router still misses some end-of-line and corner spacing markers
# between new and held wires, which its checker finds on the spliced
# database. Each such spot is blocked on its layer for the next attempt, so
# the new wires find another way past it.
set blocked 0
if {[file exists $eco_dir/route_blocked.txt]} {
  set tech [ord::get_db_tech]
  set block_file [open $eco_dir/route_blocked.txt]
  foreach line [split [string trim [read $block_file]] \n] {
    lassign $line name x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
    incr blocked
  }
  close $block_file
}

# Kept nets as special wiring
# The router extends a special wire of shape NONE by half its width at each
# end, which hides the true corners and line ends of the held wires from it.
# A shape of COREWIRE is read with its ends as they are.
set held 0
set boxes 0
set walker [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: [dict size $touched] nets to route, $held nets held as $boxes fixed shapes, $blocked spots blocked"
write_def $eco_dir/route_held.def
