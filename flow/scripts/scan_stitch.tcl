# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock each
# ============================================================================

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin [[$driver getInst] getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && $name in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pin_of {inst name} {
  return [$inst findITerm $name]
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}]]
}

# Port net, made when the port drives or reads nothing yet
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 951 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan output port driven from a net through a buffer at a point
# The RTL ties every scan output low, so the tie is taken off first.
proc drive_port {block net port x y} {
  set output [port_net $block $port]
  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      set used 0
      foreach pin [$tie getITerms] {
        if {[$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  regsub -all {[^A-Za-z0-9]+} $port "_" suffix
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "${suffix}driver"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# Scan input port buffered into a new net at a point
# The ports were buffered before the chains existed, so a scan input would
# otherwise reach its first flop with no buffer.
proc buffer_port {block port x y} {
  set input [port_net $block $port]
  regsub -all {[^A-Za-z0-9]+} $port "_" suffix
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "${suffix}buffer"]
  set net [odb::dbNet_create $block "${suffix}buffered"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Scan flops by clock
set domains {}
set clock_of {}
foreach inst [$block getInsts] {
  set scan_in [pin_of $inst SCD]
  if {$scan_in eq "NULL" || $scan_in eq ""} continue
  set root [clock_root [pin_of $inst CLK]]
  if {$root eq ""} {
    utl::error FLW 952 "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains $root $inst
  dict set clock_of [$inst getName] $root
}

# First stages of synchronizers
# A flop whose data comes from another clock, a port or a constant, and whose
# output feeds one flop of its own clock and nothing else, is taken as a first
# stage. No chain may end on one, because scan_out would then load it.
proc first_stage {inst clock_of} {
  set source [driver_inst [[pin_of $inst D] getNet]]
  set foreign 1
  if {$source ne ""} {
    set name [$source getName]
    set foreign [expr {![dict exists $clock_of $name] || [dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]}]
    if {!$foreign && [[$source getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
      return 0
    }
  }
  set loads {}
  foreach iterm [[[pin_of $inst Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# Order inside a strip
# The chain climbs the west half of its strip and comes down the east half,
# row band by row band, so that it starts and ends near the port edge.
proc strip_order {insts} {
  set band [ord::microns_to_dbu 20.0]
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lrange $placed 0 [expr {$half - 1}]]
  set east [lrange $placed $half end]
  set order {}
  foreach {side rising} [list $west 1 $east 0] {
    set keyed {}
    foreach entry $side {
      lassign $entry inst x y
      set row [expr {int($y / $band)}]
      set along [expr {$row % 2 == ($rising ? 0 : 1) ? $x : -$x}]
      lappend keyed [list $inst [expr {$rising ? $row : -$row}] $along]
    }
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Chains per clock
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index clock
  dict lappend chains $clock $index
}

set scan_enable [port_net $block scan_en]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
dict for {clock indices} $chains {
  if {![dict exists $domains $clock]} {
    utl::error FLW 953 "no scan flop is clocked from $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock

  # Strips of equal count, west to east
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst [lindex [center $inst] 0]]
  }
  set placed [lsort -real -index 1 $placed]
  set count [llength $indices]
  set total [llength $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $placed $first $last] {
      lappend members [lindex $entry 0]
    }
    set order [strip_order $members]
    set index [lindex $indices $strip]
    if {[llength $order] > $::env(SCAN_MAX_LENGTH)} {
      utl::error FLW 954 "chain $index on $clock would hold [llength $order] flops"
    }

    # Chain end
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end] $clock_of]} {
      incr end -1
    }
    if {$end != [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    # Stitch
    lassign [center [lindex $order 0]] x y
    set previous [buffer_port $block "scan_in\[$index\]" $x $y]
    foreach inst $order {
      [pin_of $inst SCD] connect $previous
      [pin_of $inst SCE] connect $scan_enable
      set previous [[pin_of $inst Q] getNet]
    }

    # Scan output
    lassign [center [lindex $order end]] x y
    drive_port $block $previous "scan_out\[$index\]" $x $y

    puts $report [format "chain %-3s %-9s %5d flops  %s .. %s" $index $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# Chains through the blocks
# A block's scan inputs come straight from the top's ports in the RTL, and
# its scan outputs drive the top's ports here, chain c of block p on port
# per_block * p + c, blocks taken in name order.
if {[info exists ::env(SCAN_BLOCKS)] && $::env(SCAN_BLOCKS) ne ""} {
  lassign $::env(SCAN_BLOCKS) master per_block
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend blocks $inst
    }
  }
  set position 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks] {
    for {set chain 0} {$chain < $per_block} {incr chain} {
      set index [expr {$position * $per_block + $chain}]
      set pin [$inst findITerm "scan_out\[$chain\]"]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
        $pin connect $net
      }
      set box [$pin getBBox]
      drive_port $block $net "scan_out\[$index\]" [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      puts $report [format "chain %-3s %-9s through %s" $index [$inst getName] [[$pin getMTerm] getName]]
    }
    incr position
  }
}
close $report

if {[dict size $domains]} {
  utl::error FLW 955 "scan flops on [dict keys $domains] belong to no chain"
}
utl::info FLW 956 "scan chains stitched, see $::env(REPORTS_DIR)/3_scan_chains.rpt"
