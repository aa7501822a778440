# ============================================================================
# targets.tcl : specification targets that sign-off does not measure
# ============================================================================

# Group
if {![info exists ::env(TARGET_PART)] || $::env(TARGET_PART) ni {layout ir clock_slew}} {
  puts "TARGETS FAIL: TARGET_PART must be layout, ir or clock_slew"
  exit 1
}
set part $::env(TARGET_PART)

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "TARGETS FAIL: $name is not set"
      exit 1
    }
  }
}

proc readable {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      puts "TARGETS FAIL: $path cannot be read"
      exit 1
    }
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ============================================================================
# Layout
# ============================================================================

if {$part eq "layout"} {
  require {TARGET_LEVEL TARGET_DB TARGET_DECAP_PCT TARGET_SPARE_PCT TARGET_SPARE_REACH}
  readable $::env(TARGET_DB)
  set level $::env(TARGET_LEVEL)

  read_db $::env(TARGET_DB)
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    puts "TARGETS FAIL: the database holds [$block getName], not $level"
    exit 1
  }
  set core [$block getCoreArea]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # --------------------------------------------------------------------------
  # Starting utilization
  # --------------------------------------------------------------------------

  if {$level eq "rar_part"} {
    require {TARGET_SYNTH TARGET_CONFIG TARGET_UTILIZATION_PCT TARGET_UTILIZATION_TOLERANCE}
    readable [list $::env(TARGET_SYNTH) $::env(TARGET_CONFIG)]

    # Halos from the flow's settings: the pin edge of an SRAM has the deeper one.
    set handle [open $::env(TARGET_CONFIG)]
    set text [read $handle]
    close $handle
    foreach name {MACRO_KEEPOUT MACRO_PIN_KEEPOUT} {
      if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
        puts "TARGETS FAIL: $name is not set in $::env(TARGET_CONFIG)"
        exit 1
      }
      set halo($name) $value
    }

    # Halo boxes clipped to the core, merged where they meet
    set boxes {}
    foreach inst $macros {
      set box [$inst getBBox]
      set side [ord::microns_to_dbu $halo(MACRO_KEEPOUT)]
      set pins [ord::microns_to_dbu $halo(MACRO_PIN_KEEPOUT)]
      set below [expr {[$inst getOrient] eq "MX" ? $side : $pins}]
      set above [expr {[$inst getOrient] eq "MX" ? $pins : $side}]
      lappend boxes [list [expr {max([$box xMin] - $side, [$core xMin])}] [expr {max([$box yMin] - $below, [$core yMin])}] \
                          [expr {min([$box xMax] + $side, [$core xMax])}] [expr {min([$box yMax] + $above, [$core yMax])}]]
    }
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set halo_area 0.0
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
      foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$x1 >= $bx1 && $x2 <= $bx2 && $y1 >= $by1 && $y2 <= $by2} {
            set halo_area [expr {$halo_area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
            break
          }
        }
      }
    }

    # Synthesized cell area, without the buffers that the floorplan removes
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $::env(TARGET_SYNTH)
    set synth_area 0.0
    foreach inst [[[$synth_db getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
      set synth_area [expr {$synth_area + [area_of $master]}]
    }

    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set free_area [expr {$core_area - $halo_area}]
    set target    $::env(TARGET_UTILIZATION_PCT)
    set tolerance $::env(TARGET_UTILIZATION_TOLERANCE)
    set utilization [expr {100.0 * $synth_area / $free_area}]
    verdict "utilization" [expr {abs($utilization - $target) <= $tolerance}] \
      [format "%.2f%%, %.0f um2 of synthesized cells over %.0f um2 of core less %d SRAMs and halos, target %s%% +- %s" \
        $utilization $synth_area $free_area [llength $macros] $target $tolerance]
  }

  # --------------------------------------------------------------------------
  # Channels between partitions
  # --------------------------------------------------------------------------

  if {$level eq "rar_top"} {
    require {TARGET_CHANNEL_UM}
    set partitions {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "rar_part"} {
        lappend partitions $inst
      }
    }
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
    if {[llength $partitions] != 4} {
      verdict "channels" 0 "[llength $partitions] partitions placed, 4 expected"
    } else {
      set widths {}
      set ok 1
      foreach {first second} $partitions {
        set west [expr {[[$first getBBox] xMin] < [[$second getBBox] xMin] ? $first : $second}]
        set east [expr {$west eq $first ? $second : $first}]
        set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        lappend widths [format "%s to %s %.2f um" [$west getName] [$east getName] $width]
        if {$width <= 0.0 || $width > $::env(TARGET_CHANNEL_UM)} {
          set ok 0
        }
      }
      verdict "channels" $ok "[join $widths {, }], at most $::env(TARGET_CHANNEL_UM) um"
    }
  }

  # --------------------------------------------------------------------------
  # Decap
  # --------------------------------------------------------------------------

  # Free site area is the row area that no cell but decap and fill takes.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set decap_area 0.0
  set taken_area 0.0
  set decaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match sg13g2_decap_* [$master getName]]} {
      set decap_area [expr {$decap_area + [area_of $master]}]
      incr decaps
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set taken_area [expr {$taken_area + [area_of $master]}]
    }
  }
  set free_sites [expr {$row_area - $taken_area}]
  set share [expr {$free_sites > 0.0 ? 100.0 * $decap_area / $free_sites : 0.0}]
  verdict "decap" [expr {$share >= $::env(TARGET_DECAP_PCT)}] \
    [format "%.1f%% of %.0f um2 of free sites (%d decap cells, %.0f um2), at least %s%%" \
      $share $free_sites $decaps $decap_area $::env(TARGET_DECAP_PCT)]

  # --------------------------------------------------------------------------
  # Spare cells
  # --------------------------------------------------------------------------

  # Clusters are the spare_N_* cells; cell area leaves out spares and the
  # physical-only cells. A spare whose output drives a net has been taken
  # into the logic by a metal-only change, and counts as a logic cell.
  set clusters {}
  set taken {}
  set spare_area 0.0
  set cell_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      set in_use 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match sg13g2_tie* [$master getName]]} {
          set in_use 1
        }
      }
      if {!$in_use} {
        dict lappend clusters $cluster [$inst getBBox]
        set spare_area [expr {$spare_area + [area_of $master]}]
        continue
      }
      dict lappend taken $cluster [$inst getName]
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    lappend cells $inst
  }
  set centers {}
  dict for {cluster boxes} $clusters {
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend centers [list [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]]]
  }

  # Clusters that a metal-only change drew on, with the spares left in each
  dict for {cluster names} $taken {
    set left [expr {[dict exists $clusters $cluster] ? [llength [dict get $clusters $cluster]] : 0}]
    puts [format "spare cluster %s: %d taken (%s), %d left" $cluster [llength $names] [join $names " "] $left]
  }
  set share [expr {$cell_area > 0.0 ? 100.0 * $spare_area / $cell_area : 0.0}]
  verdict "spare_share" [expr {$share >= $::env(TARGET_SPARE_PCT)}] \
    [format "%d clusters, %.0f um2 or %.2f%% of %.0f um2 of cells, %d spares taken into the logic, at least %s%%" \
      [dict size $clusters] $spare_area $share $cell_area [llength [concat {*}[dict values $taken]]] $::env(TARGET_SPARE_PCT)]

  # Distance from each cell's centre to the nearest cluster's centre
  set reach $::env(TARGET_SPARE_REACH)
  set far {}
  set farthest 0.0
  set farthest_cell ""
  foreach inst $cells {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest inf
    foreach center $centers {
      set nearest [expr {min($nearest, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
    }
    if {$nearest > $reach} {
      lappend far [$inst getName]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  verdict "spare_reach" [expr {[dict size $clusters] > 0 && ![llength $far]}] \
    [format "%d of %d cells over %s um from every cluster; largest distance of a cell to its nearest cluster %.1f um (%s) %s" \
      [llength $far] [llength $cells] $reach $farthest $farthest_cell [lrange $far 0 2]]

  finish
}

# ============================================================================
# IR drop across the levels
# ============================================================================

# Each level's sign-off run gives its own drop on each rail at the workload's
# power. The drops add, and static drop scales with the power.
if {$part eq "ir"} {
  require {TARGET_REPORTS TARGET_IR_PCT TARGET_IR_SCALE}
  readable $::env(TARGET_REPORTS)
  package require json

  set drops {}
  foreach path $::env(TARGET_REPORTS) {
    set handle [open $path]
    set report [json::json2dict [read $handle]]
    close $handle
    set name [dict get $report name]
    if {![dict exists $report checks ir items]} {
      verdict "ir/$name" 0 "$path has no ir check"
      continue
    }
    foreach item [dict get $report checks ir items] {
      if {[regexp {^drop/(\S+)$} [dict get $item name] -> net] && [regexp {^([-0-9.eE+]+) %} [dict get $item text] -> value]} {
        dict set drops $net $name $value
      } else {
        verdict "ir/$name" 0 "[dict get $item name]: [dict get $item text]"
      }
    }
  }

  set levels [llength $::env(TARGET_REPORTS)]
  foreach net {VDD VSS} {
    if {![dict exists $drops $net] || [dict size [dict get $drops $net]] != $levels} {
      verdict "ir/$net" 0 "not every level's report gives a drop on $net"
      continue
    }
    set sum 0.0
    set parts {}
    dict for {name value} [dict get $drops $net] {
      set sum [expr {$sum + $value}]
      lappend parts "$name $value%"
    }
    set scaled [expr {$::env(TARGET_IR_SCALE) * $sum}]
    verdict "ir/$net" [expr {$scaled <= $::env(TARGET_IR_PCT)}] \
      [format "%.3f%% at %s times the workload's power (%s), at most %s%%" \
        $scaled $::env(TARGET_IR_SCALE) [join $parts " + "] $::env(TARGET_IR_PCT)]
  }

  finish
}

# ============================================================================
# Clock-path slew
# ============================================================================

if {$part eq "clock_slew"} {
  require {TARGET_LEVEL TARGET_MODE TARGET_CORNER TARGET_LIBERTY TARGET_NETLIST TARGET_SPEF TARGET_SDC}
  readable [concat $::env(TARGET_LIBERTY) $::env(TARGET_NETLIST) $::env(TARGET_SPEF) $::env(TARGET_SDC)]
  set label "$::env(TARGET_LEVEL) $::env(TARGET_MODE) $::env(TARGET_CORNER)"

  foreach liberty $::env(TARGET_LIBERTY) {
    read_liberty $liberty
  }
  read_verilog $::env(TARGET_NETLIST)
  link_design $::env(TARGET_LEVEL)
  read_spef $::env(TARGET_SPEF)

  # Clock-path limits as the SDC sets them
  # set_max_transition is wrapped while the SDC is read, so that each
  # -clock_path limit is kept with its clocks and edges.
  set limits {}
  rename set_max_transition ::targets_set_max_transition
  proc ::set_max_transition {args} {
    global limits
    if {"-clock_path" in $args} {
      set edges {rise fall}
      if {"-rise" in $args} { set edges rise }
      if {"-fall" in $args} { set edges fall }
      set plain [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
      lassign $plain value objects
      foreach clock [get_clocks $objects] {
        lappend limits [list [get_name $clock] $value $edges]
      }
    }
    uplevel 1 [list ::targets_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  source $::env(TARGET_SDC)
  rename ::set_max_transition {}
  rename ::targets_set_max_transition ::set_max_transition

  if {![llength $limits]} {
    puts "PASS clock_slew $label: the SDC sets no set_max_transition -clock_path, so nothing is held to one"
    finish
  }

  # Pins of a clock's tree, from its sources through buffers, inverters,
  # gates and muxes down to the clock pins that launch data
  proc tree_pins {clock} {
    set found {}
    set queue [get_property $clock sources]
    while {[llength $queue]} {
      set queue [lassign $queue pin]
      set name [get_full_name $pin]
      if {[dict exists $found $name]} continue
      dict set found $name $pin
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] in {wire combinational}} {
            lappend queue [$edge to_pin]
          }
        }
        $edges finish
      }
    }
    return [dict values $found]
  }

  foreach limit $limits {
    lassign $limit name value edges
    set pins [tree_pins [get_clocks $name]]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      foreach edge $edges {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $value} {
          incr over
        }
      }
    }
    verdict "clock_slew $label $name" [expr {[llength $pins] > 1 && $over == 0}] \
      [format "%d pins of the tree, worst %.3f ns at %s, %d edges over %s ns" [llength $pins] $worst $worst_pin $over $value]
  }

  finish
}
