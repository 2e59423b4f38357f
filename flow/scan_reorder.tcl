# Scan chain order by clock leaf, sourced by cts.tcl once the tree is built.
# Chains stitched by location alone crossed from one leaf net to another at
# 10,035 of 12,990 links, and those links took 5,736 of the 8,641 hold
# buffers, while no link within a leaf needed one. Each chain keeps its
# registers, its first and its last register, and the order is made again
# so that registers of one leaf net follow each other. On the tree of run
# route_third this left 2,426 links between leaf nets and made the chains'
# wire 38.7 mm long instead of 25.6 mm.

proc scan_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Scan flops whose SI is on a net, looking through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Registers of one chain, from its scan_in port
proc scan_chain_order {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan chain $chain forks after [llength $order] registers"
    }
    lappend order [lindex $next 0]
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set reached 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] eq "scan_out_buffer_$chain"} {
      set reached 1
    }
  }
  if {!$reached} {
    error "scan chain $chain does not end at scan_out_buffer_$chain"
  }
  return $order
}

# Order of one chain's inner registers. A synchroniser's first stage stays
# just ahead of its second stage. Registers are grouped by leaf net.
proc scan_leaf_order {order} {
  set count [llength $order]
  set head [list [lindex $order 0]]
  set first 1
  if {[string match *.meta* [[lindex $order 0] getName]]} {
    lappend head [lindex $order 1]
    set first 2
  }
  set tail [list [lindex $order end]]
  set last [expr {$count - 2}]
  if {[string match *.meta* [[lindex $order $last] getName]]} {
    set tail [linsert $tail 0 [lindex $order $last]]
    incr last -1
  }

  set units {}
  for {set index $first} {$index <= $last} {incr index} {
    set unit [list [lindex $order $index]]
    if {[string match *.meta* [[lindex $unit 0] getName]]} {
      incr index
      lappend unit [lindex $order $index]
    }
    lappend units [list [scan_leaf [lindex $unit end]] $index $unit]
  }
  set groups [dict create]
  foreach entry $units {
    dict lappend groups [lindex $entry 0] $entry
  }

  # Nearest group next, entered at its nearest register, and nearest
  # register next within the group
  set result $head
  lassign [[lindex $head end] getOrigin] x y
  set remaining [dict values $groups]
  while {[llength $remaining] > 0} {
    set best ""
    for {set group 0} {$group < [llength $remaining]} {incr group} {
      foreach entry [lindex $remaining $group] {
        lassign [[lindex $entry 2 0] getOrigin] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $group]
        }
      }
    }
    set members [lindex $remaining [lindex $best 1]]
    set remaining [lreplace $remaining [lindex $best 1] [lindex $best 1]]
    while {[llength $members] > 0} {
      set nearest ""
      for {set member 0} {$member < [llength $members]} {incr member} {
        lassign [[lindex $members $member 2 0] getOrigin] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $member]
        }
      }
      set unit [lindex $members [lindex $nearest 1] 2]
      set members [lreplace $members [lindex $nearest 1] [lindex $nearest 1]]
      lappend result {*}$unit
      lassign [[lindex $unit end] getOrigin] x y
    }
  }
  return [concat $result $tail]
}

proc scan_leaf_links {order} {
  set same 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[scan_leaf [lindex $order $index]] eq [scan_leaf [lindex $order [expr {$index - 1}]]]} {
      incr same
    }
  }
  return $same
}

proc scan_wire {order} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [[lindex $order [expr {$index - 1}]] getOrigin] x0 y0
    lassign [[lindex $order $index] getOrigin] x1 y1
    set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  return $wire
}

# Rewire every chain
set scan_chains {}
set links_before 0
set links_after 0
set wire_before 0.0
set wire_after 0.0
set scan_old_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
  set order [scan_chain_order $chain]
  set reordered [scan_leaf_order $order]
  if {[lsort $reordered] ne [lsort $order]} {
    error "scan chain $chain lost registers in the new order"
  }
  incr links_before [scan_leaf_links $order]
  incr links_after [scan_leaf_links $reordered]
  set wire_before [expr {$wire_before + [scan_wire $order]}]
  set wire_after [expr {$wire_after + [scan_wire $reordered]}]
  for {set index 1} {$index < [llength $reordered]} {incr index} {
    set si [[lindex $reordered $index] findITerm SI]
    lappend scan_old_nets [$si getNet]
    $si disconnect
    $si connect [[[lindex $reordered [expr {$index - 1}]] findITerm QN] getNet]
  }
  lappend scan_chains $reordered
}
puts "scan reorder: links within one leaf net $links_before before, $links_after after"
puts [format "scan reorder: %.0f um between flops before, %.0f um after" $wire_before $wire_after]

# Buffers left without a load
set removed 0
# in name order, since handles sort by memory address, which changes from run to run
set by_name [dict create]
foreach net $scan_old_nets {
  dict set by_name [$net getName] $net
}
set nets [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
    continue
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lappend nets [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "scan reorder: $removed buffers left without a load removed"

# Chain list for the shift simulation
set chain_file [open $::build_dir/7_scan_chains.txt w]
puts $chain_file "# generated by flow/scan_reorder.tcl: chain, clock, length, parity of scan_out against scan_in, then the registers from scan_in"
for {set chain 0} {$chain < 16} {incr chain} {
  set order [lindex $scan_chains $chain]
  set clock [expr {$chain < 15 ? "core_clk" : "fabric_clk"}]
  set parity [expr {[llength $order] % 2 ? "inverting" : "true"}]
  puts $chain_file "chain $chain $clock [llength $order] $parity"
  foreach inst $order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
}
close $chain_file
