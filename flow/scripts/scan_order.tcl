# ============================================================================
# scan_order.tcl : top chains reordered by clock arrival
# ============================================================================

# The chains are stitched by location before the tree exists. With the
# tree's useful-skew stages and gated FIFO entries, one hop in six then
# captured later than it launched at the fast corner, and hold repair put
# 555 delay cells on scan inputs into the full spine (run release-16). Each
# chain is therefore taken apart again after the tree and put back from the
# latest to the earliest clock arrival at the fast corner, in bins of
# SCAN_ORDER_BIN ns, keeping the stitched order inside each bin. A hop then
# captures no later than its bin allows. The chain keeps its last flop,
# which the stitch chose so that no chain ends on a synchronizer.
set block [ord::get_db_block]
set bin   $::env(SCAN_ORDER_BIN)
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Flop ahead of a scan input through single-input buffers, or the net that
# a scan input port's buffer drives (the chain's head), or nothing (a spare)
proc scan_source {iterm buffers_name} {
  upvar $buffers_name buffers
  set net [$iterm getNet]
  set passed {}
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend buffers {*}$passed
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    foreach bterm [[$input getNet] getBTerms] {
      if {[string match {scan_in\[*\]} [$bterm getName]]} {
        lappend buffers {*}$passed
        return $net
      }
    }
    lappend passed $inst
    set net [$input getNet]
  }
  return ""
}

# Chains from the stitch: each flop's predecessor
set next {}
set heads {}
set buffers {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} continue
  set source [scan_source $scan_in buffers]
  if {$source eq ""} continue
  if {[string match *dbNet* $source]} {
    dict set heads [$source getName] $inst
  } else {
    if {[dict exists $next [$source getName]]} {
      utl::error FLW 731 "scan order: [$source getName] feeds two scan inputs"
    }
    dict set next [$source getName] $inst
  }
}

set reordered 0
set total_before 0
set total_after 0
dict for {head_net first} $heads {
  set order [list $first]
  while {[dict exists $next [[lindex $order end] getName]]} {
    lappend order [dict get $next [[lindex $order end] getName]]
  }
  set last [lindex $order end]
  set output [[$last findITerm Q] getNet]

  # Clock arrival of each flop at the fast corner, in bins
  set keyed {}
  set position 0
  foreach inst [lrange $order 0 end-1] {
    set pin [sta::find_pin [$inst getName]/CLK]
    set arrival ""
    foreach clock [dict keys $latencies] {
      if {[dict exists $latencies $clock $pin fast]} {
        set arrival [expr {[dict get $latencies $clock $pin fast] * 1e9}]
      }
    }
    if {$arrival eq ""} {
      utl::error FLW 732 "scan order: no clock arrival at [$inst getName]/CLK"
    }
    lappend keyed [list $inst [expr {-int(floor($arrival / $bin))}] $position $arrival]
    incr position
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  # Hops that capture later than they launch, before and after
  set arrival_of {}
  foreach entry $keyed {
    dict set arrival_of [[lindex $entry 0] getName] [lindex $entry 3]
  }
  set later_before 0
  foreach from [lrange $order 0 end-2] to [lrange $order 1 end-1] {
    if {[dict get $arrival_of [$to getName]] > [dict get $arrival_of [$from getName]] + $bin} {
      incr later_before
    }
  }
  set new_order [concat [lmap entry $keyed {lindex $entry 0}] [list $last]]
  set later_after 0
  foreach from [lrange $new_order 0 end-2] to [lrange $new_order 1 end-1] {
    if {[dict get $arrival_of [$to getName]] > [dict get $arrival_of [$from getName]] + $bin} {
      incr later_after
    }
  }
  incr total_before $later_before
  incr total_after $later_after

  # Restitch
  set previous [$block findNet $head_net]
  foreach inst $new_order {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  incr reordered [llength $new_order]
  utl::info FLW 733 [format "scan order: chain from %s, %d flops, %d hops later than the bin before, %d after" \
    $head_net [llength $new_order] $later_before $later_after]
}

# Buffers left without loads
set removed 0
foreach inst [lsort -unique $buffers] {
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
estimate_parasitics -placement
utl::info FLW 734 "scan order: $reordered flops restitched, hops capturing over $bin ns later: $total_before before, $total_after after; $removed buffers left without loads removed"
