# ============================================================================
# pfe_reports.tcl : clock, timing and area reports of the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Latency of a clock's rising edge at a pin, midway between early and late,
# in ps; empty where the clock does not reach the pin
proc clock_arrival {pin clock scene} {
  with_output_to_variable report_text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $report_text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $report_text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the rising-edge flops of a clock, macros left out
proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# {count minimum mean maximum} of the arrivals at a list of pins
proc arrival_spread {pins clock scene} {
  set values {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend values $time
    }
  }
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
}

# A clock port that the mode does not clock, such as a functional clock in
# shift mode, is a data input that reaches the clock network and would mix
# its own arrivals into the clock's. It is held at 0 while clocks are
# measured.
proc hold_idle_clock_ports {} {
  global functional_clocks
  set held {}
  foreach port_name $functional_clocks {
    if {[llength [get_clocks -quiet $port_name]] == 0} {
      set_case_analysis 0 [get_ports $port_name]
      lappend held $port_name
    }
  }
  return $held
}

proc release_clock_ports {held} {
  foreach port_name $held {
    unset_case_analysis [get_ports $port_name]
  }
}

proc write_clock_report {file_name clocks} {
  set held [hold_idle_clock_ports]
  set report [open $file_name w]
  puts $report [format "%-12s %-6s %8s %10s %10s %10s %10s" clock corner flops min_ps mean_ps max_ps skew_ps]
  foreach clock $clocks {
    set pins [register_clock_pins $clock]
    foreach scene {slow fast} {
      lassign [arrival_spread $pins $clock $scene] count low mean high
      puts $report [format "%-12s %-6s %8d %10.1f %10.1f %10.1f %10.1f" \
        $clock $scene $count $low $mean $high [expr {$high - $low}]]
    }
  }
  close $report
  release_clock_ports $held
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

proc is_clock_pin {cell pin_name} {
  set lib_pin [lindex [get_lib_pins -quiet */[get_property $cell ref_name]/$pin_name] 0]
  return [expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}]
}

# Clock pins of the flops of a clock that launch into an SRAM's inputs
proc sram_launch_pins {inst_name clock} {
  set block [ord::get_db_block]
  set cell  [get_cells $inst_name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![is_clock_pin $cell [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set owner [$block findInst [get_full_name [$pin instance]]]
    if {$owner eq "NULL" || [[$owner getMaster] isBlock]} {
      continue
    }
    if {[clock_arrival $pin $clock slow] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# Each SRAM clock pin at the slow corner, against the mean arrival at the
# flops of its clock that launch into the SRAM
proc write_sram_report {file_name clocks} {
  set held [hold_idle_clock_ports]
  set report [open $file_name w]
  puts $report [format "%-44s %-5s %-10s %6s %10s %10s %10s" sram pin clock flops flops_ps sram_ps lead_ps]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![is_clock_pin $cell $pin_name]} {
        continue
      }
      set pin [get_pins [$inst getName]/$pin_name]
      foreach clock $clocks {
        set arrival [clock_arrival $pin $clock slow]
        if {$arrival eq ""} {
          continue
        }
        lassign [arrival_spread [sram_launch_pins [$inst getName] $clock] $clock slow] count low mean high
        puts $report [format "%-44s %-5s %-10s %6d %10.1f %10.1f %10.1f" \
          [$inst getName] $pin_name $clock $count $mean $arrival [expr {$count ? $mean - $arrival : 0.0}]]
      }
    }
  }
  close $report
  release_clock_ports $held
}

# Hold slack at every SRAM input that is not a clock, the worst over the
# loaded corners, with the count of pins below zero: the review's run on
# the SRAM pins (design review R11), written before hold repair.
proc write_sram_hold_report {file_name} {
  set report [open $file_name w]
  puts $report [format "%-44s %6s %12s %8s" sram inputs worst_ps negative]
  set total 0
  set total_negative 0
  set worst_all ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set count 0
    set negative 0
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[is_clock_pin $cell [get_property $pin lib_pin_name]]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack eq "" || ![string is double -strict $slack]} {
        error "sram hold report: no hold slack at [get_full_name $pin]"
      }
      incr count
      if {$slack < 0} {
        incr negative
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $report [format "%-44s %6d %12.1f %8d" [$inst getName] $count $worst $negative]
    incr total $count
    incr total_negative $negative
    if {$worst_all eq "" || $worst < $worst_all} {
      set worst_all $worst
    }
  }
  puts $report [format "%-44s %6d %12.1f %8d" all $total $worst_all $total_negative]
  close $report
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst and total negative slack of each clock: setup at the slow corner,
# hold at the fast one and at the slow one, and the rest on request
proc write_timing_report {file_name {checks {setup slow max hold fast min hold slow min}}} {
  set report [open $file_name w]
  puts $report [format "%-12s %-6s %-6s %10s %10s %12s %8s" clock check corner worst_ps wns_ps tns_ps failing]
  set groups {}
  foreach clock [get_clocks *] {
    lappend groups [get_full_name $clock] [list -path_group [get_full_name $clock]]
  }
  # Every path group together, clock gating and asynchronous checks too
  lappend groups all {}
  foreach {name group} $groups {
    foreach {check corner delay} $checks {
      set worst [lindex [find_timing_paths {*}$group -scenes $corner -path_delay $delay -group_path_count 1] 0]
      set worst [expr {$worst eq "" ? "-" : [format %.1f [get_property $worst slack]]}]
      set paths [find_timing_paths {*}$group -scenes $corner -path_delay $delay \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set negative 0.0
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        set negative [expr {min($negative, $slack)}]
      }
      puts $report [format "%-12s %-6s %-6s %10s %10.1f %12.1f %8d" \
        $name $check $corner $worst $negative $total [llength $paths]]
    }
  }
  close $report
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# Standard-cell area without taps and fill, the count and area of the hold
# buffers, which repair names hold*, and the utilization as the floorplan
# counts it: cells, taps and macros over the core less the keep-out
proc write_area_report {file_name} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set cell_count 0
  set tap_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set keepout_area 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set keepout_area [expr {$keepout_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
    }
  }
  set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_area - $keepout_area)}]
  set report [open $file_name w]
  puts $report [format "%-22s %10d" "standard cells" $cell_count]
  puts $report [format "%-22s %10.1f um2" "standard-cell area" $cell_area]
  puts $report [format "%-22s %10.1f um2" "macro area" $macro_area]
  puts $report [format "%-22s %10.1f um2" "core area" $core_area]
  puts $report [format "%-22s %10.2f %%" "utilization" [expr {100.0 * $utilization}]]
  puts $report [format "%-22s %10d" "hold buffers" $hold_count]
  puts $report [format "%-22s %10.1f um2" "hold buffer area" $hold_area]
  puts $report [format "%-22s %10.2f %%" "hold buffer share" [expr {100.0 * $hold_area / $cell_area}]]
  close $report
}
