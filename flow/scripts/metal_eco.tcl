# ============================================================================
# metal_eco.tcl : metal-only change on a finished level
# ============================================================================

# The finished database of the release before (METAL_ECO_START) takes the
# change file's connections on its spare cells, and only the nets that they
# touch lose their wires. It is written as the 6_1_fill stage of this
# variant, whose report and GDS stages the flow then runs as usual.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json

read_db $::env(METAL_ECO_START)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)

set handle [open $::env(METAL_ECO_CHANGE)]
set change [json::json2dict [read $handle]]
close $handle
set report [open $::env(REPORTS_DIR)/6_metal_eco.rpt w]
puts $report "start  $::env(METAL_ECO_START)"
puts $report "change $::env(METAL_ECO_CHANGE)"

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------

# Wire shapes of one net, as layer and box, vias on both of their layers
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] {*}$box]
        }
      } else {
        lappend shapes [list [[$item cget -layer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

set routed_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set routed_before [$net getName] [wire_shapes $net]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Metal fill
# The flow's fill goes before routing and comes back afterwards, except
# where it lies closer to a wire that the change rerouted than the fill
# rules' space to other metal (FILL_CONFIG), and never closer than
# FILL_CLEARANCE. TopMetal1 fill needs 4.9 um there: kept at 1 um, one
# shape broke TM1Fil.c (3.0 um) in run release-8.
set fills {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  lappend fills [list [$fill getTechLayer] [$fill needsOPC] [$fill maskNumber] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  odb::dbFill_destroy $fill
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

global_route -start_incremental

# A target is a net name, or pin:INSTANCE/PIN for the net on that pin, which
# holds across the repair rounds that may rename a net but keep its driver.
proc target_net {block target} {
  if {![string match pin:* $target]} {
    return [$block findNet $target]
  }
  set reference [string range $target 4 end]
  set at [string last / $reference]
  set inst [$block findInst [string range $reference 0 [expr {$at - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $reference [expr {$at + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

foreach name [dict get $change nets] {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 800 "net $name of the change file exists already"
  }
  touch [odb::dbNet_create $block $name]
}

# Spare cells
# A spare keeps its master and place. Its used pins leave the cluster's
# tie net, and its other inputs stay tied low. Spares are dont_touch, which
# is lifted while they are connected and set again after.
set used {}
foreach cell [dict get $change cells] {
  set name [dict get $cell instance]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_(\d+)_} $name -> cluster]} {
    utl::error FLW 801 "$name is not a spare cell of the layout"
  }
  if {[[$inst getMaster] getName] ne [dict get $cell master]} {
    utl::error FLW 802 "$name is a [[$inst getMaster] getName], not a [dict get $cell master]"
  }
  $inst setDoNotTouch 0
  dict for {pin target} [dict get $cell connect] {
    set iterm [$inst findITerm $pin]
    set net [target_net $block $target]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      utl::error FLW 803 "no pin $name/$pin or net $target"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old getName] ne "spare_${cluster}_low"} {
        utl::error FLW 804 "$name/$pin is on [$old getName], not on its tie net"
      }
      touch $old
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
  }
  $inst setDoNotTouch 1
  lappend used $name
  puts $report [format "spare  %-16s %-16s at %8.2f %8.2f  %s" $name [dict get $cell master] \
    [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] \
    [dict get $cell connect]]
}

# Broken connections
foreach break [dict get $change breaks] {
  set name [dict get $break instance]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 805 "no instance $name"
  }
  set iterm [$inst findITerm [dict get $break pin]]
  set old [$iterm getNet]
  set expected [target_net $block [dict get $break old_net]]
  set new [$block findNet [dict get $break new_net]]
  if {$old eq "NULL" || $old ne $expected || $new eq "NULL"} {
    utl::error FLW 806 "$name/[dict get $break pin] is not on [dict get $break old_net], or [dict get $break new_net] is missing"
  }
  touch $old
  $iterm disconnect
  $iterm connect $new
  touch $new
  puts $report "break  $name/[dict get $break pin] from [dict get $break old_net] to [dict get $break new_net]"
}
utl::info FLW 807 "[llength $used] spare cells joined, [llength [dict get $change breaks]] connections broken, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_eco_drc.rpt -verbose 1

# Antennas
# No diode can be added, so a violating net gets layer jumpers in its global
# route and is routed again, and a violation that remains stops the change.
check_antennas -report_file $::env(REPORTS_DIR)/6_metal_eco_antennas.log
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  utl::warn FLW 812 "[ant::antenna_violation_count] antenna violations, jumpers added in round $round"
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_eco_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/6_metal_eco_antennas.log
}
if {[ant::antenna_violation_count] > 0} {
  utl::error FLW 808 "[ant::antenna_violation_count] antenna violations on the changed nets"
}

# ----------------------------------------------------------------------------
# Check of the change
# ----------------------------------------------------------------------------

# Every cell keeps its master, place, orientation and status.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] \
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts $report "cell changed: $name"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 809 "$moved cells changed or moved, and the change may move none"
}

# Rerouted nets beyond the touched ones are the router's, and are listed.
set changed_shapes {}
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set shapes [wire_shapes $net]
  if {[dict exists $routed_before $name] && [dict get $routed_before $name] eq $shapes} continue
  lappend changed_shapes {*}$shapes
  if {![dict exists $touched $name]} {
    lappend rerouted $name
  }
}
puts $report "nets touched by the change: [dict size $touched]"
dict for {name net} $touched {
  puts $report "  $name"
}
puts $report "other nets rerouted by the router: [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
utl::info FLW 810 "[dict size $touched] nets touched and rerouted, [llength $rerouted] other nets rerouted by the router"

# ----------------------------------------------------------------------------
# Metal fill back
# ----------------------------------------------------------------------------

set handle [open $::env(FILL_CONFIG)]
set fill_rules [dict get [json::json2dict [read $handle]] layers]
close $handle
proc fill_clearance {rules layer} {
  set clearance $::env(FILL_CLEARANCE)
  if {[dict exists $rules $layer non-opc space_to_non_fill]} {
    set clearance [expr {max($clearance, [dict get $rules $layer non-opc space_to_non_fill])}]
  }
  return [ord::microns_to_dbu $clearance]
}
set keep_out [dict create]
foreach shape $changed_shapes {
  lassign $shape layer x0 y0 x1 y1
  set clearance [fill_clearance $fill_rules $layer]
  dict lappend keep_out $layer [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
set restored 0
set dropped [dict create]
foreach fill $fills {
  lassign $fill layer opc mask x0 y0 x1 y1
  set clear 1
  if {[dict exists $keep_out [$layer getName]]} {
    foreach area [dict get $keep_out [$layer getName]] {
      lassign $area a0 b0 a1 b1
      if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    odb::dbFill_create $block $opc $mask $layer $x0 $y0 $x1 $y1
    incr restored
  } else {
    dict incr dropped [$layer getName]
  }
}
puts $report "fill shapes kept: $restored of [llength $fills]"
dict for {layer count} $dropped {
  puts $report "fill shapes taken out on $layer: $count"
}
utl::info FLW 811 "$restored of [llength $fills] fill shapes kept, [expr {[llength $fills] - $restored}] taken out beside the rerouted wires"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(METAL_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(METAL_ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
