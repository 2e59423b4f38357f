# Slew and hold repair by threshold voltage swaps alone
# Sourced by flow/eco_swap.tcl on the rerouted database. A swap between the
# kit's LVT, RVT and SLVT cells keeps footprint and pins, so it needs no new
# wire. Slew: the driver of a pin near the limit at the slow corner is made
# faster. Hold: on a path short of the hold margin, a cell of the capture
# clock's own branch is made faster, or a cell of the launch clock's own
# branch or of the data path is made slower. A swap is kept only when the
# hold shortfall over every scene falls, setup at the slow corner stays at or
# above its floor and no pin goes over the slew limit.

namespace eval vt_fix {
  variable order {SL L R}
  variable hold_margin 2.0
  variable setup_floor 1.0
  variable slew_target 300.0
  variable scenes {slow typical fast}
  # The scene whose setup and slew the swaps keep
  variable setup_scene slow
  variable log {}
}

proc vt_fix::vt {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# The next master one step faster or slower, or "" at the end of the range
proc vt_fix::step {master direction} {
  variable order
  set parts [vt $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts base vt
  set index [lsearch $order $vt]
  set index [expr {$direction eq "faster" ? $index - 1 : $index + 1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Hold shortfall below the margin (ps, the SDC's time unit), summed over the worst path to each
# endpoint in each scene (ps, zero or negative)
proc vt_fix::hold_shortfall {} {
  variable scenes
  variable hold_margin
  set total 0.0
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin \
                        -group_path_count 2000 -endpoint_path_count 1] {
      set total [expr {$total + [sta::time_sta_ui [$path_end slack]] - $hold_margin}]
    }
  }
  return $total
}

proc vt_fix::measure {} {
  variable state
  set state [list [hold_shortfall] [setup_worst] [slew_violators]]
  return $state
}

proc vt_fix::setup_worst {} {
  variable setup_scene
  return [sta::worst_slack -max -scene $setup_scene]
}

proc vt_fix::slew_report {violators} {
  variable setup_scene
  set flags [expr {$violators ? "-violators" : ""}]
  sta::redirect_string_begin
  report_check_types -max_slew {*}$flags -scene $setup_scene -digits 2
  return [sta::redirect_string_end]
}

proc vt_fix::slew_violators {} {
  set count 0
  foreach line [split [vt_fix::slew_report 1] \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  return $count
}

proc vt_fix::instance_of {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  return [get_full_name $inst]
}

# Try one swap; keep it if the state is no worse and the hold shortfall falls
# (or, for a slew swap, if the pin's slew falls).
proc vt_fix::try {inst_name direction reason accept} {
  variable setup_floor
  variable log
  set inst [get_cells $inst_name]
  set old [get_property $inst ref_name]
  set new [step $old $direction]
  if {$new eq ""} {
    return 0
  }
  variable state
  lassign $state before_hold before_setup before_slew
  replace_cell $inst $new
  set hold [hold_shortfall]
  set setup [setup_worst]
  set slew [slew_violators]
  set floor [expr {min($setup_floor, $before_setup)}]
  set ok [expr {$setup >= $floor && $slew <= $before_slew && $hold >= $before_hold - 1e-6}]
  if {$ok && $accept eq "hold"} {
    set ok [expr {$hold > $before_hold + 1e-3}]
  }
  if {!$ok} {
    replace_cell $inst $old
    return 0
  }
  set state [list $hold $setup $slew]
  lappend log [format "%s %s -> %s (%s): hold shortfall %.2f -> %.2f ps, setup %.2f ps, slew misses %d" \
                 $inst_name $old $new $reason $before_hold $hold $setup $slew]
  puts "vt_fix: [lindex $log end]"
  return 1
}

# Slew: every driver of a pin over the target at the slow corner
proc vt_fix::repair_slew {} {
  variable slew_target
  set limit ""
  foreach line [split [vt_fix::slew_report 0] \n] {
    regexp {^\S+/\S+\s+([0-9.]+)\s+[0-9.]+} $line -> limit
  }
  if {$limit eq ""} {
    error "vt_fix: no slew limit found in the slew report"
  }
  measure
  set_max_transition $slew_target [current_design]
  set pins {}
  foreach line [split [vt_fix::slew_report 1] \n] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)} $line -> pin slew]} {
      lappend pins $pin
    }
  }
  set_max_transition $limit [current_design]
  set swapped 0
  set done {}
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver [instance_of $other]
      }
    }
    if {$driver eq "" || $driver in $done} {
      continue
    }
    lappend done $driver
    while {[try $driver faster "slew at $pin_name" slew]} {
      incr swapped
      if {[sta::time_sta_ui [get_property $pin slew_max]] <= $slew_target} {
        break
      }
    }
  }
  return $swapped
}

# Hold: walk each short path's cells, capture branch from the register
# upward first
proc vt_fix::path_cells {path_end} {
  set data {}
  set launch_clock {}
  set clock_seen 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [instance_of $pin]
    # The first clock pin back from the endpoint is the launch register's
    if {[regexp {/CLK$} [get_full_name $pin]]} {
      set clock_seen 1
    }
    if {$clock_seen} {
      if {$inst ni $launch_clock} { lappend launch_clock $inst }
    } elseif {[get_property $pin direction] eq "output"} {
      if {$inst ni $data} { lappend data $inst }
    }
  }
  set capture_clock {}
  foreach pin [[$path_end target_clk_path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [instance_of $pin]
    if {$inst ni $capture_clock} { lappend capture_clock $inst }
  }
  # Only the branches of their own: a common cell moves both ends
  set own_capture [lmap inst $capture_clock { if {$inst in $launch_clock} continue; set inst }]
  set own_launch [lmap inst $launch_clock { if {$inst in $capture_clock} continue; set inst }]
  return [list $own_capture $own_launch $data]
}

proc vt_fix::repair_hold {passes} {
  variable scenes
  variable hold_margin
  set swapped 0
  measure
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ends {}
    foreach scene $scenes {
      foreach path_end [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin \
                          -group_path_count 200 -endpoint_path_count 1] {
        lappend ends [list $scene [get_full_name [$path_end pin]]]
      }
    }
    if {![llength $ends]} {
      break
    }
    set progress 0
    foreach entry $ends {
      lassign $entry scene end_pin
      set path_end [lindex [find_timing_paths -path_delay min -scene $scene -to [get_pins $end_pin] \
                              -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $hold_margin} {
        continue
      }
      lassign [path_cells $path_end] own_capture own_launch data
      set candidates {}
      foreach inst $own_capture { lappend candidates [list $inst faster] }
      foreach inst [lreverse $data] { lappend candidates [list $inst slower] }
      foreach inst $own_launch { lappend candidates [list $inst slower] }
      foreach candidate $candidates {
        lassign $candidate inst direction
        if {[try $inst $direction "hold at $end_pin, $scene" hold]} {
          incr swapped
          set progress 1
          set path_end [lindex [find_timing_paths -path_delay min -scene $scene -to [get_pins $end_pin] \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
          if {[sta::time_sta_ui [$path_end slack]] >= $hold_margin} {
            break
          }
        }
      }
    }
    if {!$progress} {
      break
    }
  }
  return $swapped
}
