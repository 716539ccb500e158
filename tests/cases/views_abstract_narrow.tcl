# ============================================================================
# views_abstract_narrow.tcl : abstract 1 um narrower than the die
# ============================================================================

# The east edge moves in, so the size differs from the die and every east
# pin ends off the edge
set narrowed [[ord::get_db] findMaster pfe]
$narrowed setWidth [expr {[$narrowed getWidth] - [[ord::get_db_tech] getDbUnitsPerMicron]}]
puts "case: pfe [expr {[$narrowed getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}] um wide"
