# ============================================================================
# top_taps.tcl : partition strap joins and five tap pairs
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set tap_length [ord::microns_to_dbu $::env(TOP_TAP_LENGTH)]

# Strap joins
# The partitions' pin straps stop a little inside their outlines, and the
# grid leaves the spine's own straps short of them. One TopMetal1 wire on each
# pin strap, from the south row's pin ends to the north row's, makes every
# column of the mesh continuous from the south taps to the north taps.
set columns [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(BLOCK_MASTER)} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $strap_layer} continue
        if {$mirrored} {
          set low  [expr {[$box yMin] + [$master getHeight] - [$shape yMax]}]
          set high [expr {[$box yMin] + [$master getHeight] - [$shape yMin]}]
        } else {
          set low  [expr {[$box yMin] + [$shape yMin]}]
          set high [expr {[$box yMin] + [$shape yMax]}]
        }
        set key [list $net [expr {[$box xMin] + [$shape xMin]}] [expr {[$box xMin] + [$shape xMax]}]]
        if {[dict exists $columns $key]} {
          lassign [dict get $columns $key] previous_low previous_high
          set low  [expr {min($low, $previous_low)}]
          set high [expr {max($high, $previous_high)}]
        }
        dict set columns $key [list $low $high]
      }
    }
  }
}
set joined_low  -inf
set joined_high inf
dict for {key span} $columns {
  lassign $key net x1 x2
  lassign $span y1 y2
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $strap_layer $x1 $y1 $x2 $y2 STRIPE
  set joined_low  [expr {max($joined_low, $y1)}]
  set joined_high [expr {min($joined_high, $y2)}]
}

# TopMetal2 straps of a net nearest the north or the south edge
proc edge_strap {block net layer side} {
  set best ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {$best eq "" || ($side eq "north" ? [$wire yMax] > [lindex $best 1] : [$wire yMin] < [lindex $best 0])} {
        set best [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  return $best
}

# Taps
# The chip floorplan fixes the taps at 25, 50 and 75% of the width on the north
# edge and at 33 and 67% on the south edge. Each is a pin on the outermost
# VDD and VSS straps, which must lie on the joined pin straps.
set taps [list north 0.25 north 0.50 north 0.75 south [expr {1.0 / 3.0}] south [expr {2.0 / 3.0}]]
set record {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [[$block findNet $net] getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  foreach {side share} $taps {
    lassign [edge_strap $block $net $layer $side] y1 y2
    if {$y1 < $joined_low || $y2 > $joined_high} {
      utl::error FLW 976 "the $side $net strap at [ord::dbu_to_microns $y1] um misses the partitions' pin straps"
    }
    set center [expr {round($share * [$die dx] / 5.0) * 5}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$center - $tap_length / 2}] $y1 [expr {$center + $tap_length / 2}] $y2
    $pin setPlacementStatus FIRM
    lappend record [format "%s %-5s %8.3f %8.3f" $net $side [ord::dbu_to_microns $center] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]]
  }
}

set report [open $::env(REPORTS_DIR)/2_taps.rpt w]
puts $report [join $record "\n"]
close $report
utl::info FLW 975 "10 supply taps on TopMetal2, see $::env(REPORTS_DIR)/2_taps.rpt"

# Keep-out beside the TopMetal2 straps
# The deck's recommended TM2.bR keeps TopMetal2 lines 5 um from a line over
# 5 um wide along a run of more than 50 um, and the technology LEF gives the
# router only 2 um. An obstruction of 3 um along each long edge of a strap
# holds signal wires 5 um away.
set keepout [ord::microns_to_dbu 3.0]
set obstructions 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      if {[$wire getDY] <= [ord::microns_to_dbu 5.0] || [$wire getDX] <= [ord::microns_to_dbu 50.0]} continue
      set south [expr {max([$die yMin], [$wire yMin] - $keepout)}]
      set north [expr {min([$die yMax], [$wire yMax] + $keepout)}]
      odb::dbObstruction_create $block $layer [$wire xMin] $south [$wire xMax] [$wire yMin]
      odb::dbObstruction_create $block $layer [$wire xMin] [$wire yMax] [$wire xMax] $north
      incr obstructions 2
    }
  }
}
utl::info FLW 701 "$obstructions TopMetal2 keep-outs beside the supply straps"
