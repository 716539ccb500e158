# ============================================================================
# utilization_grown.tcl : netlist grown by 5% of the core after sizing
# ============================================================================

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core   [$block getCoreArea]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set grown  [expr {0.05 * [$core dx] * [$core dy] / double($dbu * $dbu)}]
set count  [expr {int(ceil($grown / [master_area $buffer]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer grown_$index
}
puts "case: $count buffers added"
