# ============================================================================
# close_eco.tcl : closing ECO on the routed top
# ============================================================================

# The repair rounds and trims leave a few endpoints and one net that
# sign-off reads short (run release-17: setup -0.106 ns on five endpoints,
# ten under the 0.05 ns goal, and one partition output over its slew
# limit), and flat timing reads hold misses on scan inputs. Each has a
# local cause, so this step mends each where it lies, on the routed
# database of the variant ECO_FROM with its own extraction:
#
#   1. Partition outputs over CLOSE_ECO_SLEW_SHARE of their loads' slew
#      limit get CLOSE_ECO_SLEW_CELL beside the partition pin, which then
#      drives only that cell, and the cell drives the long wire.
#   2. An input port whose only buffer lies over CLOSE_ECO_PORT_REACH um
#      from the rows' nearest point to it, on a path under
#      CLOSE_ECO_PORT_SLACK, has that buffer moved to the nearest free span
#      within CLOSE_ECO_PORT_REACH um of that point, as the first of
#      CLOSE_ECO_PORT_CELLS that finds room, and the port net's diodes go.
#      The echo ports' buffers stood 860 to 920 um from their ports, so
#      the port drove the whole wire (0.225 pF, 0.31 ns, and 0.26 ns in a
#      buffer with a 0.37 ns input slew on echo1_data[30]). The scan ports
#      stand on the south edge at the channel between the lower
#      partitions, which has no rows, and their buffers stood up to 630 um
#      along the spine from its mouth. The lane logic fills the rows at the
#      west end: in a trial on release-17's layout the legalizer found no
#      room for 11 of 17 sg13g2_buf_16 moved there. In a second trial the
#      diodes stayed on the port nets at the buffers' old places, so the
#      port still drove the whole wire and the buffer drove it again:
#      echo0_data[28]'s port net kept 0.217 pF, and scan_in[17] read
#      -0.165 ns against -0.097 ns.
#   3. A port register whose data pin misses CLOSE_ECO_SETUP_MARGIN gets
#      the shortest delay stage of the tree step's USEFUL_SKEW_STAGES that
#      covers its miss on its leaf net, or else the longest that its own
#      paths, the hold of its data pins (CLOSE_ECO_HOLD_MARGIN) and
#      sign-off's 0.5 ns bound around the mean (kept to USEFUL_SKEW_LIMIT)
#      allow.
#   4. On the worst path of an endpoint still under the margin, a buffer
#      that only repeats the buffer before it (beside it, or driving only
#      a short net) goes, the first taking the stronger cell, and each cell takes the
#      next drive strength of its family, kept only where the endpoint
#      gains, no path through the drivers of the cell's inputs falls under
#      the margin, and a free span of its width lies within
#      CLOSE_ECO_SIZE_REACH um.
#   5. Core scan inputs are repaired for hold with CLOSE_ECO_SCAN_HOLD ns
#      beyond their budget. Flat timing measures them from a partition
#      register, which the tree clocks before the top's mean (check-flat-
#      timing of run release-17: -0.076 ns at the fast corner on scan_in
#      23, 22 and 20, where sign-off's top read +0.065 ns).
#
# The step runs twice (eco5 to eco6, eco6 to the eco variant): a moved
# buffer keeps its old wires' parasitics until the routed result is
# extracted again, so the second run sizes and repairs hold on the new
# wires, and its rules leave alone what the first has mended.
#
# Only the new and changed cells move. Every other cell is locked for the
# legalizer, plain fill goes, and decap beside the changed cells is cleared
# and refilled after legalization. The nets at changed cells are routed
# again. The result is the 5_route stage of this variant.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_FROM)]
read_db $base/5_route.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
proc read_parasitics {} {
  read_spef -corner slow $::env(RESULTS_DIR)/5_eco_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_eco_fast.spef
}
read_parasitics
read_sdc $::env(RAR_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set margin      $::env(CLOSE_ECO_SETUP_MARGIN)
set hold_margin $::env(CLOSE_ECO_HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 751 "close ECO: no master $name"
  }
  return $master
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# The rows' nearest point to a point, in database units
proc row_point {block x y} {
  set best ""
  set best_distance 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}
proc worst_setup {args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
proc worst_hold {args} {
  set paths [find_timing_paths {*}$args -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
proc setup_misses {bound} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 -slack_max $bound] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return $ends
}
proc report_misses {title bound} {
  set ends [setup_misses $bound]
  utl::info FLW 752 "close ECO, $title: [llength $ends] endpoints under $bound ns"
  foreach entry $ends {
    puts [format "  %8.3f %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

# Cells before the ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
report_misses "before" $margin

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# 1. Partition outputs over their slew share
# ---------------------------------------------------------------------------
set slew_cell $::env(CLOSE_ECO_SLEW_CELL)
master_of $slew_cell
# The kit's one slew limit (default_max_transition) holds for every pin.
set slew_limit [sta::max_slew_check_limit]
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
  set worst_share 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst_share [expr {max($worst_share, [get_property $pin slew_max] / $slew_limit)}]
  }
  if {$worst_share <= $::env(CLOSE_ECO_SLEW_SHARE)} continue
  lassign [center [$driver getBBox]] x y
  lassign [row_point $block $x $y] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set name close_slew_$index
  insert_buffer -buffer_cell $slew_cell -load_pins $loads -location [list [um $x] [um $y]] \
    -buffer_name $name -net_name $name
  puts [format "close ECO: %s (%s at %.2f of its slew limit) behind %s" [$net getName] [[$driver getInst] getName] $worst_share $name]
  incr index
}
utl::info FLW 753 [format "close ECO: %d partition outputs over %.0f%% of the slew limit (%.3f ns) buffered at the partition pin" $index [expr {100 * $::env(CLOSE_ECO_SLEW_SHARE)}] $slew_limit]

# ---------------------------------------------------------------------------
# 2. Input buffers far from their ports
# ---------------------------------------------------------------------------
# Free room in the rows: each row's spans taken by cells other than decap,
# which the step clears where a moved cell lands.
set site_width [[[$db findMaster sg13g2_inv_1] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::env(DECAP_CELLS)} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
# The nearest free span of the cell's width within reach of a point, on
# the site grid, as {x y orient distance}, or nothing.
proc find_room {block taken width site_width tx ty reach} {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {abs($y - $ty) > $reach} continue
    set spans {}
    if {[dict exists $taken $y]} { set spans [lsort -integer -index 0 [dict get $taken $y]] }
    lappend spans [list [$box xMax] [$box xMax]]
    set edge [$box xMin]
    foreach span $spans {
      lassign $span low high
      if {$low - $edge >= $width} {
        set x [expr {$tx - $width / 2}]
        set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
        while {$x < $edge} { incr x $site_width }
        while {$x + $width > $low} { incr x -$site_width }
        if {$x >= $edge} {
          set distance [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
          if {$distance <= $reach && ($best eq "" || $distance < [lindex $best end])} {
            set best [list $x $y [$row getOrient] $distance]
          }
        }
      }
      set edge [expr {max($edge, $high)}]
    }
  }
  return $best
}
set port_cells [lmap name $::env(CLOSE_ECO_PORT_CELLS) {master_of $name}]
set reach [ord::microns_to_dbu $::env(CLOSE_ECO_PORT_REACH)]
set quiet {clk ring_clk rst_n ring_rst_n scan_en scan_mode}
set moved 0
set kept 0
set port_moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $quiet} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$iterm getInst]
      continue
    }
    lappend buffers $iterm
  }
  if {[llength $buffers] != 1} continue
  set inst [[lindex $buffers 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  lassign [center [$bterm getBBox]] px py
  lassign [row_point $block $px $py] rx ry
  lassign [center [$inst getBBox]] bx by
  if {abs($bx - $rx) + abs($by - $ry) <= $reach} continue
  set slack [worst_setup -through [get_ports [$bterm getName]]]
  if {$slack >= $::env(CLOSE_ECO_PORT_SLACK)} continue
  set room ""
  foreach master $port_cells {
    set room [find_room $block $taken [$master getWidth] $site_width $rx $ry $reach]
    if {$room ne ""} break
  }
  if {$room eq ""} {
    puts [format "close ECO: %s (%.3f ns) buffer %s stays, no room within %.0f um of the rows' nearest point to the port" [$bterm getName] $slack [$inst getName] $::env(CLOSE_ECO_PORT_REACH)]
    incr kept
    continue
  }
  lassign $room x y orient
  set from [[$inst getMaster] getName]
  $inst swapMaster $master
  $inst setOrient $orient
  $inst setLocation $x $y
  dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
  dict set port_moved [$inst getName] 1
  # The port net's diodes stood beside the buffer's old place and would keep
  # the wire there. A net that long no longer runs, and the antenna repair
  # after routing puts a diode back where a rule needs one.
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  puts [format "close ECO: %s (%.3f ns) buffer %s %s -> %s moved %.0f um to (%.1f, %.1f), %d diodes of the port net removed" [$bterm getName] $slack [$inst getName] \
    $from [[$inst getMaster] getName] [um [expr {abs($bx - $x) + abs($by - $y)}]] [um $x] [um $y] [llength $diodes]]
  incr moved
}
utl::info FLW 754 "close ECO: $moved input buffers moved beside their ports, $kept left for want of room"

# ---------------------------------------------------------------------------
# 3. Later clocks for port registers that miss the margin
# ---------------------------------------------------------------------------
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set mean [mean_clock_arrival clk slow]
set skew_limit $::env(USEFUL_SKEW_LIMIT)
set stages [lsort -real -increasing -index end $::env(USEFUL_SKEW_STAGES)]
set inputs [lmap port [all_inputs] {if {[get_full_name $port] in $quiet} continue; set port}]
set groups {}
foreach entry [setup_misses $margin] {
  lassign $entry endpoint slack
  set pin [get_pins -quiet $endpoint]
  if {$pin eq "" || [$pin is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[worst_setup -from $inputs -to $pin] > $margin} continue
  set name [$inst getName]
  set clock_iterm [$inst findITerm CLK]
  set clock_pin [sta::find_pin $name/CLK]
  if {![dict exists $latencies clk $clock_pin slow]} continue
  set latency [expr {[dict get $latencies clk $clock_pin slow] * 1e9}]
  set need [expr {$margin - $slack}]
  set launch [get_property [sta::find_pin $name/Q] slack_max]
  set hold 1e9
  foreach data {D SCD} {
    set data_pin [sta::find_pin $name/$data]
    if {$data_pin ni {"" NULL}} {
      set hold [expr {min($hold, [worst_hold -to $data_pin])}]
    }
  }
  # The shortest stage that covers the miss, or else the longest that fits,
  # which leaves the rest to the sizing below. The fast corner's delay is
  # about 0.45 of the slow corner's (clock buffers of run release-17).
  set stage ""
  foreach candidate $stages {
    set delay [lindex $candidate end]
    if {$latency + $delay - $mean > $skew_limit} break
    if {$launch ne "INF" && $launch - $delay < $margin} break
    if {$hold - 0.45 * $delay < $hold_margin} break
    set stage $candidate
    if {$delay >= $need} break
  }
  if {$stage eq ""} {
    puts [format "close ECO: %s misses by %.3f ns, clock %.3f ns from the mean, own paths %s ns, hold %.3f ns: no stage fits" \
      $name $slack [expr {$latency - $mean}] $launch $hold]
    continue
  }
  puts [format "close ECO: %s misses by %.3f ns, clock %.3f ns from the mean, own paths %s ns, hold %.3f ns: stage %s" \
    $name $slack [expr {$latency - $mean}] $launch $hold $stage]
  dict lappend groups [list [[$clock_iterm getNet] getName] $stage] $clock_iterm
}
set stages_added 0
dict for {key sinks} $groups {
  lassign $key net_name stage
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [center [$iterm getBBox]] cx cy
    incr x $cx
    incr y $cy
  }
  set location [list [um [expr {$x / [llength $sinks]}]] [um [expr {$y / [llength $sinks]}]]]
  set loads [lmap iterm $sinks {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set cell_index 0
  foreach cell [lreverse [lrange $stage 0 end-1]] {
    set name close_skew_${stages_added}_$cell_index
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    set loads [list [sta::find_pin [get_full_name $buffer]/A]]
    incr cell_index
  }
  incr stages_added
}
utl::info FLW 755 "close ECO: $stages_added delay stages ahead of port registers that missed [format %.2f $margin] ns (mean [format %.3f $mean] ns)"

# ---------------------------------------------------------------------------
# 4. Stronger cells on the paths still under the margin
# ---------------------------------------------------------------------------
proc stronger {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} { return "" }
  foreach candidate {2 4 8 16} {
    if {$candidate <= $drive} continue
    set name ${family}_$candidate
    if {$name in $::env(DONT_USE_CELLS)} continue
    set next [[ord::get_db] findMaster $name]
    if {$next ne "NULL"} { return $next }
  }
  return ""
}
# The worst path through the drivers of the cell's inputs, whose other
# loads also see the larger input.
proc fanin_worst {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    } elseif {[llength [[$iterm getNet] getBTerms]]} {
      set pin [get_ports [[lindex [[$iterm getNet] getBTerms] 0] getName]]
    } else {
      continue
    }
    set worst [expr {min($worst, [worst_setup -through $pin])}]
  }
  return $worst
}
# A buffer that only repeats the buffer before it goes, where the two
# stand within CLOSE_ECO_PAIR um, or where the one before is at least as
# strong and the second drives a net of under CLOSE_ECO_PAIR um, and the
# first takes the stronger of the two cells and drives the wire itself. In
# run release-17 scan_in[10] reached u_part2 through two sg13g2_buf_16
# 21 um apart, the second driving 93 fF, and missed by 0.030 ns. Once
# scan_in[17]'s buffer stood at the channel's mouth (rule 2), the
# sg13g2_buf_8 that the first round had put beside it was left 600 um
# away at the partition pin, driving 15 fF in 0.19 ns.
set pair_reach [ord::microns_to_dbu $::env(CLOSE_ECO_PAIR)]
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0 }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set removed {}
foreach entry [setup_misses $margin] {
  lassign $entry endpoint slack
  set endpoint_pin [get_pins -quiet $endpoint]
  if {$endpoint_pin eq ""} continue
  set path_end [lindex [find_timing_paths -to $endpoint_pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] 0]
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {$previous ne "" && [regexp {^sg13g2_buf_(\d+)$} $master -> drive]} {
      lassign $previous first first_drive
      set first_net [[$first findITerm X] getNet]
      lassign [center [$first getBBox]] x0 y0
      lassign [center [$inst getBBox]] x1 y1
      set output_net [[$inst findITerm X] getNet]
      set near [expr {abs($x1 - $x0) + abs($y1 - $y0) <= $pair_reach}]
      set local [expr {$first_drive >= $drive && [net_span $output_net] <= $pair_reach}]
      if {[llength [$first_net getITerms]] == 2 && ($near || $local) \
            && ![dict exists $removed [$inst getName]] && ![dict exists $removed [$first getName]]} {
        dict set removed [$inst getName] [list [$first getName] $endpoint $slack [expr {$drive > $first_drive ? [$inst getMaster] : ""}]]
      }
    }
    set previous ""
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive]} {
      set previous [list $inst $drive]
    }
  }
}
# The resizer's remove_buffers stops in an incremental global route
# (GRT-0703), so the buffer's loads move to its input net by hand, both
# nets having lost their wires first.
dict for {name entry} $removed {
  lassign $entry first endpoint slack stronger_master
  set inst [$block findInst $name]
  if {$stronger_master ne ""} {
    [$block findInst $first] swapMaster $stronger_master
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach net [list $input $output] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts [format "close ECO: %s removed behind %s (%s at %.3f ns)" $name $first $endpoint $slack]
}
utl::info FLW 765 "close ECO: [dict size $removed] buffers that repeated the buffer before them removed"

# A stronger cell is kept only where a free span of its width lies within
# CLOSE_ECO_SIZE_REACH um of its place, where it then stands.
proc take_room {inst master} {
  upvar #0 taken taken block block site_width site_width
  set box [$inst getBBox]
  set y [$box yMin]
  set own [list [$box xMin] [$box xMax]]
  set spans [dict get $taken $y]
  set index [lsearch -exact $spans $own]
  if {$index >= 0} { dict set taken $y [lreplace $spans $index $index] }
  lassign [center $box] x
  set room [find_room $block $taken [$master getWidth] $site_width $x $y [ord::microns_to_dbu $::env(CLOSE_ECO_SIZE_REACH)]]
  if {$room eq ""} {
    dict lappend taken $y $own
    return 0
  }
  lassign $room x1 y1 orient
  $inst setOrient $orient
  $inst setLocation $x1 $y1
  dict lappend taken $y1 [list $x1 [expr {$x1 + [$master getWidth]}]]
  return 1
}
set sized {}
set no_room 0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed_in_pass 0
  foreach entry [setup_misses $margin] {
    lassign $entry endpoint slack
    set endpoint_pin [get_pins -quiet $endpoint]
    if {$endpoint_pin eq ""} { set endpoint_pin [get_ports $endpoint] }
    set path_end [lindex [find_timing_paths -to $endpoint_pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] 0]
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      lappend cells $inst
    }
    foreach inst $cells {
      set now [worst_setup -to $endpoint_pin]
      if {$now >= $margin} break
      # A moved input buffer keeps the cell that found room.
      if {[dict exists $port_moved [$inst getName]]} continue
      set original [$inst getMaster]
      set next [stronger $original]
      if {$next eq ""} continue
      set inputs_before [fanin_worst $inst]
      $inst swapMaster $next
      set after [worst_setup -to $endpoint_pin]
      set inputs_after [fanin_worst $inst]
      if {$after > $now + 0.005 && $inputs_after >= min($margin, $inputs_before) && ![take_room $inst $next]} {
        incr no_room
        $inst swapMaster $original
      } elseif {$after > $now + 0.005 && $inputs_after >= min($margin, $inputs_before)} {
        dict set sized [$inst getName] [list [$original getName] [$next getName]]
        puts [format "close ECO: %s %s -> %s, %s %.3f -> %.3f ns" [$inst getName] [$original getName] [$next getName] $endpoint $now $after]
        incr changed_in_pass
      } else {
        $inst swapMaster $original
      }
    }
  }
  if {$changed_in_pass == 0} break
}
utl::info FLW 756 "close ECO: [dict size $sized] cells sized up on paths under [format %.2f $margin] ns, $no_room stronger cells left for want of room"

# ---------------------------------------------------------------------------
# 5. Hold of the core scan inputs beyond their budget
# ---------------------------------------------------------------------------
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -min [expr {-$::env(CLOSE_ECO_SCAN_HOLD)}] [get_ports $::core_scan_in]
set before_hold [worst_hold -from [get_ports $::core_scan_in]]
repair_timing -hold -hold_margin $hold_margin -verbose
set after_hold [worst_hold -from [get_ports $::core_scan_in]]
utl::info FLW 757 [format "close ECO: core scan inputs' hold with %.2f ns beyond budget %.3f -> %.3f ns" $::env(CLOSE_ECO_SCAN_HOLD) $before_hold $after_hold]

report_misses "after the edits, new nets without parasitics" $margin
if {[info exists ::env(CLOSE_ECO_DRY)] && $::env(CLOSE_ECO_DRY) eq "edits"} {
  utl::info FLW 764 "close ECO: dry run ends before legalization"
  exit
}

# ---------------------------------------------------------------------------
# Legalization of the new and changed cells
# ---------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  lappend changed $inst
}
proc clear_decap {block changed reach_um} {
  set reach [ord::microns_to_dbu $reach_um]
  set areas [lmap inst $changed {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  }]
  set cleared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(DECAP_CELLS)} continue
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[[$inst getMaster] getName] in $::env(DECAP_CELLS)} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# The resizer places a buffer for a partition pin at the partition's
# centre or in its halo, so a new cell outside the rows starts at the rows'
# nearest point to the partition pin that it drives or is driven by, or
# else to its own place.
set snapped 0
foreach inst $changed {
  set box [$inst getBBox]
  set in_rows 0
  foreach row [$block getRows] {
    set outline [$row getBBox]
    if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] && [$box yMin] >= [$outline yMin] && [$box yMin] < [$outline yMax]} {
      set in_rows 1
      break
    }
  }
  if {$in_rows} continue
  lassign [center $box] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        lassign [center [$other getBBox]] x y
      }
    }
  }
  lassign [row_point $block $x $y] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  incr snapped
}
utl::info FLW 766 "close ECO: $snapped new cells outside the rows start at the rows beside their partition pin or place"

# Each new cell takes the nearest free span of its width within
# CLOSE_ECO_MAX_MOVE um, or else within CLOSE_ECO_NEW_REACH um, decap
# counted as free, before the legalizer runs: at the spine's east end a
# hold cell of the result merge found no span within 100 um (trial on
# this step's first result), and the legalizer's own search then carried
# it 120 um.
set roomed 0
foreach inst $changed {
  if {[dict exists $before [$inst getName]]} continue
  lassign [center [$inst getBBox]] x y
  set width [[$inst getMaster] getWidth]
  set room [find_room $block $taken $width $site_width $x $y [ord::microns_to_dbu $::env(CLOSE_ECO_MAX_MOVE)]]
  if {$room eq ""} {
    set room [find_room $block $taken $width $site_width $x $y [ord::microns_to_dbu $::env(CLOSE_ECO_NEW_REACH)]]
    if {$room ne ""} {
      puts [format "close ECO: %s (%s) found room %.1f um from (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] [um [lindex $room end]] [um $x] [um $y]]
    }
  }
  if {$room eq ""} continue
  lassign $room x1 y1 orient
  $inst setOrient $orient
  $inst setLocation $x1 $y1
  dict lappend taken $y1 [list $x1 [expr {$x1 + [[$inst getMaster] getWidth]}]]
  incr roomed
}
utl::info FLW 767 "close ECO: $roomed new cells placed in free spans before legalization"

set start {}
foreach inst $changed {
  dict set start [$inst getName] [$inst getLocation]
}
set placed 0
foreach reach_um {6.0 20.0} {
  set cleared [clear_decap $block $changed $reach_um]
  foreach inst $changed {
    $inst setLocation {*}[dict get $start [$inst getName]]
  }
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 758 "close ECO: legalization failed with decap cleared within $reach_um um ($cleared cells): $message"
    continue
  }
  set far 0
  set farthest 0.0
  foreach inst $changed {
    lassign [dict get $start [$inst getName]] x y
    lassign [$inst getLocation] x1 y1
    set distance [um [expr {abs($x1 - $x) + abs($y1 - $y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $::env(CLOSE_ECO_MAX_MOVE)} {
      incr far
      puts [format "close ECO: %s (%s) moved %.1f um from (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] $distance [um $x] [um $y]]
    }
  }
  utl::info FLW 759 [format "close ECO: %d new or changed cells legalized with decap cleared within %.0f um (%d cells), farthest move %.1f um" \
    [llength $changed] $reach_um $cleared $farthest]
  if {$far == 0} {
    set placed 1
    break
  }
  utl::warn FLW 760 "close ECO: $far cells moved over $::env(CLOSE_ECO_MAX_MOVE) um"
}
if {!$placed} {
  utl::error FLW 761 "close ECO: the new and changed cells found no room within $::env(CLOSE_ECO_MAX_MOVE) um"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[info exists ::env(CLOSE_ECO_DRY)]} {
  utl::info FLW 764 "close ECO: dry run ends after legalization"
  exit
}

# Decap again in the sites that legalization left
set ::env(DECAP_PREFIX) "decap_$::env(FLOW_VARIANT)_"
set ::env(DECAP_REPORT) "5_close_eco_decap.rpt"
source $::env(FLOW_SCRIPTS)/decap.tcl

# Nets of new, changed or moved cells lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  if {[[$inst getMaster] getName] in $::env(DECAP_CELLS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 762 "close ECO: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_close_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_close_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_close_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 763 "check_placement: $message"
}
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
