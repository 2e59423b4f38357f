# Release 1.1 netlist ECO on release 1.0's final database: STATUS error bits
# cleared by a write of one. Every cell and net it needs is found from the
# registers that the RTL names, and every new cell goes into free sites beside
# the logic that it serves, with no start cell moved.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/config.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
foreach lib $::lib_files(slow) {
  read_liberty $lib
}
read_db $::build_dir/10_final.odb
set eco_dir $::project_dir/build/eco
file mkdir $eco_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer

# Queries
proc find_cell {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no cell driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# The pin of a load cell that sits on a net
proc load_pin {net inst} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] does not load [$net getName]"
}

# Edits
set added {}
proc add_cell {master name} {
  set name [string map {[ \\[ ] \\]} $name]
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lappend ::added $cell
  return $cell
}

# A net and a cell of the same name can't both stand in the Verilog netlist.
proc add_net {name} {
  set name [string map {[ \\[ ] \\]} $name]
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set touched [dict create]
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# A new gate on a new net, its inputs given as pin and net pairs
proc gate {master name inputs} {
  set cell [add_cell $master $name]
  foreach {pin net} $inputs {
    connect $cell $pin $net
  }
  set out [add_net ${name}_out]
  connect $cell Y $out
  return $out
}

# Moves one input pin of an existing cell onto a new gate whose A takes the old net
set place_near [dict create]
proc insert_gate {iterm master name other_inputs} {
  set out [gate $master $name [list A [$iterm getNet] {*}$other_inputs]]
  dict set ::place_near [lindex $::added end] [$iterm getInst]
  connect [$iterm getInst] [[$iterm getMTerm] getName] $out
  return $out
}

global_route -start_incremental

# Fabric side: write decode for STATUS
# The CTRL decode has write_done and phase_word[9:1] == 0 in one AND3, fed by
# an AND4 of the phase flags with phase_word[1] and an AND of phase_word[9:2].
set fabric u_regs.u_fabric
set word_qn {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend word_qn [pin_net [find_cell "$fabric.phase_word\[$bit\]\$_DFF_P_"] QN]
}
set upper_zero {}
foreach iterm [[lindex $word_qn 2] getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND* [[$load getMaster] getName]]} {
    set upper_zero [pin_net $load Y]
  }
}
if {$upper_zero eq ""} {
  error "eco: no AND on phase_word\[2\]"
}
set decode {}
foreach iterm [$upper_zero getITerms] {
  if {[$iterm isInputSignal]} {
    set decode [$iterm getInst]
  }
}
expect_master $decode AND3*
set reset_ok {}
set phase_flags {}
foreach net [input_nets $decode] {
  if {$net eq $upper_zero} {
    continue
  }
  set cell [driver $net]
  if {[lsearch -exact [input_nets $cell] [lindex $word_qn 1]] >= 0} {
    expect_master $cell AND4*
    foreach flag [input_nets $cell] {
      if {$flag ne [lindex $word_qn 1]} {
        lappend phase_flags $flag
      }
    }
  } else {
    set reset_ok $net
  }
}
if {$reset_ok eq "" || [llength $phase_flags] != 3} {
  error "eco: the CTRL write decode has another structure"
}

set word1 [gate INVx1_ASAP7_75t_R $fabric.eco_word1 [list A [lindex $word_qn 1]]]
set write_done [gate AND4x1_ASAP7_75t_R $fabric.eco_write_done \
  [list A $reset_ok B [lindex $phase_flags 0] C [lindex $phase_flags 1] D [lindex $phase_flags 2]]]
set write_status [gate AND4x1_ASAP7_75t_R $fabric.eco_write_status \
  [list A $write_done B $upper_zero C $word1 D [lindex $word_qn 0]]]

# Fabric side: handshake send and resets
# cfg_data[0] takes ctrl[0] through an AOI21 whose A2 is the inverted send
# and whose B is an AND2 of ctrl[0] and the send. The send is an AND4 of the
# handshake state and a NOR2 that is high while neither reset is asserted.
set data0 [find_cell "$fabric.cfg_data\[0\]\$_DFFE_PP_"]
set mux [driver [pin_net $data0 D]]
expect_master $mux AOI21*
set send_n [pin_net $mux A2]
set take [driver [pin_net $mux B]]
expect_master $take AND2*
set ctrl0_qn [pin_net [find_cell "$fabric.ctrl\[0\]\$_SDFF_PN1_"] QN]
set send {}
foreach net [input_nets $take] {
  if {$net ne $ctrl0_qn} {
    set send $net
  }
}
set send_and [driver $send]
while {[string match BUF* [[$send_and getMaster] getName]]} {
  set send_and [driver [lindex [input_nets $send_and] 0]]
}
expect_master $send_and AND4*
set both_reset_ok {}
foreach net [input_nets $send_and] {
  if {[string match NOR2* [[[driver $net] getMaster] getName]]} {
    set both_reset_ok $net
  }
}
if {$both_reset_ok eq ""} {
  error "eco: no reset term in the handshake send"
}

# Write data bits 2:0 past their input buffers
proc buffered_port {name} {
  set net [[$::block findBTerm $name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      break
    }
    set net [pin_net $load Y]
  }
  return $net
}

# Pending set by a STATUS write
# The pending flop is set through either reset, so the write can be ORed in
# ahead of its D pin.
set pending [find_cell "$fabric.pending\$_SDFF_PP1_"]
insert_gate [$pending findITerm D] OR2x2_ASAP7_75t_R $fabric.eco_pending [list B $write_status]

# Clear flops and the new handshake bits
# Flops have only QN, so the held clear and data bits are used inverted:
# clear_pending = resets_ok & (clear_pending & !send | write_status & hwdata)
# cfg_data = send ? clear_pending : cfg_data
set flop SDFHx1_ASAP7_75t_R
set fabric_clock [pin_net $data0 CLK]
set fabric_scan_enable [pin_net $data0 SE]
set new_flops {}
for {set bit 0} {$bit < 3} {incr bit} {
  set pending_flop [add_cell $flop "$fabric.clear_pending\[$bit\]\$_SDFF_PP0_"]
  set data_flop [add_cell $flop "$fabric.cfg_data\[[expr {$bit + 10}]\]\$_DFFE_PP_"]
  set pending_qn [add_net "$fabric.clear_pending_n\[$bit\]"]
  set data_qn [add_net "$fabric.cfg_data_n\[[expr {$bit + 10}]\]"]
  connect $pending_flop QN $pending_qn
  connect $data_flop QN $data_qn

  set data_bit [buffered_port "ahb_hwdata\[$bit\]"]
  set kept [gate NOR2x1_ASAP7_75t_R $fabric.eco_clear_kept_$bit [list A $pending_qn B $send]]
  set written [gate AND2x2_ASAP7_75t_R $fabric.eco_clear_written_$bit [list A $write_status B $data_bit]]
  set next [gate OA21x2_ASAP7_75t_R $fabric.eco_clear_next_$bit \
    [list A1 $kept A2 $written B $both_reset_ok]]
  connect $pending_flop D $next
  set load [gate AOI22x1_ASAP7_75t_R $fabric.eco_cfg_data_next_$bit \
    [list A1 $data_qn A2 $send_n B1 $pending_qn B2 $send]]
  connect $data_flop D $load

  foreach cell [list $pending_flop $data_flop] {
    connect $cell CLK $fabric_clock
    connect $cell SE $fabric_scan_enable
    lappend new_flops [list $cell fabric_clk $data0]
  }
}

# CONFIG version 3
# CONFIG sets read data bits 3, 4, 12, 19 and 25 (TABLE_DEPTH 24, 16 hold
# entries, 8 credits, version 2), and all five take one net that is low when
# word 3 is read. Bit 24 now reads 1 as well, so its inverted read value
# is ANDed with that net.
proc cone_nets {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  set cell [driver $net]
  if {[string match SDF* [[$cell getMaster] getName]]} {
    return $nets
  }
  foreach input [input_nets $cell] {
    lappend nets {*}[cone_nets $input [expr {$depth - 1}]]
  }
  return [lsort -unique $nets]
}
proc read_data_cone {bit} {
  set cell [find_cell "$::fabric.ahb_hrdata\[$bit\]\$_SDFFE_PN0P_"]
  return [cone_nets [pin_net $cell D] 4]
}
set config_bits {3 4 12 19 25}
set shared [read_data_cone 3]
foreach bit [lrange $config_bits 1 end] {
  set cone [read_data_cone $bit]
  set shared [lmap net $shared {expr {[lsearch -exact $cone $net] >= 0 ? $net : [continue]}}]
}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit in $config_bits} {
    continue
  }
  set cone [read_data_cone $bit]
  set shared [lmap net $shared {expr {[lsearch -exact $cone $net] < 0 ? $net : [continue]}}]
}
if {[llength $shared] != 1} {
  error "eco: [llength $shared] nets are shared by the CONFIG bits alone: [lmap net $shared {$net getName}]"
}
set not_config [lindex $shared 0]
set read24 [find_cell "$fabric.ahb_hrdata\[24\]\$_SDFFE_PN0P_"]
set gate24 [driver [pin_net $read24 D]]
expect_master $gate24 AND2*
set select24 {}
foreach net [input_nets $gate24] {
  if {[string match OAI22* [[[driver $net] getMaster] getName]]} {
    set select24 [driver $net]
  }
}
expect_master $select24 OAI22*
insert_gate [$select24 findITerm B2] AND2x2_ASAP7_75t_R $fabric.eco_config_version [list B $not_config]

# Core side: clear pulses
# cfg_take is low on the NAND2 of cfg_ack's QN and its D, where the D is the
# synchronised request with both resets.
set core u_regs.u_core
set ack [find_cell "$core.cfg_ack\$_SDFF_PP0_"]
set ack_d [pin_net $ack D]
set ack_qn [pin_net $ack QN]
set take_n {}
foreach iterm [$ack_d getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match NAND2* [[$load getMaster] getName]] &&
      [lsearch -exact [input_nets $load] $ack_qn] >= 0} {
    set take_n [pin_net $load Y]
  }
}
if {$take_n eq ""} {
  error "eco: no cfg_take in the core handshake"
}
set core_clock [pin_net $ack CLK]
set core_scan_enable [pin_net $ack SE]

# Sticky error bits
# Each flop's Q comes from an inverter on its QN, and one load of Q feeds the
# flop's own D cone. That load takes Q & !clear, so an event still sets the bit.
set sticky [list \
  u_desc.desc_error\$_SDFF_PN0_ \
  u_sdb.store_error\$_SDFFE_PN0P_ \
  u_sdb.u_forward.credit_error\$_SDFFE_PN0P_]
for {set bit 0} {$bit < 3} {incr bit} {
  set clear_flop [add_cell $flop "$core.error_clear\[$bit\]\$_SDFF_PN0_"]
  set clear_n [add_net "$core.error_clear_n\[$bit\]"]
  connect $clear_flop QN $clear_n
  set data_qn [$block findNet [string map {[ \\[ ] \\]} "$fabric.cfg_data_n\[[expr {$bit + 10}]\]"]]
  set take [gate NOR2x1_ASAP7_75t_R $core.eco_error_clear_next_$bit [list A $take_n B $data_qn]]
  connect $clear_flop D $take
  connect $clear_flop CLK $core_clock
  connect $clear_flop SE $core_scan_enable
  lappend new_flops [list $clear_flop core_clk $ack]

  set error_flop [find_cell [lindex $sticky $bit]]
  set error_q {}
  foreach iterm [[pin_net $error_flop QN] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set error_q [pin_net [$iterm getInst] Y]
    }
  }
  if {$error_q eq ""} {
    error "eco: no inverter on [$error_flop getName]/QN"
  }
  set loop_pin {}
  foreach iterm [$error_q getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [$load findITerm Y] eq "NULL"} {
      continue
    }
    if {[lsearch -exact [cone_nets [pin_net $error_flop D] 2] [pin_net $load Y]] >= 0} {
      set loop_pin $iterm
    }
  }
  if {$loop_pin eq ""} {
    error "eco: no hold term for [$error_flop getName]"
  }
  insert_gate $loop_pin AND2x2_ASAP7_75t_R [regsub {\$.*} [$error_flop getName] {}]_eco_clear [list B $clear_n]
}
puts "eco: [llength $added] cells added, [llength $new_flops] of them flops"

# Placement targets
# A flop goes beside the register whose clock leaf it shares, a gate put in
# front of a pin beside that pin's cell, and any other gate at the mean of
# the placed cells on its nets, clock and scan enable left out.
proc target {cell} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [lsearch -exact $::added $inst] < 0} {
        set location [$inst getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco: [$cell getName] has no placed neighbour"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach entry $new_flops {
  dict set place_near [lindex $entry 0] [lindex $entry 2]
}
foreach cell $added {
  if {[dict exists $place_near $cell]} {
    set location [[dict get $place_near $cell] getLocation]
  } else {
    set location [target $cell]
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
}

# Free sites
# Filler is taken out only in a window around each new cell's target. The
# other fillers keep their names and places, and only the new and the taken
# fillers show in a comparison with release 1.0.
set half_width [expr {4 * $dbu}]
set half_height [expr {int(1.35 * $dbu)}]
set windows {}
foreach cell $added {
  lassign [$cell getLocation] x y
  lappend windows [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
                        [expr {$x + $half_width}] [expr {$y + $half_height}]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend taken [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco: [llength $taken] fillers taken out around the new cells"

# Legalise the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set starts [dict create]
foreach cell $added {
  dict set starts $cell [$cell getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $added {
  lassign [dict get $starts $cell] x0 y0
  lassign [$cell getLocation] x1 y1
  puts [format "eco: %s %s at (%.3f, %.3f), %.2f um from its target" [$cell getName] [[$cell getMaster] getName] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
}

# Fillers back where no new cell sits
# The gaps left beside the new cells are filled by the finishing stage,
# whose fillers are named by row and site and so never clash with these.
set removed 0
foreach filler $taken {
  lassign $filler name master location orient
  set master [[ord::get_db] findMaster $master]
  set x0 [lindex $location 0]
  set y0 [lindex $location 1]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  set covered 0
  foreach cell $added {
    set box [$cell getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set covered 1
      break
    }
  }
  if {$covered} {
    incr removed
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
}
puts "eco: $removed fillers removed under the new cells"

check_placement -verbose

# Scan chains
# Each new flop is stitched in front of the nearest flop of its clock on one
# of that clock's shortest chains, so the lengths stay within one of each
# other. It takes over that flop's scan input net, and its QN becomes that
# flop's scan input. Every flop inverts, so the chain's parity flips.
set chain_file [open $::build_dir/7_scan_chains.txt]
set chains {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)} $line -> index clock length parity]} {
    lappend chains [dict create index $index clock $clock parity $parity flops {}]
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    set chain [lindex $chains end]
    dict lappend chain flops $name
    lset chains end $chain
  }
}
close $chain_file
foreach entry $new_flops {
  lassign $entry cell clock
  set shortest {}
  foreach chain $chains {
    if {[dict get $chain clock] eq $clock} {
      lappend shortest [llength [dict get $chain flops]]
    }
  }
  set shortest [tcl::mathfunc::min {*}$shortest]
  lassign [$cell getLocation] x y
  set best {}
  set best_distance {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[dict get $chain clock] ne $clock || [llength [dict get $chain flops]] != $shortest} {
      continue
    }
    set position 0
    foreach name [dict get $chain flops] {
      set flop [find_cell [string map {\\ {}} $name]]
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $index $position $flop]
        set best_distance $distance
      }
      incr position
    }
  }
  lassign $best index position next
  set scan_net [pin_net $next SI]
  connect $cell SI $scan_net
  connect $next SI [pin_net $cell QN]
  set chain [lindex $chains $index]
  dict set chain flops [linsert [dict get $chain flops] $position [string map {\\ {}} [$cell getName]]]
  dict set chain parity [expr {[dict get $chain parity] eq "true" ? "inverting" : "true"}]
  lset chains $index $chain
  puts [format "eco: %s stitched into chain %d in front of %s, %.2f um away" [$cell getName] \
    [dict get $chain index] [$next getName] [expr {double($best_distance) / $dbu}]]
}
set chain_file [open $eco_dir/7_scan_chains.txt w]
puts $chain_file "# generated by eco/status_clear.tcl from build/flow/7_scan_chains.txt: chain, clock, length, parity of scan_out against scan_in, then the registers from scan_in"
foreach chain $chains {
  dict with chain {
    puts $chain_file "chain $index $clock [llength $flops] $parity"
    foreach name $flops {
      puts $chain_file "  $name"
    }
  }
}
close $chain_file

# Wires over the new cells
# Release 1.0's route ran M1 wires over filler sites, and such a wire now
# shorts to a new cell's pins or blockages. Every net with a wire shape on a
# layer of a new cell's master within the layer's spacing of the cell is
# routed again too.
set cell_layers [dict create]
foreach cell $added {
  set layers {}
  foreach mterm [[$cell getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach box [[$cell getMaster] getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set box [$cell getBBox]
    dict lappend cell_layers $layer [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                                          [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
  }
}
proc over_new_cell {layer x0 y0 x1 y1} {
  if {![dict exists $::cell_layers $layer]} {
    return 0
  }
  foreach area [dict get $::cell_layers $layer] {
    lassign $area ax0 ay0 ax1 ay1
    if {$x1 > $ax0 && $x0 < $ax1 && $y1 > $ay0 && $y0 < $ay1} {
      return 1
    }
  }
  return 0
}
set walker [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set hit 0
  $walker begin [$net getWire]
  while {!$hit && [$walker getNextPath $path]} {
    while {!$hit && [$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {[over_new_cell $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    lappend crossing [$net getName]
    dict set touched [$net getName] 1
  }
}
odb::delete_dbWirePathItr $walker
puts "eco: [llength $crossing] nets with wires over the new cells routed again: [join $crossing {, }]"

# Routes
# The global router gives the touched nets new guides. Their detailed wires
# are taken up by the routing stage.
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
global_connect
set net_file [open $eco_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $net_file $name
}
close $net_file
puts "eco: [dict size $touched] nets touched"
write_db $eco_dir/1_netlist.odb
