# ============================================================================
# antenna_fix.tcl : a diode beside each gate that still breaks an antenna rule
# ============================================================================

# The repair rounds end with repair_antennas, which can find no room for a
# diode in a full row. In the top of commit ba40e8a the net of partition
# output part_result_data[164] kept a Metal3 ratio of 366 (limit 200) at
# the input of a buffer that the first round had added (wire15850), through
# three repair passes. Each gate pin that check_antennas still reports gets
# an sg13g2_antennanp in place of the run of abutting fill or decap cells,
# wide enough for it, that lies nearest the gate within three rows and 50 um
# of the box of the net's pins, and the net is routed again. The gap that
# is left is filled again.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set reach [ord::microns_to_dbu 50.0]
set rows  [ord::microns_to_dbu [expr {3 * 3.78}]]

proc violating_pins {report} {
  set pins {}
  set pin ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)\s} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin 1
    }
  }
  close $handle
  return [dict keys $pins]
}

check_antennas -report_file $::env(REPORTS_DIR)/5_antenna_fix_before.log
set pins [violating_pins $::env(REPORTS_DIR)/5_antenna_fix_before.log]

global_route -start_incremental
set added 0
set nets {}
foreach pin $pins {
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 727 "antenna fix: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set box [$inst getBBox]
  # Runs of abutting fill or decap cells within three rows and 50 um of
  # the box of the net's pins, where the net's wires lie
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach other [$net getITerms] {
    set pinbox [$other getBBox]
    set x0 [expr {min($x0, [$pinbox xMin])}]
    set y0 [expr {min($y0, [$pinbox yMin])}]
    set x1 [expr {max($x1, [$pinbox xMax])}]
    set y1 [expr {max($y1, [$pinbox yMax])}]
  }
  set spots {}
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if {$master ni $::env(FILL_CELLS) && $master ni $::env(DECAP_CELLS)} continue
    set spot [$other getBBox]
    if {[$spot yMin] < $y0 - $rows || [$spot yMin] > $y1 + $rows || [$spot xMin] < $x0 - $reach || [$spot xMin] > $x1 + $reach} continue
    lappend spots [list [$spot yMin] [$spot xMin] [$spot xMax] $other]
  }
  set best {}
  set distance 0
  set run {}
  foreach spot [lsort -integer -index 1 [lsort -integer -index 0 $spots]] {
    lassign $spot y x0 x1 other
    if {[llength $run] && ([lindex $run 0] != $y || [lindex $run 2] != $x0)} {
      set run {}
    }
    if {![llength $run]} {
      set run [list $y $x0 $x1 [list $other]]
    } else {
      lset run 2 $x1
      lset run 3 [concat [lindex $run 3] [list $other]]
    }
    if {[lindex $run 2] - [lindex $run 1] >= [$diode getWidth]} {
      set gap [expr {abs([lindex $run 1] - [$box xMin]) + abs($y - [$box yMin])}]
      if {![llength $best] || $gap < $distance} {
        set best $run
        set distance $gap
      }
    }
  }
  if {![llength $best]} {
    utl::warn FLW 728 "antenna fix: no fill or decap near the net of $pin"
    continue
  }
  set first [lindex $best 3 0]
  set location [$first getLocation]
  set orient [$first getOrient]
  foreach other [lindex $best 3] {
    odb::dbInst_destroy $other
  }
  set cell [odb::dbInst_create $block $diode "antenna_fix_$added"]
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  dict set nets [$net getName] $net
  incr added
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

if {$added > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_antenna_fix_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_antennas -report_file $::env(REPORTS_DIR)/5_antenna_fix_after.log
set left [llength [violating_pins $::env(REPORTS_DIR)/5_antenna_fix_after.log]]
utl::info FLW 726 "antenna fix: [llength $pins] gate pins over a rule, $added diodes placed on [dict size $nets] nets, $left pins over a rule after"
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
