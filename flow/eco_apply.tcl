# Threshold voltage swaps applied to a routed database
# The kit's LVT, RVT and SLVT cells share their footprint and pins, so a swap
# by odb keeps every wire. The stage stops if any net loses its wires.
# APPLY_STAGE selects the swaps:
# - swap (the default): flow/eco_swap.tcl's, from 9_eco.odb to 9_swap.odb;
# - shift: flow/shift_hold.tcl's, from 9_swap.odb to 9_shift.odb.
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
set stage [expr {[info exists ::env(APPLY_STAGE)] ? $::env(APPLY_STAGE) : "swap"}]
switch $stage {
  swap { lassign {9_eco 9_swaps.txt 9_swap} db_in swap_file db_out }
  shift { lassign {9_swap 9_shift_swaps.txt 9_shift} db_in swap_file db_out }
  default { error "eco apply: APPLY_STAGE must be swap or shift, not $stage" }
}

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
read_db $::build_dir/$db_in.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc wired_nets {block} {
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  return $wired
}
set wired_before [wired_nets $block]

set swapped 0
set swaps [open $::build_dir/$swap_file]
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco apply: no cell $name or no master $master_name"
  }
  set old [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]} {
    error "eco apply: $name from $old to $master_name is more than a threshold voltage swap"
  }
  if {![$inst swapMaster $master]} {
    error "eco apply: $name could not be swapped to $master_name"
  }
  incr swapped
}
close $swaps

set wired_after [wired_nets $block]
if {$wired_after ne $wired_before} {
  error "eco apply: [expr {[llength $wired_before] - [llength $wired_after]}] nets lost their wires"
}
puts "eco apply: $swap_file, $swapped cells swapped, [llength $wired_after] routed nets kept their wires"
write_db $::build_dir/$db_out.odb
