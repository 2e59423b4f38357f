# Clock latency, skew and slew of a built tree at one corner, held to the sign-off bounds
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/config.tcl

set corner typical
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
set clock_odb $::build_dir/7_cts.odb
if {[info exists ::env(CLOCK_ODB)]} {
  set clock_odb $::env(CLOCK_ODB)
}

# Port registers may sit 5% of the period or 30 ps from the mean, whichever
# is more, and clock pins may see 60 ps of slew at the typical corner.
set port_share 0.05
set port_least 30.0
set slew_limit 60.0

read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::macro_lef
foreach lib $::lib_files($corner) {
  read_liberty $lib
}
read_db $clock_odb

# Spoiled copy
# With CLOCK_SPOIL set, every clock buffer is swapped to BUFx2 in memory, so
# the typical corner must fail on clock-pin slew.
if {[info exists ::env(CLOCK_SPOIL)]} {
  set weakest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
        && [string match BUF* [[$inst getMaster] getName]] && [$inst swapMaster $weakest]} {
      incr swapped
    }
  }
  puts "clock report: $swapped clock buffers swapped to BUFx2 in memory"
}
set ::clock_tree_built 1
read_sdc $::sdc_file
source $::rc_tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Registers behind input ports and ahead of output ports. The scan enable
# and test mode are held by case analysis and reach every register, so they
# are left out.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]] == 0 && $name ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin direction] eq "input"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set failures {}
set report [open $::report_dir/clock_$corner.rpt w]
puts $report [format "%-11s %-6s %6s %8s %8s %8s %7s %9s %8s" clock sinks count min_ps mean_ps max_ps skew_ps slew_ps port_off]
foreach clock {core_clk fabric_clk} {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max($port_share * $period, $port_least)}]
  set flops {}
  set macros {}
  set flop_slews {}
  set macro_slews {}
  set flop_latency [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::macro_name || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set time [latency $pin]
    lappend flops $time
    lappend flop_slews [get_property $pin slew_max]
    dict set flop_latency [get_full_name $cell] $time
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == $::macro_name" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set names [lmap arriving [get_property $pin clocks] {get_name $arriving}]
      if {$clock in $names} {
        lappend macros [latency $pin]
        lappend macro_slews [get_property $pin slew_max]
      }
    }
  }
  lassign [spread $flops] low mean high
  set worst_slew [tcl::mathfunc::max {*}$flop_slews {*}$macro_slews]

  set port_off 0.0
  set port_worst ""
  set port_count 0
  dict for {cell time} $flop_latency {
    if {[dict exists $port_registers $cell]} {
      incr port_count
      if {abs($time - $mean) > $port_off} {
        set port_off [expr {abs($time - $mean)}]
        set port_worst $cell
      }
    }
  }
  puts $report [format "%-11s %-6s %6d %8.1f %8.1f %8.1f %7.1f %9.1f %8.1f" \
    $clock flops [llength $flops] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$flop_slews] $port_off]
  if {[llength $macros] > 0} {
    lassign [spread $macros] macro_low macro_mean macro_high
    puts $report [format "%-11s %-6s %6d %8.1f %8.1f %8.1f %7.1f %9.1f" \
      $clock macros [llength $macros] $macro_low $macro_mean $macro_high [expr {$macro_high - $macro_low}] \
      [tcl::mathfunc::max {*}$macro_slews]]
  }
  puts $report [format "%-11s %d port registers, the farthest %s at %.1f ps from the mean (bound %.1f ps)" \
    $clock $port_count $port_worst $port_off $bar]

  if {$port_off > $bar} {
    lappend failures [format "%s: port register %s is %.1f ps from the mean, bound %.1f" $clock $port_worst $port_off $bar]
  }
  if {$corner eq "typical" && $worst_slew > $slew_limit} {
    lappend failures [format "%s: clock pin slew %.1f ps, limit %.1f" $clock $worst_slew $slew_limit]
  }
}
close $report
puts [read [open $::report_dir/clock_$corner.rpt]]

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock report: $corner corner passes"
