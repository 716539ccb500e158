# ============================================================================
# check_gray.tcl : Gray pointer delay into the synchronizers
# ============================================================================

source [file dirname [file normalize [info script]]]/check_session.tcl

set max_delay_ps 1000.0
set pointer_bits 7

# Pointer, launching register and the synchronizer's first stage
set buses {
  write u_ingress_write.write_gray_q u_ingress_read.u_write_gray_sync.capture
  read  u_ingress_read.read_gray_q   u_ingress_write.u_read_gray_sync.capture
}

# Synthesis keeps a register's name and bit and appends its cell kind
proc register_pin {base bit pin_name} {
  set pattern "^[string map {. \\.} $base]\\\\?\\\[$bit\\\\?\\\]"
  set found {}
  foreach cell [get_cells -quiet "$base*"] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  foreach pin [get_pins -of_objects [lindex $found 0]] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      return $pin
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Data path delays
# ----------------------------------------------------------------------------

line "Gray pointer check: [file tail $check_db], $check_corner corner, $parasitics parasitics"
line "from the launching clock pin to the first stage's D, without clock latency"
line ""

set worst 0.0
foreach {pointer launch capture} $buses {
  for {set bit 0} {$bit < $pointer_bits} {incr bit} {
    set name "$pointer pointer bit $bit"
    set from [register_pin $launch $bit CLK]
    set to   [register_pin $capture $bit D]
    if {$from eq "" || $to eq ""} {
      verdict 0 "$name: no register $launch\[$bit\] or $capture\[$bit\]"
      continue
    }

    # The check sets its own bound, so that the path starts at the launching
    # edge whatever the constraints say about it
    set_max_delay $max_delay_ps -ignore_clock_latency -from $from -to $to
    set ends [find_timing_paths -from $from -to $to -path_delay max]
    if {[llength $ends] == 0} {
      verdict 0 "$name: no path from [get_full_name $from] to [get_full_name $to]"
      continue
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_property $from clocks] 0] waveform] 0]]
    set delay [expr {[get_property [lindex $ends 0] arrival] - $edge}]
    set worst [expr {max($worst, $delay)}]
    verdict [expr {$delay <= $max_delay_ps}] [format "%s: %.1f ps (limit %.0f)" $name $delay $max_delay_ps]
  }
}

line ""
line [format "worst Gray pointer delay %.1f ps" $worst]
finish "check gray"
