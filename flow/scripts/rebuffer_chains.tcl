# ============================================================================
# rebuffer_chains.tcl : removes chains of setup-repair buffers
# ============================================================================

# Setup repair after the tree can string single-load rebuffer cells into
# chains that the placement estimate rates as fast. On routed wires a chain
# of twelve sg13g2_buf_1 added 2.2 ns to a top input path (run release-14),
# so every chain of three or more is removed and left to the repair rounds.
set block [ord::get_db_block]
set chain_next {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [$term getInst]
    }
  }
  if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
    dict set chain_next [$inst getName] [[lindex $loads 0] getName]
  }
}

set chain_cells {}
set chain_count 0
set chain_heads [lmap name [dict keys $chain_next] {expr {$name in [dict values $chain_next] ? [continue] : $name}}]
foreach head $chain_heads {
  set chain [list $head]
  while {[dict exists $chain_next [lindex $chain end]]} {
    lappend chain [dict get $chain_next [lindex $chain end]]
  }
  if {[llength $chain] >= 3} {
    lappend chain_cells {*}$chain
    incr chain_count
  }
}

if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
}
utl::info FLW 720 "[llength $chain_cells] rebuffer cells removed from $chain_count chains of three or more"
