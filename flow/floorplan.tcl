set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/floorplan_settings.tcl

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
foreach lib $::lib_files(slow) {
  read_liberty $lib
}

read_verilog $::build_dir/1_synth.v
link_design mdu

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
foreach lib [$db getLibs] {
  set row_site [$lib findSite $::site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

lassign $::core_size core_width core_height
set start_utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set margin_x [expr {$::core_margin_sites * $site_width}]
set margin_y [expr {$::core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_aspect [expr {$die_height / $die_width}]
lassign $::die_aspect_range aspect_min aspect_max
if {$die_aspect < $aspect_min || $die_aspect > $aspect_max} {
  error "die aspect [format %.4f $die_aspect] is outside $::die_aspect_range"
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, aspect %.4f, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $die_aspect [expr {100 * $start_utilisation}]]

initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::tracks_tcl
odb::dbDoubleProperty_create $block sized_cell_area $cell_area

source $flow_dir/macros.tcl

# taps, rows cut around the macros
lassign $::macro_halo halo_x halo_y
tapcell -distance $::tap_distance \
  -tapcell_master $::tap_cell \
  -endcap_master $::tap_cell \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

source $flow_dir/scan_replace.tcl
source $flow_dir/fill_band.tcl
source $flow_dir/pins.tcl

report_design_area
write_db $::build_dir/2_floorplan.odb
