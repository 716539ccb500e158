# ============================================================================
# vt_slvt_swap.tcl : every other cell swapped to its SLVT twin
# ============================================================================

set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} {
    continue
  }
  incr index
  set twin [$db findMaster ${base}SL]
  if {$index % 2 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "case: $swapped cells swapped to SLVT"
