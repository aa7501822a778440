# ============================================================================
# decap.tcl : decap cells in the free sites before detailed routing
# ============================================================================

# Decap goes in before detailed routing, because decap cells placed next to
# finished wires break the kit's Metal1 spacing. Every gap in the rows is
# filled from its west end to the same fraction, so that each gap keeps some
# free sites for later repair cells, and the fraction is raised until the
# decap covers DECAP_SHARE percent of the free site area. Decap already in
# place counts towards the share, so the ECO rounds source this file again
# after their last legalization, ahead of their detailed routing, to restore
# the decap that they cleared beside new cells.
set block   [ord::get_db_block]
set db      [ord::get_db]
set site    [[$db findMaster sg13g2_inv_1] getSite]
set site_width [$site getWidth]
set target  [expr {$::env(DECAP_SHARE) / 100.0}]
set prefix  [expr {[info exists ::env(DECAP_PREFIX)] ? $::env(DECAP_PREFIX) : "decap_"}]
set report_name [expr {[info exists ::env(DECAP_REPORT)] ? $::env(DECAP_REPORT) : "5_decap.rpt"}]

set decaps {}
foreach name $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  lappend decaps [list $master [expr {[$master getWidth] / $site_width}]]
}
set decaps [lsort -integer -decreasing -index 1 $decaps]

# Gaps in each row
# A gap is a run of free sites between placed cells, counted in sites from
# the first whole site.
set occupied {}
set placed_sites 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] in $::env(DECAP_CELLS)} {
    incr placed_sites [expr {[$box getDX] / $site_width}]
  }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
# Keep-out blockages
# Placement is done, so the blockages that kept logic out of the SRAM pin
# keep-outs are taken out, and the rows there take decap like any other.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set gaps {}
set free_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set edge [$box xMin]
  set spans {}
  if {[dict exists $occupied $y]} {
    set spans [lsort -integer -index 0 [dict get $occupied $y]]
  }
  lappend spans [list [$box xMax] [$box xMax]]
  foreach span $spans {
    lassign $span low high
    if {$high <= [$box xMin] || $low > [$box xMax]} continue
    set origin [$box xMin]
    set edge [expr {$origin + (($edge - $origin + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {(min($low, [$box xMax]) - $edge) / $site_width}]
    if {$sites > 0} {
      lappend gaps [list $edge $y $sites [$row getOrient]]
      incr free_sites $sites
    }
    set edge [expr {max($edge, $high)}]
  }
}

# Cells for a gap filled to a fraction
proc gap_cells {sites fraction decaps} {
  set room [expr {int(floor($fraction * $sites))}]
  set cells {}
  foreach decap $decaps {
    lassign $decap master width
    while {$room >= $width} {
      lappend cells $decap
      set room [expr {$room - $width}]
    }
  }
  return $cells
}

proc decap_sites {gaps fraction decaps} {
  set total 0
  foreach gap $gaps {
    foreach cell [gap_cells [lindex $gap 2] $fraction $decaps] {
      incr total [lindex $cell 1]
    }
  }
  return $total
}

# Fraction by bisection
# Sites of decap in place are free sites that already hold decap.
set free_sites [expr {$free_sites + $placed_sites}]
set needed [expr {$target * $free_sites - $placed_sites}]
set low  0.0
set high 1.0
# Decap cells are four or eight sites wide, so gaps of one to three sites
# take none. Where those gaps leave too little room, every gap is filled
# and the share reached is reported, and the targets check judges it.
if {[decap_sites $gaps $high $decaps] < $needed} {
  utl::warn FLW 710 "the free sites cannot hold $::env(DECAP_SHARE)% of decap, so every gap is filled"
} elseif {$needed <= 0} {
  set high 0.0
} else {
  for {set step 0} {$step < 16} {incr step} {
    set middle [expr {0.5 * ($low + $high)}]
    if {[decap_sites $gaps $middle $decaps] >= $needed} {
      set high $middle
    } else {
      set low $middle
    }
  }
}

# Placement
set index 0
set filled 0
foreach gap $gaps {
  lassign $gap x y sites orient
  foreach cell [gap_cells $sites $high $decaps] {
    lassign $cell master width
    set inst [odb::dbInst_create $block $master "$prefix$index"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width * $site_width}]
    incr filled $width
    incr index
  }
}
global_connect

set share [expr {100.0 * ($filled + $placed_sites) / $free_sites}]
set site_area [expr {[ord::dbu_to_microns $site_width] * [ord::dbu_to_microns [$site getHeight]]}]
set report [open $::env(REPORTS_DIR)/$report_name w]
puts $report [format "free_site_area_um2  %.1f" [expr {$free_sites * $site_area}]]
puts $report [format "decap_area_um2      %.1f" [expr {($filled + $placed_sites) * $site_area}]]
puts $report [format "decap_added_um2     %.1f" [expr {$filled * $site_area}]]
puts $report [format "decap_cells         %d" $index]
puts $report [format "gap_fraction        %.4f" $high]
puts $report [format "decap_share_pct     %.2f" $share]
close $report
utl::info FLW 713 [format "%d decap cells added, decap in %.2f%% of the free site area" $index $share]
