# ============================================================================
# check_hold_buffers.tcl : hold buffer area against standard-cell area
# ============================================================================

source [file dirname [file normalize [info script]]]/check_common.tcl

set max_share 0.10
set check_db  [required_file [required_env CHECK_DB]]

# The hold repair names each buffer that it inserts hold<number>
set hold_pattern {^hold[0-9]+$}

read_db $check_db
source_case

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Standard-cell area leaves out macros, taps, fill and decap cells
set cell_area  0.0
set cell_count 0
set hold_area  0.0
set hold_count 0
array set by_master {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_spacer $master] || [is_tap $master]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    incr by_master([$master getName])
  }
}

line "hold buffer check: [file tail $check_db], hold buffers named $hold_pattern"
line ""
line [format "%-24s %8s" master count]
foreach name [lsort [array names by_master]] {
  line [format "%-24s %8d" $name $by_master($name)]
}
line ""
line [format "%-16s %8d cells %11.2f um2" "hold buffers" $hold_count $hold_area]
line [format "%-16s %8d cells %11.2f um2" "standard cells" $cell_count $cell_area]
line ""

verdict [expr {$cell_area > 0}] "standard cells found"
if {$cell_area > 0} {
  set share [expr {$hold_area / $cell_area}]
  verdict [expr {$share < $max_share}] \
    [format "hold buffers %.2f%% of the standard-cell area (limit under %.0f%%)" [expr {100 * $share}] [expr {100 * $max_share}]]
}
finish "check hold buffers"
