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
set placed_odb $::build_dir/5_dpl.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}
read_db $placed_odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Clock port of a register, traced back through clock gates and buffers. An
# inverter on the way would move the register to the other edge, so it stops the stage.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {
        set net [[$driver findITerm CLK] getNet]
      }
      BUF* - HB* {
        set net [[$driver findITerm A] getNet]
      }
      default {
        error "clock net [$net getName] is driven by [[$driver getMaster] getName]"
      }
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# registers by clock
set domains [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    error "register [$inst getName] ($master) cannot be scanned"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "register [$inst getName] is clocked from port $clock"
  }
  set origin [$inst getOrigin]
  dict lappend domains $clock [list [lindex $origin 0] [lindex $origin 1] $inst]
}
puts "scan: [llength [dict get $domains core_clk]] registers on core_clk, [llength [dict get $domains fabric_clk]] on fabric_clk"

# Each chain runs up the west half of its region and back down the east
# half, row by row in alternate directions, so it starts and ends near the
# south edge where the scan ports are.
proc snake {entries} {
  global row_height
  set keyed {}
  set x_max 0
  foreach entry $entries {
    set x_max [expr {max($x_max, [lindex $entry 0])}]
  }
  foreach entry $entries {
    lassign $entry x y inst
    set row [expr {$y / $row_height}]
    if {$row % 2} {
      set x [expr {$x_max - $x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $order {lindex $entry 2}]
}

proc region_order {entries} {
  set entries [lsort -integer -index 0 $entries]
  set half [expr {([llength $entries] + 1) / 2}]
  set up [snake [lrange $entries 0 [expr {$half - 1}]]]
  set down [lreverse [snake [lrange $entries $half end]]]
  return [concat $up $down]
}

# fifteen regions of equal count on core_clk, west to east
set core_count 15
set core_entries [lsort -integer -index 0 [dict get $domains core_clk]]
set total [llength $core_entries]
set base [expr {$total / $core_count}]
set extra [expr {$total % $core_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $core_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend chains [region_order [lrange $core_entries $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [region_order [dict get $domains fabric_clk]]

# Synchroniser first stages
# A meta flop moves to just ahead of the register that it feeds, through the
# inverter that synthesis puts there, so its output still reaches one flop only
# and no chain ends on it.
proc qn_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc next_stage {inst} {
  set nets [list [qn_net $inst]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(INV|BUF|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_of {inst} {
  global chains
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lsearch -exact [lindex $chains $chain] $inst] >= 0} {
      return $chain
    }
  }
  return -1
}

# When the second stage lies in another region, the meta flop trades places
# with that stage's predecessor, so the chain lengths stay as they were.
set metas {}
foreach order $chains {
  foreach inst $order {
    if {[string match *.meta* [$inst getName]]} {
      lappend metas $inst
    }
  }
}
foreach inst $metas {
  set next [next_stage $inst]
  if {$next eq ""} {
    error "synchroniser stage [$inst getName] feeds no register"
  }
  set from [chain_of $inst]
  set to [chain_of $next]
  set order [lindex $chains $from]
  set position [lsearch -exact $order $inst]
  lset chains $from [lreplace $order $position $position]
  set order [lindex $chains $to]
  set order [linsert $order [lsearch -exact $order $next] $inst]
  if {$from != $to} {
    set spare [expr {[lsearch -exact $order $inst] - 1}]
    if {$spare < 0 || [string match *.meta* [[lindex $order $spare] getName]]} {
      set spare [expr {[lsearch -exact $order $next] + 1}]
    }
    set traded [lindex $order $spare]
    set order [lreplace $order $spare $spare]
    lset chains $from [linsert [lindex $chains $from] $position $traded]
  }
  lset chains $to $order
}
set moved [llength $metas]
puts "scan: $moved synchroniser first stages placed ahead of their second stage"

# Stitching
# SDFH has only QN, so every stage inverts. SI takes the previous QN, and the
# last QN reaches scan_out through a buffer placed beside the last flop.
# The SI tie net is dont_touch, so it is released first.
set old_si_nets {}
foreach order $chains {
  foreach inst $order {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      lappend old_si_nets $net
    }
  }
}
set by_name [dict create]
foreach net $old_si_nets {
  dict set by_name [$net getName] $net
}
set old_si_nets [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
foreach net $old_si_nets {
  $net setDoNotTouch 0
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }

  set previous [$scan_in getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [qn_net $inst]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIELO* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getOrigin]
  $buffer setPlacementStatus PLACED
}

# ties left without a load
set removed 0
foreach net $old_si_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $removed SI tie cells removed"

# chain list
set chain_file [open $::build_dir/scan_chains.txt w]
puts $chain_file "# generated by flow/scan_stitch.tcl: chain, clock, length, parity of scan_out against scan_in, then the registers from scan_in"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock [expr {$chain < $core_count ? "core_clk" : "fabric_clk"}]
  set parity [expr {[llength $order] % 2 ? "inverting" : "true"}]
  puts $chain_file "chain $chain $clock [llength $order] $parity"
  foreach inst $order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  set wire 0.0
  set last ""
  foreach inst $order {
    if {$last ne ""} {
      lassign [$last getOrigin] x0 y0
      lassign [$inst getOrigin] x1 y1
      set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    set last $inst
  }
  puts [format "chain %2d %-10s %5d registers %-9s %7.0f um between flops" $chain $clock [llength $order] $parity $wire]
}
close $chain_file

# new port nets cross the die, so they are buffered before the tree
source $::rc_tcl
read_sdc $::sdc_file
set_dont_use $::dont_use_cells
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $::build_dir/6_scan.odb
write_verilog $::build_dir/6_scan.v
