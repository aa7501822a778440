# ============================================================================
# top_outline.tcl : top outline from the partition's abstract
# ============================================================================

set block [ord::get_db_block]
set site  [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Partitions and the top's own cell area
# ABC's buffers are left out because the floorplan step removes them next.
set parts {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(BLOCK_MASTER)} {
    lappend parts $inst
    continue
  }
  if {[$master isBlock]} continue
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell ne "" && [get_property $cell is_buffer]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $parts] != 4} {
  utl::error FLW 971 "expected 4 $::env(BLOCK_MASTER) instances, found [llength $parts]"
}
set master [[lindex $parts 0] getMaster]
set part_width  [ord::dbu_to_microns [$master getWidth]]
set part_height [ord::dbu_to_microns [$master getHeight]]

# Outline
# Two partitions a row with a plain channel between them, two rows around the
# spine, and an edge band for the top's straps. The spine holds all of the
# top's own cells. Its height is the one of the outline at RTL freeze, which
# the die-area goal holds, and the top's cells must fit it at no more than
# TOP_UTILIZATION percent once the partitions' keep-outs are taken off. The
# core height is rounded up to whole rows.
set channel [expr {floor($::env(TOP_CHANNEL) / $site_width) * $site_width}]
set edge_x  [expr {ceil($::env(TOP_EDGE) / $site_width) * $site_width}]
set edge_y  [expr {ceil($::env(TOP_EDGE) / $row_height) * $row_height}]
set core_width  [expr {ceil((2 * $part_width + $channel) / $site_width) * $site_width}]
set spine $::env(TOP_SPINE)
set spine_utilization [expr {100.0 * $cell_area / ($core_width * ($spine - 2 * $::env(MACRO_KEEPOUT)))}]
if {$spine_utilization > $::env(TOP_UTILIZATION)} {
  utl::error FLW 700 [format "the top's cells fill %.1f%% of the spine, over %s%%" $spine_utilization $::env(TOP_UTILIZATION)]
}
set core_height [expr {ceil((2 * $part_height + $spine) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $edge_x}]
set die_height  [expr {$core_height + 2 * $edge_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $edge_x $edge_y \
  [expr {$edge_x + $core_width}] [expr {$edge_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report [format "cell_area_um2       %.1f" $cell_area]
puts $report [format "partition_um        %.3f %.3f" $part_width $part_height]
puts $report [format "channel_um          %.3f" $channel]
puts $report [format "spine_utilization   %.1f" $spine_utilization]
puts $report [format "spine_um            %.3f" [expr {$core_height - 2 * $part_height}]]
puts $report [format "core_um             %.3f %.3f" $core_width $core_height]
puts $report [format "die_um              %.3f %.3f" $die_width $die_height]
close $report
utl::info FLW 972 [format "top outline %.2f x %.2f um" $die_width $die_height]
