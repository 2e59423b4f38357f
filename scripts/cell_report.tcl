# Cell mix, utilisation and local density of a placed or routed database
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/config.tcl

set cell_odb $::build_dir/10_final.odb
if {[info exists ::env(CELL_ODB)]} {
  set cell_odb $::env(CELL_ODB)
}
set slvt_limit_pct 25.0
set bin_um 10.0

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
read_db $cell_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spoiled copy
# With CELL_REPORT_SPOIL set, a third of the logic cells are swapped to their
# SLVT twins in memory, so the SLVT bound must fail.
if {[info exists ::env(CELL_REPORT_SPOIL)]} {
  set db [ord::get_db]
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[incr index] % 3 != 0 || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "cell report: $swapped cells swapped to SLVT in memory"
}

# Cell mix
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
set cell_area 0.0
set macro_area 0.0
set skipped {FILLER* TAPCELL* DECAP*}
set shapes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  lappend shapes [list [$inst getBBox] $area]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set fill 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set fill 1
    }
  }
  if {$fill} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    error "cell report: $name has no threshold-voltage suffix"
  }
  set flavour [dict get {R RVT L LVT SL SLVT} $tag]
  dict incr counts $flavour
}
if {$cells == 0} {
  error "cell report: no logic cells in $cell_odb"
}

# Utilisation
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Local density
# Every cell and macro, fill and taps included, is spread over the 10 um
# bins of the core by its overlap, and the fullest bin is reported.
set bin [expr {round($bin_um * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($bin)))}]
set rows [expr {int(ceil([$core dy] / double($bin)))}]
array set used {}
foreach shape $shapes {
  set box [lindex $shape 0]
  set x0 [expr {[$box xMin] - [$core xMin]}]
  set y0 [expr {[$box yMin] - [$core yMin]}]
  set x1 [expr {[$box xMax] - [$core xMin]}]
  set y1 [expr {[$box yMax] - [$core yMin]}]
  for {set column [expr {max(0, $x0 / $bin)}]} {$column <= min($columns - 1, ($x1 - 1) / $bin)} {incr column} {
    set left [expr {max($x0, $column * $bin)}]
    set right [expr {min($x1, ($column + 1) * $bin)}]
    for {set row [expr {max(0, $y0 / $bin)}]} {$row <= min($rows - 1, ($y1 - 1) / $bin)} {incr row} {
      set bottom [expr {max($y0, $row * $bin)}]
      set top [expr {min($y1, ($row + 1) * $bin)}]
      if {$right > $left && $top > $bottom} {
        set key $column,$row
        if {![info exists used($key)]} {
          set used($key) 0.0
        }
        set used($key) [expr {$used($key) + double($right - $left) * ($top - $bottom)}]
      }
    }
  }
}
set densest 0.0
set densest_bin ""
foreach key [array names used] {
  lassign [split $key ,] column row
  set width [expr {min($bin, [$core dx] - $column * $bin)}]
  set height [expr {min($bin, [$core dy] - $row * $bin)}]
  set density [expr {100.0 * $used($key) / (double($width) * $height)}]
  if {$density > $densest} {
    set densest $density
    set densest_bin [format "%.0f, %.0f um" [expr {($column * $bin + [$core xMin]) / double($dbu)}] \
      [expr {($row * $bin + [$core yMin]) / double($dbu)}]]
  }
}

# Report
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "cell report: %s" $cell_odb]
puts [format "  logic cells        %d" $cells]
foreach flavour {LVT RVT SLVT} {
  puts [format "  %-18s %d (%.1f%%)" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts [format "  cell area          %.1f um2" $cell_area]
puts [format "  macro area         %.1f um2" $macro_area]
puts [format "  core area          %.1f um2" $core_area]
puts [format "  utilisation        %.1f%%" $utilisation]
puts [format "  densest %.0f um bin  %.1f%% at %s" $bin_um $densest $densest_bin]
if {$slvt_pct > $slvt_limit_pct} {
  error [format "cell report: SLVT share %.1f%% is over %.0f%%" $slvt_pct $slvt_limit_pct]
}
puts [format "cell report: SLVT share %.1f%% within %.0f%%" $slvt_pct $slvt_limit_pct]
