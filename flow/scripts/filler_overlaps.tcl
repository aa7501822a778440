# ============================================================================
# filler_overlaps.tcl : refill where fill cells overlap a repair round's decap
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# The detailed placer keeps the site grid of its last legalization, so fill
# placed after a round whose decap came later can land on that decap (146
# overlaps in the top's third round of run release-14). Fill cells that
# overlap any other cell are removed, and the gaps are filled again in this
# fresh session.
set cells {}
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    lappend fills $inst
  } else {
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set removed 0
foreach fill $fills {
  set box [$fill getBBox]
  if {![dict exists $cells [$box yMin]]} continue
  foreach span [dict get $cells [$box yMin]] {
    lassign $span low high
    if {$low < [$box xMax] && $high > [$box xMin]} {
      odb::dbInst_destroy $fill
      incr removed
      break
    }
  }
}
utl::info FLW 721 "$removed fill cells removed where they overlapped other cells"

if {$removed > 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
