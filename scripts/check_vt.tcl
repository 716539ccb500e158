# ============================================================================
# check_vt.tcl : share of SLVT cells in the final database
# ============================================================================

source [file dirname [file normalize [info script]]]/check_common.tcl

set max_slvt_share 0.35
set check_db [required_file [required_env CHECK_DB]]

read_db $check_db
source_case

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

# Taps, fill and decap cells are left out. A standard cell without a flavor
# suffix stops the check.
array set count {L 0 R 0 SL 0}
array set area  {L 0.0 R 0.0 SL 0.0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_spacer $master] || [is_tap $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($vt)
  set area($vt) [expr {$area($vt) + [master_area $master]}]
}

set total [expr {$count(L) + $count(R) + $count(SL)}]
set total_area [expr {$area(L) + $area(R) + $area(SL)}]

line "threshold voltage check: [file tail $check_db]"
line ""
line [format "%-6s %8s %8s %11s %8s" vt cells share area_um2 share]
foreach vt {L R SL} {
  line [format "%-6s %8d %7.1f%% %11.1f %7.1f%%" ${vt}VT $count($vt) \
    [expr {$total ? 100.0 * $count($vt) / $total : 0}] $area($vt) \
    [expr {$total_area > 0 ? 100.0 * $area($vt) / $total_area : 0}]]
}
line ""

verdict [expr {[llength $unknown] == 0}] "every standard cell has a flavor suffix ([llength $unknown] without)"
foreach name [lrange [lsort -unique $unknown] 0 4] {
  line "      $name"
}
verdict [expr {$total > 0}] "$total standard cells counted"
if {$total > 0} {
  set share [expr {double($count(SL)) / $total}]
  verdict [expr {$share <= $max_slvt_share}] \
    [format "SLVT %.1f%% of the cells (limit %.0f%%)" [expr {100 * $share}] [expr {100 * $max_slvt_share}]]
}
finish "check vt"
