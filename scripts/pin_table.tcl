# ============================================================================
# pin_table.tcl : pin and tap tables of a routed top
# ============================================================================

# PIN_DB is the top's final database and PIN_OUT the text file for the
# tables. With PIN_IR set to a sign-off ir folder, each tap also gets the
# current that the static solve drew from it.
foreach name {PIN_DB PIN_OUT} {
  if {![info exists ::env($name)]} {
    puts "PINS FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(PIN_DB)]} {
  puts "PINS FAIL: $::env(PIN_DB) cannot be read"
  exit 1
}

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

proc um {value} {
  return [format "%.3f" [ord::dbu_to_microns $value]]
}

# Edge of a pin box
proc edge_of {die box} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

# Interface of a port
proc interface_of {name} {
  foreach {pattern interface} {
    echo0_* "echo lane 0"  echo1_* "echo lane 1"  result_* "results"
    ring_*  "register ring"  scan_* "scan"  clk "core clock and reset"  rst_n "core clock and reset"
  } {
    if {[string match $pattern $name]} { return $interface }
  }
  return "other"
}

proc line {cells widths} {
  set out {}
  foreach cell $cells width $widths { lappend out [format "%-*s" $width $cell] }
  return [string trimright "   [join $out { }]"]
}

# Simple reStructuredText table
proc table {title header rows} {
  set widths {}
  foreach cell $header { lappend widths [string length $cell] }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule {}
  foreach width $widths { lappend rule [string repeat = $width] }
  set rule "   [join $rule { }]"
  set text [list ".. table:: $title" "" $rule [line $header $widths] $rule]
  foreach row $rows { lappend text [line $row $widths] }
  lappend text $rule ""
  return [join $text \n]
}

# Signal pins
# Bits of a bus are gathered under its name, with the span from bit 0 to the
# highest bit and the pitch between neighbours.
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {[llength $boxes] != 1} {
    puts "PINS FAIL: port [$bterm getName] has [llength $boxes] pin boxes"
    exit 1
  }
  set box [lindex $boxes 0]
  set edge [edge_of $die $box]
  if {$edge eq "inside"} {
    puts "PINS FAIL: port [$bterm getName] is not on an edge"
    exit 1
  }
  set name [$bterm getName]
  set bit 0
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {}
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend groups $name [list $bit $edge [[$box getTechLayer] getName] $x $y $along [$box getDX] [$box getDY]]
}

set order {}
foreach name [dict keys $groups] {
  set bits [lsort -integer -index 0 [dict get $groups $name]]
  dict set groups $name $bits
  lassign [lindex $bits 0] bit edge
  lappend order [list [lsearch {west north east south} $edge] [lindex $bits 0 5] $name]
}

set rows {}
set ports 0
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $order]] {
  set name [lindex $entry 2]
  set bits [dict get $groups $name]
  set count [llength $bits]
  incr ports $count
  lassign [lindex $bits 0] bit edge layer x y along width height
  lassign [lindex $bits end] - last_edge last_layer last_x last_y last_along
  foreach other $bits {
    if {[lindex $other 1] ne $edge || [lindex $other 2] ne $layer} {
      puts "PINS FAIL: bus $name spans more than one edge or layer"
      exit 1
    }
  }
  set label $name
  set pitch "\\-"
  set position_x [um $x]
  set position_y [um $y]
  if {$count > 1} {
    set label "${name}\[[expr {$count - 1}]:0\]"
    set pitch [um [expr {abs($last_along - $along) / ($count - 1)}]]
    if {$edge in {west east}} {
      set position_y "[um $y] to [um $last_y]"
    } else {
      set position_x "[um $x] to [um $last_x]"
    }
  }
  set size "[um $width] x [um $height]"
  lappend rows [list "``$label``" [interface_of $name] $edge $layer $position_x $position_y $pitch $size]
}
set pin_table [table "Signal pins of rar_top" \
  {Port Interface Edge Layer "x (um)" "y (um)" "Pitch (um)" "Box, x by y (um)"} $rows]

# Supply taps
proc tap_boxes {block net} {
  set boxes {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  return $boxes
}

# Current out of each tap box
# The solver's current file gives every resistor of the grid with its two
# nodes. A tap's current is the sum over the resistors that leave the
# TopMetal2 nodes inside its box, which carry no load of their own.
proc tap_currents {path layer boxes} {
  set sums [lrepeat [llength $boxes] 0.0]
  set stream [open $path]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set ends {}
    foreach node_layer [list $layer0 $layer1] node_x [list $x0 $x1] node_y [list $y0 $y1] {
      set found -1
      if {$node_layer eq $layer} {
        set index 0
        foreach box $boxes {
          lassign $box xl yl xh yh
          if {$node_x >= $xl && $node_x <= $xh && $node_y >= $yl && $node_y <= $yh} {
            set found $index
            break
          }
          incr index
        }
      }
      lappend ends $found
    }
    lassign $ends end0 end1
    if {$end0 == $end1} continue
    foreach end $ends {
      if {$end >= 0} { lset sums $end [expr {[lindex $sums $end] + $current}] }
    }
  }
  close $stream
  return $sums
}

set rows {}
set totals {}
foreach net {VDD VSS} {
  set boxes [tap_boxes $block $net]
  if {[llength $boxes] == 0} {
    puts "PINS FAIL: $net has no tap"
    exit 1
  }
  set currents {}
  if {[info exists ::env(PIN_IR)]} {
    set path $::env(PIN_IR)/$net.current.csv
    if {![file readable $path]} {
      puts "PINS FAIL: $path cannot be read"
      exit 1
    }
    set microns {}
    foreach box $boxes {
      lappend microns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    set currents [tap_currents $path [[[lindex $boxes 0] getTechLayer] getName] $microns]
    set total 0.0
    foreach current $currents { set total [expr {$total + $current}] }
    lappend totals [format "%s %.1f mA" $net [expr {1000.0 * $total}]]
  }
  set taps {}
  foreach box $boxes current [expr {$currents eq {} ? [lrepeat [llength $boxes] {}] : $currents}] {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
    lappend taps [list $edge $x $y $box $current]
  }
  foreach tap [lsort -index 0 [lsort -integer -index 1 $taps]] {
    lassign $tap edge x y box current
    set amps "\\-"
    if {$current ne {}} {
      set amps [format "%.1f" [expr {1000.0 * $current}]]
    }
    lappend rows [list "``$net``" $edge [[$box getTechLayer] getName] [um $x] [um $y] \
      "[um [$box getDX]] x [um [$box getDY]]" $amps]
  }
}
set tap_table [table "Supply taps of rar_top" \
  {Net Edge Layer "x (um)" "y (um)" "Box, x by y (um)" "Current (mA)"} $rows]

set out [open $::env(PIN_OUT) w]
puts $out "Die [um [$die dx]] x [um [$die dy]] um, $ports signal ports\n"
puts $out $pin_table
puts $out $tap_table
close $out
puts "PINS $ports signal ports and [llength $rows] taps written to $::env(PIN_OUT)"
if {$totals ne {}} {
  puts "PINS tap current sums: [join $totals {, }]"
}
