# ============================================================================
# top_ir_estimate.tcl : early static drop of the top's own grid
# ============================================================================

# Settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set top_db      [setting IR_TOP_DB ""]
set part_db     [setting IR_PART_DB ""]
set out_dir     [setting IR_OUT ""]
set block_mw    [setting IR_BLOCK_MW 220.0]
set sram_pj     [setting IR_SRAM_PJ 57.0]
set clock_mhz   [setting IR_CLOCK_MHZ 137.0]
set strap_width [setting IR_STRAP_WIDTH 0]
set supply      1.2
set sink_pitch  10.0
foreach file [list $top_db $part_db] {
  if {![file exists $file]} {
    utl::error FLW 705 "top_ir_estimate: no database at '$file'"
  }
}
if {$out_dir eq ""} {
  utl::error FLW 707 "top_ir_estimate: IR_OUT is not set"
}
file mkdir $out_dir

read_db $top_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set strap_layer [$tech findLayer TopMetal1]
set tap_layer   [$tech findLayer TopMetal2]

# ----------------------------------------------------------------------------
# Power budget
# ----------------------------------------------------------------------------

# Partition cells and SRAMs from the partition's own placement
set part [odb::dbDatabase_create]
odb::read_db $part $part_db
set part_block [[$part getChip] getBlock]
set srams {}
set part_cells {}
set part_area 0.0
foreach inst [$part_block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lappend part_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
  set part_area [expr {$part_area + $area}]
}

# Top's own cells
set parts {}
set top_cells {}
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend parts $inst
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lappend top_cells [list $inst $area]
  set top_area [expr {$top_area + $area}]
}
if {[llength $parts] != 4 || [llength $srams] != 4} {
  utl::error FLW 709 "top_ir_estimate: expected 4 partitions of 4 SRAMs, found [llength $parts] and [llength $srams]"
}

# Every SRAM makes one access a cycle. The rest of the block's power is logic,
# shared between the partitions and the top by standard-cell area.
set sram_w       [expr {$sram_pj * $clock_mhz * 1e-6}]
set logic_w      [expr {$block_mw / 1000.0 - 16 * $sram_w}]
set logic_area   [expr {4 * $part_area + $top_area}]
set part_logic_w [expr {$logic_w * $part_area / $logic_area}]
set top_logic_w  [expr {$logic_w * $top_area / $logic_area}]
set part_w       [expr {$part_logic_w + 4 * $sram_w}]

# ----------------------------------------------------------------------------
# Partition current map
# ----------------------------------------------------------------------------

# Pin straps of each net in the partition's own frame
set part_master [[lindex $parts 0] getMaster]
set part_height [$part_master getHeight]
set straps [dict create]
foreach net {VDD VSS} {
  set rects {}
  foreach mpin [[$part_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $strap_layer} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set straps $net [lsort -integer -index 0 $rects]
}

# Slot of the nearest strap for a point of the partition, as "strap,step"
set pitch [ord::microns_to_dbu $sink_pitch]
proc slot_of {rects pitch x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach rect $rects {
    set distance [expr {abs(0.5 * ([lindex $rect 0] + [lindex $rect 2]) - $x)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  lassign [lindex $rects $best] x1 y1 x2 y2
  set step [expr {int(floor((min(max($y, $y1), $y2 - 1) - $y1) / double($pitch)))}]
  return "$best,$step"
}

# Each logic cell goes to its nearest slot, and each SRAM is sampled every
# 5 um over its outline.
set current_map [dict create]
foreach net {VDD VSS} {
  set rects [dict get $straps $net]
  set map [dict create]
  foreach cell $part_cells {
    lassign $cell x y area
    set key [slot_of $rects $pitch $x $y]
    dict set map $key [expr {([dict exists $map $key] ? [dict get $map $key] : 0.0) + $part_logic_w * $area / $part_area}]
  }
  set sample [ord::microns_to_dbu 5.0]
  foreach sram $srams {
    lassign $sram x1 y1 x2 y2
    set keys {}
    for {set x [expr {$x1 + $sample / 2}]} {$x < $x2} {incr x $sample} {
      for {set y [expr {$y1 + $sample / 2}]} {$y < $y2} {incr y $sample} {
        lappend keys [slot_of $rects $pitch $x $y]
      }
    }
    foreach key $keys {
      dict set map $key [expr {([dict exists $map $key] ? [dict get $map $key] : 0.0) + $sram_w / [llength $keys]}]
    }
  }
  dict set current_map $net $map
}

# ----------------------------------------------------------------------------
# Analysis copy of the top
# ----------------------------------------------------------------------------

# OpenROAD ties every shape of an instance's supply pin to one node, which
# would short each partition's straps end to end. So the partitions' supply
# pins are taken off their nets, their straps are drawn as top wires, and
# small sink instances on the straps carry the partition's current.
set width_dbu [expr {$strap_width > 0 ? [ord::microns_to_dbu $strap_width] : 0}]
set sink_height [ord::microns_to_dbu 2.0]
set lef [open $out_dir/ir_sinks.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} use {POWER GROUND} {
  lassign [lindex [dict get $straps $net] 0] x1 y1 x2 y2
  set width [ord::dbu_to_microns [expr {$width_dbu > 0 ? $width_dbu : $x2 - $x1}]]
  puts $lef "MACRO ir_sink_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY 2 ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;"
  puts $lef "        RECT 0 0 $width 2 ;\n    END\n  END $net\nEND ir_sink_$net"
}
puts $lef "END LIBRARY"
close $lef
read_lef $out_dir/ir_sinks.lef

set sink_count 0
set columns [dict create]
foreach inst $parts {
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  foreach net {VDD VSS} {
    set supply_net [$block findNet $net]
    [$inst findITerm $net] disconnect
    set swire [odb::dbSWire_create $supply_net ROUTED]
    set master [[ord::get_db] findMaster ir_sink_$net]
    set index 0
    foreach rect [dict get $straps $net] {
      lassign $rect x1 y1 x2 y2
      set center [expr {[$box xMin] + ($x1 + $x2) / 2}]
      set half   [expr {($width_dbu > 0 ? $width_dbu : $x2 - $x1) / 2}]
      dict set columns "[expr {[$box xMin] + $x1}] [expr {[$box xMin] + $x2}]" $half
      if {$mirrored} {
        set low  [expr {[$box yMin] + $part_height - $y2}]
        set high [expr {[$box yMin] + $part_height - $y1}]
      } else {
        set low  [expr {[$box yMin] + $y1}]
        set high [expr {[$box yMin] + $y2}]
      }
      odb::dbSBox_create $swire $strap_layer [expr {[$box xMin] + $x1}] $low [expr {[$box xMin] + $x2}] $high STRIPE

      # Sinks at the middle of each slot
      set steps [expr {int(ceil(($y2 - $y1) / double($pitch)))}]
      for {set step 0} {$step < $steps} {incr step} {
        set key "$index,$step"
        if {![dict exists $current_map $net $key]} continue
        set middle [expr {min($y1 + int(($step + 0.5) * $pitch), $y2 - $sink_height)}]
        set y [expr {$mirrored ? [$box yMin] + $part_height - $middle : [$box yMin] + $middle}]
        set sink [odb::dbInst_create $block $master "ir_sink_[$inst getName]_${net}_${index}_$step"]
        $sink setLocation [expr {$center - $half}] [expr {$y - $sink_height / 2}]
        $sink setPlacementStatus FIRM
        [$sink findITerm $net] connect $supply_net
        set_pdnsim_inst_power -inst [$sink getName] -power [dict get $current_map $net $key]
        incr sink_count
      }
      incr index
    }
  }
}

# Narrower straps
# For a study of the strap width, every TopMetal1 wire on a partition strap
# is narrowed about its centre. Via enclosures keep the drawn width.
if {$width_dbu > 0} {
  foreach net {VDD VSS} {
    set narrowed {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $strap_layer} continue
        set key "[$wire xMin] [$wire xMax]"
        if {[dict exists $columns $key]} {
          lappend narrowed [list $swire $wire [dict get $columns $key]]
        }
      }
    }
    foreach entry $narrowed {
      lassign $entry swire wire half
      set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set low  [$wire yMin]
      set high [$wire yMax]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $strap_layer [expr {$center - $half}] $low [expr {$center + $half}] $high STRIPE
    }
  }
}

# Top cells by area
foreach cell $top_cells {
  if {![[lindex $cell 0] isPlaced]} {
    utl::error FLW 716 "top_ir_estimate: [[lindex $cell 0] getName] is not placed; give the placed top"
  }
}
foreach cell $top_cells {
  lassign $cell inst area
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$top_logic_w * $area / $top_area}]
}

# ----------------------------------------------------------------------------
# Taps and analysis
# ----------------------------------------------------------------------------

# The taps are the TopMetal2 pins of each supply that lie clear of the die's
# east and west edges; pins where straps meet the die edge feed nothing.
set die [$block getDieArea]
set report [open $out_dir/top_ir_early.rpt w]
puts $report [format "%-26s %10.2f mW" "block" $block_mw]
puts $report [format "%-26s %10.2f mW" "SRAM, each" [expr {1000 * $sram_w}]]
puts $report [format "%-26s %10.2f mW" "partition logic, each" [expr {1000 * $part_logic_w}]]
puts $report [format "%-26s %10.2f mW" "partition, each" [expr {1000 * $part_w}]]
puts $report [format "%-26s %10.2f mW" "top logic" [expr {1000 * $top_logic_w}]]
puts $report [format "%-26s %10.2f um" "partition strap width" \
  [ord::dbu_to_microns [expr {$width_dbu > 0 ? $width_dbu : [lindex [dict get $straps VDD] 0 2] - [lindex [dict get $straps VDD] 0 0]}]]]
puts $report [format "%-26s %10d" "sinks" $sink_count]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set sources [open $out_dir/$net.vsrc w]
  set taps 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $tap_layer || [$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} continue
      puts $sources [format "%.3f,%.3f,%.3f,%.3f" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [ord::dbu_to_microns [$box getDX]] \
        [expr {$net eq "VDD" ? $supply : 0.0}]]
      incr taps
    }
  }
  close $sources
  if {$taps != 5} {
    utl::error FLW 712 "top_ir_estimate: $net has $taps taps, not 5"
  }

  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv

  # Worst drop and its place, from each instance's supply pin
  set worst 0.0
  set drops {}
  set file [open $out_dir/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [lrange [split $line ","] end-2 end] x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    lappend drops [list $x $y $drop]
    if {$drop > $worst} {
      set worst $drop
      set place [list $x $y]
    }
  }
  close $file
  if {![llength $drops]} {
    utl::error FLW 715 "top_ir_estimate: no voltages for $net"
  }
  dict set maps $net $drops
  puts $report [format "%-26s %10.2f mV   %5.2f%%   at %.0f %.0f um" "$net drop" \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply}] {*}$place]
  puts $report [format "%-26s %10.2f mV   %5.2f%%" "$net drop at 1.25x power" \
    [expr {1250 * $worst}] [expr {125 * $worst / $supply}]]
}
close $report

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

# One pixel for each 10 um square holds the worst drop of the pins in it, and
# empty pixels take their neighbours' values. The colour runs from blue at no
# drop to red at the top's limit of 12 mV. Partitions are outlined in white
# and taps are black. VDD is on the left, VSS on the right.
set pixel  10.0
set limit  [expr {0.01 * $supply}]
set width  [expr {int(ceil([ord::dbu_to_microns [$die dx]] / $pixel))}]
set height [expr {int(ceil([ord::dbu_to_microns [$die dy]] / $pixel))}]
set gap    4
set image  [dict create]
foreach net {VDD VSS} {
  set grid [dict create]
  foreach point [dict get $maps $net] {
    lassign $point x y drop
    set key "[expr {int($x / $pixel)}],[expr {int($y / $pixel)}]"
    if {![dict exists $grid $key] || [dict get $grid $key] < $drop} {
      dict set grid $key $drop
    }
  }
  for {set round 0} {$round < 40 && [dict size $grid] < $width * $height} {incr round} {
    set grown $grid
    dict for {key drop} $grid {
      lassign [split $key ","] column row
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set near "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {$column + $dx < 0 || $column + $dx >= $width || $row + $dy < 0 || $row + $dy >= $height} continue
        if {![dict exists $grown $near]} {
          dict set grown $near $drop
        }
      }
    }
    set grid $grown
  }
  dict set image $net $grid
}

proc colour {value} {
  set value [expr {min(max($value, 0.0), 1.0)}]
  set stops {0.0 {30 40 160} 0.25 {0 170 230} 0.5 {40 190 60} 0.75 {240 220 0} 1.0 {220 20 20}}
  for {set index 0} {$index < [llength $stops] - 2} {incr index 2} {
    lassign [lrange $stops $index [expr {$index + 3}]] low low_rgb high high_rgb
    if {$value <= $high} break
  }
  set share [expr {($value - $low) / ($high - $low)}]
  set rgb {}
  foreach a $low_rgb b $high_rgb {
    lappend rgb [expr {int(round($a + $share * ($b - $a)))}]
  }
  return $rgb
}

# Outlines and taps in pixels
set marks [dict create]
foreach inst $parts {
  set box [$inst getBBox]
  set x1 [expr {int([ord::dbu_to_microns [$box xMin]] / $pixel)}]
  set x2 [expr {int([ord::dbu_to_microns [$box xMax]] / $pixel) - 1}]
  set y1 [expr {int([ord::dbu_to_microns [$box yMin]] / $pixel)}]
  set y2 [expr {int([ord::dbu_to_microns [$box yMax]] / $pixel) - 1}]
  for {set x $x1} {$x <= $x2} {incr x} {
    dict set marks "$x,$y1" {255 255 255}
    dict set marks "$x,$y2" {255 255 255}
  }
  for {set y $y1} {$y <= $y2} {incr y} {
    dict set marks "$x1,$y" {255 255 255}
    dict set marks "$x2,$y" {255 255 255}
  }
}
set tap_marks [dict create]
foreach net {VDD VSS} {
  set file [open $out_dir/$net.vsrc]
  while {[gets $file line] >= 0} {
    lassign [split $line ","] x y
    for {set dx -2} {$dx <= 2} {incr dx} {
      for {set dy -2} {$dy <= 2} {incr dy} {
        dict set tap_marks $net "[expr {int($x / $pixel) + $dx}],[expr {int($y / $pixel) + $dy}]" {0 0 0}
      }
    }
  }
  close $file
}

proc png_chunk {type data} {
  return "[binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]"
}
set raw ""
for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
  append raw [binary format c 0]
  foreach net {VDD VSS} {
    set grid [dict get $image $net]
    for {set column 0} {$column < $width} {incr column} {
      set key "$column,$row"
      if {[dict exists $tap_marks $net $key]} {
        set rgb [dict get $tap_marks $net $key]
      } elseif {[dict exists $marks $key]} {
        set rgb [dict get $marks $key]
      } elseif {[dict exists $grid $key]} {
        set rgb [colour [expr {[dict get $grid $key] / $limit}]]
      } else {
        set rgb {128 128 128}
      }
      append raw [binary format ccc {*}$rgb]
    }
    if {$net eq "VDD"} {
      append raw [string repeat [binary format ccc 255 255 255] $gap]
    }
  }
}
set png [open $out_dir/top_ir_early.png w]
fconfigure $png -translation binary
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [png_chunk IHDR [binary format IIccccc [expr {2 * $width + $gap}] $height 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $raw]]
puts -nonewline $png [png_chunk IEND ""]
close $png
