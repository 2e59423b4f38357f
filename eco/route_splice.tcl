# Release 1.1 ECO route, part 3: the touched nets' wires copied into the ECO database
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
set tech [ord::get_db_tech]

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $eco_dir/route_touched.odb
set routed_block [[$routed_db getChip] getBlock]

proc wire_shapes {wire} {
  set shapes {}
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  return [lsort $shapes]
}

# Layers and vias are matched by name, junctions by their new ids.
proc copy_wire {source net} {
  global block tech
  set wire [odb::dbWire_create $net]
  set decoder [odb::new_dbWireDecoder]
  set encoder [odb::new_dbWireEncoder]
  $decoder begin $source
  $encoder begin $wire
  set junctions [dict create]

  # The decoder gives a patch's offsets only by reference, so they are read
  # from the raw wire: opcode 14 and its three operands.
  set patches {}
  for {set index 0} {$index < [$source length]} {incr index} {
    if {([$source getOpcode $index] & 0x0f) == 14} {
      set offsets {}
      for {set k 0} {$k < 4} {incr k} {
        lappend offsets [$source getData [expr {$index + $k}]]
      }
      lappend patches $offsets
    }
  }

  set patch 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$tech findVia [[$decoder getTechVia] getName]]
      dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set name [[$decoder getVia] getName]
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        error "route: no via $name in the ECO database"
      }
      dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $patches $patch] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr patch
    } else {
      error "route: opcode $op on [$net getName] is not copied"
    }
  }
  $encoder end
  odb::delete_dbWireDecoder $decoder
  odb::delete_dbWireEncoder $encoder
  if {$patch != [llength $patches]} {
    error "route: [$net getName] has [llength $patches] patches and $patch were copied"
  }
}

set net_file [open $eco_dir/route_touched.txt]
set touched [split [string trim [read $net_file]] \n]
close $net_file
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set source [[$routed_block findNet $name] getWire]
  if {$source eq "NULL"} {
    error "route: $name was not routed"
  }
  copy_wire $source $net
  if {[wire_shapes $source] ne [wire_shapes [$net getWire]]} {
    error "route: the copied wire of $name differs from the routed one"
  }
}
odb::dbDatabase_destroy $routed_db
puts "route: [llength $touched] wires copied"
write_db $eco_dir/2_route.odb
