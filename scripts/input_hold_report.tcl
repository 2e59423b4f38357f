# Hold buffers on input paths, and when the registers that capture the
# inputs are clocked against the mean clock arrival that the port budgets
# count from. Reads a database after the clock tree (INPUT_HOLD_DB, default
# build/flow/8_grt.odb), with placement parasitics, at the slow corner.
# For each group of ports (the name before the index) it prints the ports,
# the hold buffers between the pins and their first registers, and the
# range of those registers' clock arrivals less the mean.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/config.tcl
read_lef $::tech_lef
foreach lef $::cell_lefs { read_lef $lef }
read_lef $::macro_lef
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::lib_files($corner) { read_liberty -corner $corner $lib }
}
set db $::build_dir/8_grt.odb
if {[info exists ::env(INPUT_HOLD_DB)]} { set db $::env(INPUT_HOLD_DB) }
read_db $db
set ::clock_tree_built 1
read_sdc $::sdc_file
source $::rc_tcl
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]

# Follow a net through buffers to the registers it reaches, counting the
# hold buffers (named hold* by the resizer) on the way.
proc walk {net depth} {
  global hold_count registers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && $depth < 20} {
      if {[string match hold* [$inst getName]]} { incr hold_count }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { walk [$out getNet] [expr {$depth + 1}] }
      }
    } elseif {[regexp {^S?DF} $master]} {
      lappend registers [$inst getName]
    }
  }
}

set groups [dict create]
set total 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set hold_count 0
  set registers {}
  walk $net 0
  incr total $hold_count
  set group [regsub {\[.*$} [$bterm getName] {}]
  if {![dict exists $groups $group]} { dict set groups $group [list 0 0 {}] }
  lassign [dict get $groups $group] ports holds offsets
  foreach register $registers {
    set pin [get_pins -quiet $register/CLK]
    if {[llength $pin]} { lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}] }
  }
  dict set groups $group [list [incr ports] [incr holds $hold_count] $offsets]
}
if {$total == 0 || [dict size $groups] == 0} {
  error "input hold report: no input ports or no hold buffers found in $db"
}
puts [format "mean clock arrival at the slow corner: %.1f ps" $mean]
puts [format "%-16s %6s %13s %24s" group ports "hold buffers" "first registers - mean"]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] ports holds offsets
  if {$holds == 0} continue
  set range [expr {[llength $offsets] ? [format "%6.1f to %6.1f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]] : "no register"}]
  puts [format "%-16s %6d %13d %24s" $group $ports $holds $range]
}
puts "hold buffers on input paths: $total"
