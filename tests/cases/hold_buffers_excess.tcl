# ============================================================================
# hold_buffers_excess.tcl : hold repair that buffered far too much
# ============================================================================

# Unconnected buffers, named as the hold repair names its own, of 15% of
# the standard-cell area
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + [master_area $master]}]
  }
}
set count [expr {int(ceil(0.15 * $area / [master_area $buffer]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer hold[expr {900000000 + $index}]
}
puts "case: $count hold buffers added"
