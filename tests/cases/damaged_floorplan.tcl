# ============================================================================
# damaged_floorplan.tcl : placed partition with floorplan and scan faults
# ============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# SRAM turned
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}

# Clock port on the wrong edge
set die [$block getDieArea]
place_pin -pin_name clk -layer Metal4 -location [list [ord::dbu_to_microns [$die xCenter]] [ord::dbu_to_microns [$die yMax]]] \
  -force_to_die_boundary

# Chain cut
# The chain's first flop sits behind the scan input's buffer.
set first ""
foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  } elseif {[[$iterm getMTerm] getName] eq "A"} {
    foreach load [[[[$iterm getInst] findITerm X] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set first [$load getInst]
      }
    }
  }
}
if {$first eq ""} {
  error "no first flop found behind scan_in\[2\]"
}
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}

write_db $::env(CASE_OUT)
