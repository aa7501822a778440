# ============================================================================
# spare_cells.tcl : spare-cell clusters in the reserved pads
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Cluster pattern
# A tie cell, then a scan flop and a mix of gates and drivers, repeated until
# the pad is full. Every input is tied low, and the gates are kept from
# repair by dont_touch; the flop stays free, because the tree builder stops
# on a dont_touch flop.
set pattern {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_a21oi_1
             sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nand3_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_4 sg13g2_buf_4}

# Pads from the floorplan
set property [odb::dbStringProperty_find $block spare_pads]
if {$property eq "NULL"} {
  utl::error FLW 703 "the floorplan records no spare pads"
}
set pads [split [$property getValue] ","]

# Pad blockages are taken out before the clusters go in.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set edges [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  if {$edges in $pads} {
    odb::dbBlockage_destroy $blockage
  }
}

set cluster 0
set spare_area 0.0
set kept {}
foreach pad $pads {
  lassign $pad x1 y1 x2 y2
  set x [ord::microns_to_dbu $x1]
  set y [ord::microns_to_dbu $y1]
  set right [ord::microns_to_dbu $x2]

  # Orientation of the row under the pad
  set orient R0
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $right} {
      set orient [$candidate getOrient]
    }
  }

  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${cluster}_tie"]
  set tied [odb::dbNet_create $block "spare_${cluster}_low"]
  [$tie findITerm L_LO] connect $tied
  $tie setOrient $orient
  $tie setLocation $x $y
  $tie setPlacementStatus FIRM
  lappend kept $tie
  set x [expr {$x + [[$tie getMaster] getWidth]}]

  set index 0
  set member 0
  while {1} {
    set master [$db findMaster [lindex $pattern [expr {$index % [llength $pattern]}]]]
    if {$x + [$master getWidth] > $right} break
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$member"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tied
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![string match sg13g2_sdf* [$master getName]]} {
      lappend kept $inst
    }
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set x [expr {$x + [$master getWidth]}]
    incr index
    incr member
  }
  incr cluster
}
# Supplies
# global_connect skips dont_touch cells, so the clusters are joined to the
# supplies first and kept from repair after.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::info FLW 704 [format "%d spare clusters, %.0f um2 of spare cells" $cluster $spare_area]
