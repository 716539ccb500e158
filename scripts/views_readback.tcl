# ============================================================================
# views_readback.tcl : hand-off views of pfe read back as the top reads them
# ============================================================================

source [file dirname [file normalize [info script]]]/check_common.tcl

set role         [required_env READBACK_ROLE]
set view_dir     [required_env VIEW_DIR]
set readback_dir [required_env READBACK_DIR]
set platform_dir [required_env PLATFORM_DIR]
file mkdir $readback_dir

# Ports compared between the model and the block, with the clock of their
# interface. Shift takes every scan port, since chains 0 and 5 end on
# registers behind a clock gate.
set scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]"
}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_ports "scan_out\[$chain\]"
}
set probes [dict create \
  func {
    mac_rx_clk {mac_rx_tdata[0] mac_rx_tvalid mac_rx_tready}
    core_clk   {dma_credit dma_data[0] dma_valid}
    fab_clk    {ahb_haddr[0] ahb_hwdata[0] ahb_hrdata[0] ahb_hreadyout}
  } \
  shift [dict create scan_clk $scan_ports]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's own Liberty warns of timing groups on output pins, which
# change nothing here
proc quiet_kit_warnings {} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
}

proc read_corner_liberty {corner} {
  global platform_dir fifo_master context_master tag_master
  set lib_dir $platform_dir/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib
      if {![file exists $name]} {
        set name $name.gz
      }
      read_kit_liberty $name
    }
  }
  foreach master [list $fifo_master $context_master $tag_master] {
    read_liberty [required_file $lib_dir/$master.lib]
  }
}

proc read_abstract {} {
  global platform_dir view_dir tech_lef
  read_lef [required_file $platform_dir/lef/$tech_lef]
  read_lef [required_file $view_dir/pfe.lef]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Edge and layers of a pin by its name: the MAC stream on the west edge,
# the link on the east edge below the keep-out, control, scan and resets on
# the south edge, and the clock pins on their own layers
proc expected_pin {name} {
  global clock_pin_layer_south clock_pin_layer_west horizontal_pin_layers vertical_pin_layers
  if {$name in {core_clk fab_clk}} {
    return [list south $clock_pin_layer_south]
  }
  if {$name eq "mac_rx_clk"} {
    return [list west $clock_pin_layer_west]
  }
  if {[string match *_rst_n $name] || [string match ahb_* $name] || [string match scan_* $name]} {
    return [list south $vertical_pin_layers]
  }
  if {[string match mac_rx_* $name]} {
    return [list west $horizontal_pin_layers]
  }
  if {[string match dma_* $name]} {
    return [list east $horizontal_pin_layers]
  }
  return {}
}

proc box_edge {box width height} {
  set edges {}
  if {[$box xMin] == 0} {
    lappend edges west
  }
  if {[$box xMax] == $width} {
    lappend edges east
  }
  if {[$box yMin] == 0} {
    lappend edges south
  }
  if {[$box yMax] == $height} {
    lappend edges north
  }
  return $edges
}

proc covers {box x0 y0 x1 y1} {
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

proc check_abstract {} {
  global core_size_x core_size_y core_margin keepout_size top_signal_layer
  set tech   [ord::get_db_tech]
  set dbu    [$tech getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster pfe]
  if {$master eq "NULL"} {
    error "the abstract holds no macro pfe"
  }

  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: [file tail $::env(CHECK_CASE)]"
    source [required_file $::env(CHECK_CASE)]
  }

  # Size
  set width  [$master getWidth]
  set height [$master getHeight]
  set die_x  [expr {round(($core_size_x + 2 * $core_margin) * $dbu)}]
  set die_y  [expr {round(($core_size_y + 2 * $core_margin) * $dbu)}]
  verdict [expr {$width == $die_x && $height == $die_y}] \
    [format "size %.3f x %.3f um, die %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
       [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]]

  # Pins
  set keepout_y0 [expr {round(($core_margin + $core_size_y - $keepout_size) * $dbu)}]
  set counts {west 0 east 0 south 0 supply 0}
  set misplaced {}
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict incr counts supply
      continue
    }
    incr signal_pins
    set name [$mterm getName]
    lassign [expected_pin $name] edge layers
    set ok [expr {$edge ne ""}]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        if {$edge ni [box_edge $box $width $height] || $layer ni $layers} {
          set ok 0
        }
        if {$edge eq "east" && [$box yMax] > $keepout_y0} {
          set ok 0
        }
      }
    }
    if {$ok && $shapes > 0} {
      dict incr counts $edge
    } else {
      lappend misplaced $name
    }
  }
  verdict [expr {[llength $misplaced] == 0}] \
    "$signal_pins signal pins on their edges and layers: [dict get $counts west] west,\
     [dict get $counts east] east, [dict get $counts south] south"
  foreach name [lrange $misplaced 0 9] {
    puts "      off its edge or layer: $name"
  }
  verdict [expr {[dict get $counts supply] == 2}] "[dict get $counts supply] supply pins"

  # Obstructions: the keep-out on every metal and via layer, every layer
  # up to the top signal layer closed over the die, and the layers above
  # it open outside the keep-out
  set keepout_x0 [expr {round(($core_margin + $core_size_x - $keepout_size) * $dbu)}]
  set keepout_x1 [expr {round(($core_margin + $core_size_x) * $dbu)}]
  set keepout_y1 [expr {round(($core_margin + $core_size_y) * $dbu)}]
  set top_level  [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set missing {}
  set closed  {}
  set open    {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![regexp {^[MV][0-9]+$} $name] || $name eq "V0"} {
      continue
    }
    if {[$layer getType] eq "CUT"} {
      set level [[$layer getUpperLayer] getRoutingLevel]
      if {![regexp {^M[0-9]+$} [[$layer getUpperLayer] getName]]} {
        continue
      }
    } else {
      set level [$layer getRoutingLevel]
    }
    set keepout_found 0
    set whole_die 0
    set outside 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      if {[covers $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        set keepout_found 1
      }
      if {[covers $box 0 0 $width $height]} {
        set whole_die 1
      }
      if {[$box xMin] < $keepout_x0 || [$box yMin] < $keepout_y0} {
        set outside 1
      }
    }
    if {!$keepout_found} {
      lappend missing $name
    }
    if {[$layer getType] eq "ROUTING" && $level <= $top_level} {
      if {$whole_die} {
        lappend closed $name
      } else {
        lappend missing $name
      }
    } elseif {[$layer getType] eq "ROUTING" && !$outside} {
      lappend open $name
    } elseif {[$layer getType] eq "ROUTING"} {
      lappend missing $name
    }
  }
  verdict [expr {[llength $missing] == 0}] \
    "keep-out obstructed on every metal and via layer, [join $closed {, }] closed over the die,\
     [join $open {, }] open outside the keep-out[expr {[llength $missing] ? ", wrong on [join [lsort -unique $missing] {, }]" : ""}]"
}

if {$role eq "abstract"} {
  read_abstract
  check_abstract
  finish "views readback"
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# The worst path of one side from or to a port. A path carries its arrival
# at the end, and the clock path of its check starts at the clock's port.
proc worst_path {side args} {
  set path_end [lindex [find_timing_paths {*}$args -path_delay $side] 0]
  if {$path_end eq ""} {
    error "no $side path [lindex $args 0] [get_full_name [lindex $args 1]]"
  }
  return $path_end
}

# Setup and hold of an input against its clock, and the longest and
# shortest clock-to-output of an output, in ps. Data and clock are timed
# from their ports alike, so that the block and the model compare pin to
# pin. Every clock rises at 0, where the output paths start.
proc port_times {port clock} {
  set port_object [get_ports $port]
  if {[get_property $port_object direction] eq "input"} {
    foreach {check side} {setup max hold min} {
      set path_end [worst_path $side -from $port_object]
      if {[get_name [$path_end target_clk]] ne $clock} {
        error "$port is captured by [get_name [$path_end target_clk]], not $clock"
      }
      set data    [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set capture [$path_end target_clk_path]
      set latency [expr {[$capture arrival] - [[$capture start_path] arrival]}]
      set margin  [$path_end margin]
      if {$check eq "setup"} {
        dict set times setup [expr {($data - $latency + $margin) * 1e12}]
      } else {
        dict set times hold [expr {($latency - $data + $margin) * 1e12}]
      }
    }
  } else {
    foreach {check side} {clock_to_output_max max clock_to_output_min min} {
      set path_end [worst_path $side -to $port_object]
      set launch [lindex [[$path_end path] pins] end]
      if {[get_full_name $launch] ne $clock} {
        error "$port is launched from [get_full_name $launch], not $clock"
      }
      dict set times $check [expr {[$path_end data_arrival_time] * 1e12}]
    }
  }
  return $times
}

# The whole design is timed first. A search from a port alone, with a
# budget whose reference register no clock reached, was seen never to end.
proc write_times {file_name mode corner} {
  global probes
  report_worst_slack -max
  report_worst_slack -min
  set file [open $file_name w]
  dict for {clock ports} [dict get $probes $mode] {
    foreach port $ports {
      dict for {check value} [port_times $port $clock] {
        puts $file [join [list $port $mode $check $corner [format %.2f $value]] \t]
      }
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Block: the netlist, its parasitics and the hand-off constraints
# ----------------------------------------------------------------------------

if {$role eq "block"} {
  set mode   [required_env READBACK_MODE]
  set corner [required_env READBACK_CORNER]
  set sdc    [required_file $view_dir/pfe_${mode}_$corner.sdc]

  quiet_kit_warnings
  read_corner_liberty $corner
  read_verilog [required_file $view_dir/pfe.v]
  link_design $top_module

  # The constraints read with every message kept, which must be none
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} error_text]
  set sdc_messages [sta::redirect_string_end]
  puts -nonewline $sdc_messages
  if {$status} {
    verdict 0 "[file tail $sdc] stopped: $error_text"
    finish "views readback"
  }
  set messages [regexp -all -line {^(Warning|Error)} $sdc_messages]
  set clocks [llength [all_clocks]]
  verdict [expr {$messages == 0 && $clocks > 0}] "[file tail $sdc] read, $clocks clocks, $messages warnings or errors"

  source_case

  # A port whose registers have no clock has no path to time, so a
  # shortfall ends the session before the ports are timed
  read_spef [required_file $view_dir/pfe_$corner.spef]
  set failures $::check_failures
  verdict_register_clocks $mode
  if {$::check_failures > $failures} {
    finish "views readback"
  }
  write_times $readback_dir/block_${mode}_$corner.tsv $mode $corner
  finish "views readback"
}

# ----------------------------------------------------------------------------
# Model: the abstract and the Liberty model in a one-instance wrapper
# ----------------------------------------------------------------------------

# The wrapper is written here from the abstract's pins: a top with the
# block's ports, each wired straight to one instance of the model.
proc write_wrapper {file_name} {
  set buses {}
  set directions {}
  foreach mterm [[[ord::get_db] findMaster pfe] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    if {![dict exists $buses $name] || $index > [dict get $buses $name]} {
      dict set buses $name $index
    }
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  set file [open $file_name w]
  puts $file "module pfe_top ([join [dict keys $buses] {, }]);"
  dict for {name high} $buses {
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
  }
  puts $file "  pfe u_pfe ([join [lmap name [dict keys $buses] {set _ ".$name\($name\)"}] {, }]);"
  puts $file "endmodule"
  close $file
}

# The clocks, port drivers, loads and derates of the hand-off constraints,
# which the top applies as well. The model's delay arcs are written without
# the block's derates and take the top's, as any cell does, while its setup
# and hold arcs already carry the block's. The port budgets name the
# block's own registers, which the model hides, and are left out.
proc read_port_environment {file_name} {
  set environment {create_clock set_propagated_clock set_driving_cell set_load set_timing_derate}
  set file [open $file_name]
  set command ""
  set kept 0
  while {[gets $file line] >= 0} {
    append command $line "\n"
    if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} {
      continue
    }
    if {[regexp {^\s*(\S+)} $command -> word] && $word in $environment} {
      uplevel #0 $command
      incr kept
    }
    set command ""
  }
  close $file
  return $kept
}

if {$role eq "model"} {
  set mode   [required_env READBACK_MODE]
  set corner [required_env READBACK_CORNER]
  set sdc    [required_file $view_dir/pfe_${mode}_$corner.sdc]

  quiet_kit_warnings
  read_abstract
  foreach lef $cell_lefs {
    read_lef [required_file $platform_dir/lef/$lef]
  }
  read_corner_liberty $corner
  read_liberty [required_file $view_dir/pfe_${mode}_$corner.lib]
  write_wrapper $readback_dir/pfe_top.v
  read_verilog $readback_dir/pfe_top.v
  link_design pfe_top
  puts "environment: [read_port_environment $sdc] commands of [file tail $sdc]"

  dict for {clock ports} [dict get $probes $mode] {
    foreach port $ports {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock [get_ports $port]
      }
    }
  }
  write_times $readback_dir/model_${mode}_$corner.tsv $mode $corner
  finish "views readback"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc read_times {file_name} {
  set times {}
  set file [open [required_file $file_name]]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] port mode check corner value
    dict set times [list $port $mode $check] $value
  }
  close $file
  return $times
}

if {$role eq "table"} {
  set model {}
  set block {}
  foreach corner {slow fast} {
    set model_times {}
    set block_times {}
    foreach mode [dict keys $probes] {
      set model_times [dict merge $model_times [read_times $readback_dir/model_${mode}_$corner.tsv]]
      set block_times [dict merge $block_times [read_times $readback_dir/block_${mode}_$corner.tsv]]
    }
    dict set model $corner $model_times
    dict set block $corner $block_times
  }

  set format "%-16s  %-5s  %-19s  %8s  %8s  %6s  %8s  %8s  %6s"
  set rule [format $format [string repeat = 16] [string repeat = 5] [string repeat = 19] [string repeat = 8] \
              [string repeat = 8] [string repeat = 6] [string repeat = 8] [string repeat = 8] [string repeat = 6]]
  set lines [list $rule [format $format Port Mode Check "SS model" "SS block" Diff "FF model" "FF block" Diff] $rule]
  set largest 0.0
  foreach key [dict keys [dict get $block slow]] {
    lassign $key port mode check
    set row [list $port $mode [string map {_ { }} $check]]
    foreach corner {slow fast} {
      if {![dict exists $model $corner $key] || ![dict exists $block $corner $key]} {
        error "no [string map {_ { }} $check] for $port in $mode at the $corner corner"
      }
      set model_value [dict get $model $corner $key]
      set block_value [dict get $block $corner $key]
      set difference  [expr {$model_value - $block_value}]
      set largest     [expr {max($largest, abs($difference))}]
      lappend row [format %.1f $model_value] [format %.1f $block_value] [format %+.1f $difference]
    }
    lappend lines [format $format {*}$row]
  }
  lappend lines $rule

  set file [open $readback_dir/table.rst w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  puts [format "largest difference %.1f ps" $largest]
  finish "views readback"
}

error "READBACK_ROLE $role is none of abstract, block, model and table"
