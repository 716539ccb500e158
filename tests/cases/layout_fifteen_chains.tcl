# ============================================================================
# layout_fifteen_chains.tcl : layout settings with one scan chain short
# ============================================================================

set scan_chain_count        15
