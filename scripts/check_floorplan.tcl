# Holds the placed design to the floorplan and scan targets
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/config.tcl
source $project_dir/flow/floorplan_settings.tcl

# Bounds leave room for the 8 to 24% of cell growth that ASAP7 blocks show from the scan netlist to routing.
set region_density_limit 0.70
set placed_utilisation_limit 0.75
set slvt_share_limit 0.25

if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
} else {
  set placed_odb $::build_dir/5_dpl.odb
}
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
read_db $placed_odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area_um2 {box} {
  global dbu
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

proc overlap_um2 {box x0 y0 x1 y1} {
  global dbu
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {$dx * double($dy) / $dbu / $dbu}]
}

# outline
set core_area [area_um2 $core]
set die_aspect [expr {[$die dy] / double([$die dx])}]
lassign $::die_aspect_range aspect_min aspect_max
if {$die_aspect < $aspect_min || $die_aspect > $aspect_max} {
  fail [format "die aspect %.4f is outside %s" $die_aspect $::die_aspect_range]
}
set sized_area [odb::dbDoubleProperty_find $block sized_cell_area]
if {$sized_area eq "NULL"} {
  fail "the database does not record the cell area its outline was sized from"
  set sized_area 0.0
} else {
  set sized_area [$sized_area getValue]
}

# cells and macros
set macros {}
set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
  } elseif {[$master isCore]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
  }
}
set start_utilisation [expr {($sized_area + $macro_area) / $core_area}]
set placed_utilisation [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilisation: %.1f%% at the start (%.0f%% at RTL freeze), %.1f%% placed" \
  [expr {100 * $start_utilisation}] [expr {100 * $::core_utilisation}] [expr {100 * $placed_utilisation}]]

# core as sized at RTL freeze
lassign $::core_size frozen_width frozen_height
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
  fail [format "core is %.3f x %.3f um, not %.3f x %.3f um as fixed at RTL freeze" \
    $core_width $core_height $frozen_width $frozen_height]
}
if {$placed_utilisation > $placed_utilisation_limit} {
  fail [format "placed utilisation %.1f%% is above %.0f%%" [expr {100 * $placed_utilisation}] [expr {100 * $placed_utilisation_limit}]]
}

# macro columns and orientation
lassign $::macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set column_edge [dict create fwd [$core xMin] drain [$core xMax]]
set copies {fwd 0 drain 0}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_(fwd|drain)} $name -> copy]} {
    fail "macro $name belongs to neither store buffer copy"
    continue
  }
  dict incr copies $copy
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_box [[$inst findITerm {rdata_out[0]}] getBBox]
  set pins_east [expr {[$pin_box xMin] > $centre_x}]
  if {$copy eq "fwd" && !$pins_east} {
    fail "forward macro $name has its pins facing west, away from the table"
  }
  if {$copy eq "drain" && $pins_east} {
    fail "drain macro $name has its pins facing east, away from the table"
  }
  if {$copy eq "fwd" && $centre_x > [$core xMin] + ([$core dx]) / 3} {
    fail "forward macro $name is not in the west third"
  }
  if {$copy eq "drain" && $centre_x < [$core xMax] - ([$core dx]) / 3} {
    fail "drain macro $name is not in the east third"
  }
}
if {[dict get $copies fwd] != 4 || [dict get $copies drain] != 4} {
  fail "expected four macros in each copy, found $copies"
}

# keep-outs
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach cell $cells {
    if {[overlap_um2 [$cell getBBox] $x0 $y0 $x1 $y1] > 0} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells lie in the halo of [$inst getName]"
  }
}

# region densities
set fwd_right [$core xMin]
set drain_left [$core xMax]
foreach inst $macros {
  if {[string match *g_fwd* [$inst getName]]} {
    set fwd_right [expr {max($fwd_right, [[$inst getBBox] xMax])}]
  } else {
    set drain_left [expr {min($drain_left, [[$inst getBBox] xMin])}]
  }
}
set hold_band [expr {round($::hold_buffer_band * $dbu)}]
set band_fwd [expr {$fwd_right + $halo_x + $hold_band}]
set band_drain [expr {$drain_left - $halo_x - $hold_band}]
set corridor [expr {round([$die dx] * $::fill_corridor_start)}]
set regions [list \
  "forward column" [$core xMin] $band_fwd \
  "compare array" $band_fwd $corridor \
  "fill corridor" $corridor $band_drain \
  "drain column" $band_drain [$core xMax]]
puts [format "%-16s %9s %9s %9s %8s" region x0_um x1_um free_um2 density]
foreach {region x0 x1} $regions {
  set y0 [$core yMin]
  set y1 [$core yMax]
  set free [expr {($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [odb::new_Rect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    set free [expr {$free - [overlap_um2 $keepout $x0 $y0 $x1 $y1]}]
  }
  set used 0.0
  foreach cell $cells {
    set used [expr {$used + [overlap_um2 [$cell getBBox] $x0 $y0 $x1 $y1]}]
  }
  set density [expr {$used / $free}]
  puts [format "%-16s %9.2f %9.2f %9.0f %7.1f%%" $region [um $x0] [um $x1] $free [expr {100 * $density}]]
  if {$density > $region_density_limit} {
    fail [format "%s region is %.1f%% dense, above %.0f%%" $region [expr {100 * $density}] [expr {100 * $region_density_limit}]]
  }
}

# pin sides
set interfaces {
  west {desc_* store_* fwd_*}
  east {mem_* ahb_*}
  fill_in {fill_in_*}
  fill_out {fill_out_*}
  test {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode scan_in* scan_out* mbist_*}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set interface ""
  dict for {candidate patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set interface $candidate
      }
    }
  }
  set box [$bterm getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch $interface {
    west {
      set ok [expr {[$box xMin] == [$die xMin]}]
    }
    east {
      set ok [expr {[$box xMax] == [$die xMax]}]
    }
    fill_in {
      set ok [expr {[$box yMin] == [$die yMin] && $centre_x >= $corridor}]
    }
    fill_out {
      set ok [expr {[$box yMax] == [$die yMax] && $centre_x >= $corridor}]
    }
    test {
      set ok [expr {[$box yMin] == [$die yMin] && $centre_x <= [$die dx] / 3}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "port $name is not on the edge of its interface ($interface)"
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more ports are off their edges"
}

# scan
foreach port {scan_in scan_out} {
  for {set chain 0} {$chain < 16} {incr chain} {
    if {[$block findBTerm "$port\[$chain\]"] eq "NULL"} {
      fail "port $port\[$chain\] is missing"
    }
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]

proc source_net {net} {
  set inverted 0
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} {
      return [list $net $inverted]
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list $net $inverted]
}

set flops 0
set plain 0
set wrong_enable 0
set open_input 0
set enable_nets [dict create]
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  incr flops
  if {![string match SDFH* $master]} {
    incr plain
    continue
  }
  set enable [[$cell findITerm SE] getNet]
  if {$enable eq "NULL" || [[$cell findITerm SI] getNet] eq "NULL"} {
    incr open_input
    continue
  }
  if {![dict exists $enable_nets $enable]} {
    dict set enable_nets $enable [source_net $enable]
  }
  if {[dict get $enable_nets $enable] ne [list $scan_enable 0]} {
    incr wrong_enable
  }
}
puts "scan: $flops flops, $plain without scan, $open_input with SE or SI open, $wrong_enable with SE not on scan_en"
if {$flops == 0 || $plain > 0 || $open_input > 0 || $wrong_enable > 0} {
  fail "not every flop is a scan flop driven by scan_en"
}

# threshold voltage share
set vt_count [dict create R 0 L 0 SL 0]
foreach cell $cells {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$cell getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set vt_total [expr {[dict get $vt_count R] + [dict get $vt_count L] + [dict get $vt_count SL]}]
set slvt_share [expr {$vt_total > 0 ? [dict get $vt_count SL] / double($vt_total) : 0.0}]
puts [format "threshold voltage: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $vt_total \
  [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] [expr {100 * $slvt_share}]]
if {$vt_total == 0 || $slvt_share > $slvt_share_limit} {
  fail [format "SLVT share %.1f%% is above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
}

# routing layers
set top_layer [$tech findLayer $::max_routing_layer]
set limits [read [open $project_dir/signoff/mdu.limits.toml]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> limit_layer]} {
  fail "signoff/mdu.limits.toml gives no routing top_layer"
} elseif {$limit_layer ne $::max_routing_layer} {
  fail "flow routes up to $::max_routing_layer, the limits allow $limit_layer"
}
if {[$block getMaxRoutingLayer] != [$top_layer getRoutingLevel]} {
  fail "the database's top routing layer is level [$block getMaxRoutingLayer], not $::max_routing_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures in $placed_odb"
  exit 1
}
puts "check_floorplan: $placed_odb passes"
