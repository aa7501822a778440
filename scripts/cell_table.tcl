# ============================================================================
# cell_table.tcl : placed cells of a level by class
# ============================================================================

# CELL_DB is the final database and CELL_SYNTH the synthesized netlist's
# database; the table goes to CELL_OUT. Each cell falls in the first class
# whose rule matches, by master, then by the name that the flow step gave.
foreach name {CELL_LEVEL CELL_DB CELL_SYNTH CELL_OUT} {
  if {![info exists ::env($name)]} {
    puts "CELLS FAIL: $name is not set"
    exit 1
  }
}

# Synthesized netlist
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CELL_SYNTH)
set synthesized 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr synthesized
  }
}

# Classes
# {class master-pattern name-pattern}, in order
set rules {
  {"fill"                              sg13g2_fill_*     *}
  {"decap"                             sg13g2_decap_*    *}
  {"spare cells and their ties"        *                 spare_*}
  {"antenna diodes"                    sg13g2_antennanp  *}
  {"tie cells"                         sg13g2_tie*       *}
  {"clock tree"                        *                 clkbuf_*}
  {"clock tree"                        *                 clkload*}
  {"clock tree"                        *                 clkleaf_*}
  {"clock tree"                        *                 clksplit_*}
  {"clock tree"                        *                 delaybuf_*}
  {"SRAM hold padding"                 *                 sram_hold_*}
  {"hold repair"                       *                 hold*}
  {"port buffers"                      *                 input*}
  {"port buffers"                      *                 output*}
  {"scan chain buffers"                *                 scan_*}
  {"setup and electrical repair"       *                 place*}
  {"setup and electrical repair"       *                 fanout*}
  {"setup and electrical repair"       *                 wire*}
  {"setup and electrical repair"       *                 rebuffer*}
  {"setup and electrical repair"       *                 split*}
  {"setup and electrical repair"       *                 clone*}
  {"setup and electrical repair"       *                 max_*}
  {"setup and electrical repair"       *                 eco_*}
}
set order {"function, flip-flops" "function, logic" "scan chain buffers" "clock tree" "SRAM hold padding" "hold repair"
  "port buffers" "setup and electrical repair" "spare cells and their ties" "tie cells" "antenna diodes" "decap" "fill"}

read_db $::env(CELL_DB)
set counts {}
set areas {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set master_name [$master getName]
  set leaf [lindex [split [$inst getName] /] end]
  set class ""
  foreach rule $rules {
    lassign $rule name master_pattern name_pattern
    if {[string match $master_pattern $master_name] && [string match $name_pattern $leaf]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    set class [expr {[$master isSequential] ? "function, flip-flops" : "function, logic"}]
  }
  dict incr counts $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  dict set areas $class [expr {[dict get $areas $class] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Table
set out [open $::env(CELL_OUT) w]
set placed 0
set placed_area 0.0
puts $out [format "%-30s %8s %12s" "class" "cells" "area_um2"]
foreach class $order {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  puts $out [format "%-30s %8d %12.1f" $class $count $area]
  if {$class ni {decap fill}} {
    incr placed $count
    set placed_area [expr {$placed_area + $area}]
  }
}
puts $out [format "%-30s %8d %12.1f" "placed, without decap and fill" $placed $placed_area]
puts $out [format "%-30s %8d" "synthesized" $synthesized]
puts $out [format "%-30s %8d" "macros" $macros]
close $out
puts "CELLS $::env(CELL_LEVEL): $placed placed without decap and fill, $synthesized synthesized"
