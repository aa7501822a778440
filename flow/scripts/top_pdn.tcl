# ============================================================================
# top_pdn.tcl : top power grid, partition joins and supply taps
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partition strap columns
# The partitions' TopMetal1 pin straps are the top's vertical mesh, so the
# top's own TopMetal1 straps continue them: one set for each column of
# partitions, on the pins' own positions. Pins of the south row start, and
# those of the north row end, a little inside the partitions.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set columns [dict create]
set spans   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(BLOCK_MASTER)} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} continue
        if {$mirrored} {
          set low  [expr {[$box yMin] + [$master getHeight] - [$shape yMax]}]
          set high [expr {[$box yMin] + [$master getHeight] - [$shape yMin]}]
        } else {
          set low  [expr {[$box yMin] + [$shape yMin]}]
          set high [expr {[$box yMin] + [$shape yMax]}]
        }
        set x [expr {[$box xMin] + [$shape xMin]}]
        if {[dict exists $spans $x]} {
          lassign [dict get $spans $x] previous_low previous_high
          set low  [expr {min($low, $previous_low)}]
          set high [expr {max($high, $previous_high)}]
        }
        dict set spans $x [list $low $high]
        if {$net eq "VSS"} {
          dict set columns [$box xMin] $x 1
        }
      }
    }
  }
}

# Every strap of a column runs at least from the south pins' start to the
# north pins' end.
set pins_low  -inf
set pins_high inf
dict for {x span} $spans {
  set pins_low  [expr {max($pins_low, [lindex $span 0])}]
  set pins_high [expr {min($pins_high, [lindex $span 1])}]
}
set pins_low  [ord::dbu_to_microns $pins_low]
set pins_high [ord::dbu_to_microns $pins_high]

# Core grid
# TopMetal2 straps lie between the south pins' start and the north pins' end,
# so that the outermost ones, which carry the taps, land on the pin straps.
set strap_width $::env(PART_STRAP_WIDTH)
set strap_pitch $::env(PART_STRAP_PITCH)
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
dict for {column straps} $columns {
  set ground [lsort -integer [dict keys $straps]]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {[ord::dbu_to_microns [lindex $ground 0]] - $core_x + 0.5 * $strap_width}] \
    -spacing [expr {0.5 * $strap_pitch - $strap_width}] -number_of_straps [llength $ground]
}

# Channel and ends of the spine
# Cells in the channel between the columns and at the ends of the spine lie
# up to 80 um from a column strap of one net, so each place gets straps of
# its own. Channel straps keep 3 um from the partitions, whose metal fill may
# reach their outlines. Spine-end straps run into the partitions'
# obstructions, so the grid keeps them to the spine.
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK_MASTER)} {
    lappend column_edges [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set column_edges [lsort -real -unique $column_edges]
set channel_west [lindex $column_edges 1]
set channel_east [lindex $column_edges 2]
set core_east [ord::dbu_to_microns [$core xMax]]
set west_ground [ord::dbu_to_microns [lindex [lsort -integer [dict keys [dict get $columns [lindex [lsort -integer [dict keys $columns]] 0]]]] 0]]
set east_ground [ord::dbu_to_microns [lindex [lsort -integer [dict keys [dict get $columns [lindex [lsort -integer [dict keys $columns]] end]]]] end]]
foreach {net x} [list VDD [expr {$west_ground + 0.25 * $strap_pitch}] \
                      VSS [expr {$channel_west + 3.0}] \
                      VDD [expr {$channel_east - 3.0 - $strap_width}] \
                      VDD [expr {$east_ground + 0.75 * $strap_pitch}] \
                      VSS [expr {$core_east - 4.0 - 1.5 * $strap_width}]] {
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$x - $core_x + 0.5 * $strap_width}] -nets $net -number_of_straps 1
}

set top_width $::env(TOP_STRAP_WIDTH)
set top_pitch $::env(TOP_STRAP_PITCH)
set top_first [expr {ceil(100.0 * $pins_low) / 100.0}]
set top_pairs [expr {int(floor(($pins_high - $top_first - 0.5 * $top_pitch - $top_width) / $top_pitch)) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch \
  -offset [expr {$top_first - $core_y + 0.5 * $top_width}] \
  -spacing [expr {0.5 * $top_pitch - $top_width}] -number_of_straps $top_pairs
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 7
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition's TopMetal1 pin straps join the TopMetal2 straps above them.
define_pdn_grid -name partition -macro -cells $::env(BLOCK_MASTER) -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
