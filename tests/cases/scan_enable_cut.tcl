# ============================================================================
# scan_enable_cut.tcl : one scan flop left without its scan enable
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$inst findITerm SI] ne "NULL" && [$enable getNet] ne "NULL"} {
    $enable disconnect
    puts "case: scan enable of [$inst getName] left open"
    break
  }
}
