# fill stage registers, found behind the fill_in ports through any buffers
set fill_flops {}
set fill_ports 0
foreach bterm [$block getBTerms] {
  if {![string match fill_in_* [$bterm getName]]} {
    continue
  }
  incr fill_ports
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend fill_flops $inst
      } elseif {[$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
# One entry for each register, in name order. Sorting the handles would
# order them by memory address, which changes from run to run, and the group's
# order then changed the placement of the band.
set by_name [dict create]
foreach inst $fill_flops {
  dict set by_name [$inst getName] $inst
}
set fill_flops [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
if {[llength $fill_flops] != $fill_ports} {
  error "found [llength $fill_flops] fill stage registers for $fill_ports fill_in ports"
}

# Band at mid-height across the east third. Its height is sized from the flops' own area at a low
# density, because the drain column takes part of its width and 544 wires turn into it from both edges.
set fill_area 0.0
foreach inst $fill_flops {
  set master [$inst getMaster]
  set fill_area [expr {$fill_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set band_x0 [expr {$core_x0 + round(($die_width * $::fill_corridor_start - $core_x0) / $site_width) * $site_width}]
set band_width [expr {$core_x1 - $band_x0 - $macro_width - 2 * $halo_x}]
set band_rows [expr {int(ceil($fill_area / $::fill_band_density / $band_width / $row_height))}]
set band_y0 [expr {$core_y0 + round(($core_height - $band_rows * $row_height) / 2 / $row_height) * $row_height}]
set band_y1 [expr {$band_y0 + $band_rows * $row_height}]

set region [odb::dbRegion_create $block fill_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($band_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($band_y1 * $dbu)}]
set group [odb::dbGroup_create $region fill_band]
foreach inst $fill_flops {
  $group addInst $inst
}
puts [format "fill band: %d registers, %.3f to %.3f um wide, %.3f to %.3f um high" \
  [llength $fill_flops] $band_x0 $core_x1 $band_y0 $band_y1]
