# ============================================================================
# eco.tcl : timing repair on a routed level
# ============================================================================

# The routed database of the variant ECO_FROM is repaired and written as the
# 5_route stage of this variant, whose fill, report and GDS stages the flow
# then runs as usual. A round of ECO_STEP design adds buffers (slew,
# capacitance, fanout, long nets, scan inputs). A round of ECO_STEP timing
# follows it on a new extraction and only sizes cells and adds hold buffers,
# because nets that a round cuts have no parasitics in its own timing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_FROM)]
read_db $base/5_route.odb
set block [ord::get_db_block]

# Constraints and parasitics
# Port budgets follow the built tree, and scan_en is left free, so that the
# shift paths are repaired together with the functional ones. The
# parasitics are read before the constraints, so that the budgets' mean
# arrivals count them, and again after, so that the port loads count.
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

# Boundary loads of a repair corner
# A partition's boundary loads differ by corner, and a session holds one
# set of loads for both corners, so setup is repaired with the slow
# corner's loads and hold with the fast corner's.
proc repair_corner {corner} {
  if {![info exists ::env(RAR_BOUNDARY)]} return
  set ::boundary_repair_corner $corner
  source $::env(RAR_BOUNDARY)
  read_parasitics
}

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Only new and resized cells may move, so every other cell is locked for
# the legalizer and freed again after it. Plain fill goes, and decap stays
# but beside new cells (below). remove_fillers would take all decap too,
# since its cells are spacers as well.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Nets that a round cuts have no parasitics in its own timing, so slew and
# capacitance are repaired with a margin.
if {$::env(ECO_STEP) eq "design"} {
  repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN) -verbose

  source $::env(FLOW_SCRIPTS)/clock_leaves.tcl

  # Fanout
  # The resizer leaves nets into SRAM pins at nine loads, so the loads past
  # the seventh move behind a buffer of their own, placed at the centre of
  # their pins. A macro's outline would put it at the middle of the SRAM.
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set moved [lrange $loads 7 end]
    set x 0
    set y 0
    foreach iterm $moved {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $moved]}]] [ord::dbu_to_microns [expr {$y / [llength $moved]}]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $moved {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
      -location $location -buffer_name eco_fanout_$index -net_name eco_fanout_$index
    incr index
  }
  utl::info FLW 998 "$index nets over eight loads split"

  # Long nets on near-critical paths
  # Where a weak cell on a path with less than ECO_LONG_NET_SLACK ns of slack
  # drives a net that spans more than ECO_LONG_NET um, a buffer next to the
  # driver takes the wire, because the resizer cannot rebuffer a net that
  # has only extracted parasitics. The slack bound is above zero because
  # the next round's sizing and rerouting still move such a path: in trial
  # top-eco6 a path that the sizing round read at +0.067 ns met sign-off at
  # -0.041 ns, with an sg13g2_o21ai_1 driving 335 um (84 fF) into its
  # register and an sg13g2_nand3_1 driving 101 fF, neither of which has a
  # stronger twin. A standard cell at least as strong as the buffer keeps
  # its net, since the buffer would only slow it.
  regexp {_(\d+)$} $::env(ECO_LONG_NET_CELL) -> long_net_drive
  set long_nets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $::env(ECO_LONG_NET_SLACK) -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set driver [[$iterm getInst] getMaster]
      if {[$driver getType] eq "CORE" && [regexp {_(\d+)$} [$driver getName] -> drive] && $drive >= $long_net_drive} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $long_nets [$net getName]]} continue
      set box [[$iterm getInst] getBBox]
      set span 0.0
      foreach load [$net getITerms] {
        set far [[$load getInst] getBBox]
        set span [expr {max($span, abs([$far xMin] + [$far xMax] - [$box xMin] - [$box xMax]) / 2 + abs([$far yMin] + [$far yMax] - [$box yMin] - [$box yMax]) / 2)}]
      }
      if {[ord::dbu_to_microns $span] > $::env(ECO_LONG_NET)} {
        dict set long_nets [$net getName] [list $pin [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
  set index 0
  dict for {name entry} $long_nets {
    lassign $entry pin x y
    insert_buffer -buffer_cell $::env(ECO_LONG_NET_CELL) -net [get_nets -of_objects $pin] -location [list $x $y] \
      -buffer_name eco_long_$index -net_name eco_long_$index
    incr index
  }
  utl::info FLW 997 "[dict size $long_nets] long nets of weak drivers on paths under $::env(ECO_LONG_NET_SLACK) ns buffered at their drivers"

  # Scan inputs
  # The chains are stitched after the ports were buffered, so a scan input
  # that reaches its first flop without hold repair in between gets a buffer.
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      set box [$bterm getBBox]
      set name eco_[regsub -all {\W} [$bterm getName] _]
      insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [$net getName]] -buffer_name $name -net_name $name \
        -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[ord::dbu_to_microns [$box yMax]] + 10.0}]]
    }
  }
} else {
  repair_corner slow
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose

  # Slew and capacitance by sizing
  # The driver of a net over its slew or capacitance limit takes the next
  # drive strength of its cell. repair_design would add buffers, whose nets
  # this round's timing reads without parasitics, and after any resize it
  # stops on nets whose global routes no longer reach their pins (RSZ-0074).
  for {set pass 0} {$pass < 4} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [[$other getInst] getName] [$other getInst]
        }
      }
    }
    set resized 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_(\d+)$} $master -> family drive]} continue
      set done 0
      foreach stronger {2 4 8 16} {
        set candidate ${family}_$stronger
        if {$stronger > $drive && [[ord::get_db] findMaster $candidate] ne "NULL" && $candidate ni $::env(DONT_USE_CELLS)} {
          replace_cell $name $candidate
          incr resized
          set done 1
          break
        }
      }

      # A cell without a stronger twin gets a buffer beside it, which
      # leaves the wire and its parasitics with the buffer.
      if {!$done && [string match sg13g2_* $master] && ![[$inst getMaster] isSequential]} {
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
          }
        }
        if {$output ne ""} {
          set box [$inst getBBox]
          insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [[$output getNet] getName]] \
            -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name eco_slew_${pass}_$resized -net_name eco_slew_${pass}_$resized
          incr resized
        }
      }
    }
    utl::info FLW 990 "pass $pass: [dict size $drivers] drivers over a slew or capacitance limit, $resized resized"
    if {$resized == 0} break
  }

  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
  repair_corner fast
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Room for new cells
# In full rows the legalizer could not move decap far enough for the new
# and resized cells (DPL-0036 at the top), so decap within 6 um of each of
# them goes, and every other cell, decap included, stays where it is. The
# share left is reported by the flow's checks.
set reach [ord::microns_to_dbu 6.0]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  lappend changed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(DECAP_CELLS)} continue
  set box [$inst getBBox]
  foreach area $changed {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
utl::info FLW 992 "$cleared decap cells cleared beside [llength $changed] new or resized cells"

# The partitions come from the flow LOCKED and are never freed. A partition
# placed MX and left PLACED fails the legalizer's padding check (DPL-0011),
# though nothing lies near it.
set locked [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $name 1
  }
}
# Where logic alone fills the rows, the new cells find no room with their
# neighbours locked. The decap within 20 um of each new or resized cell is
# then cleared, with every other cell still locked, and only if that fails
# too are the cells within 20 um and then 60 um freed. The legalizer moves
# only cells that overlap, so the room comes from the cleared decap, which
# the refill below restores. In run release-15 the freeing came first, and
# the top's timing rounds moved the echo steering's lane logic by up to
# 40 um (0.5 ns lost on its paths in each round). Freeing every cell at the
# top moved the echo path's registers and cost 0.6 ns of setup. Without the
# cleared decap, three resized buffers of the top's echo path found no
# room, and the next attempt moved a cell 168 um (trial top-eco9, where
# sign-off read -0.047 ns on a path that the sizing round had met by
# 0.48 ns).
# A failed legalization leaves the cells that it placed where it put them,
# up to its search bound of 500 sites away, so every cell goes back to its
# place before the next attempt. In trial top-eco7 a resized buffer of the
# echo path stayed 240 um from its driver after such an attempt, and
# sign-off read -0.301 ns on a path that the sizing round had met.
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getLocation]
}
proc restore_locations {block start} {
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] eq "LOCKED"} continue
    set location [dict get $start $name]
    if {$location ne [$inst getLocation]} {
      $inst setLocation {*}$location
      incr restored
    }
  }
  return $restored
}
# A legalization that succeeds can still carry a resized cell far away, when
# the locked cells around it leave no room: in run release-11 a register
# upsized by the design round went 454 um from its clock leaf, whose slew
# then read 246 ps. Such an attempt counts as failed.
proc far_moves {block start limit} {
  set far 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] eq "LOCKED"} continue
    lassign [dict get $start $name] x y
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x) + abs($y1 - $y) > $limit} {
      incr far
    }
  }
  return $far
}
set move_limit [ord::microns_to_dbu $::env(ECO_MAX_MOVE)]
foreach {reach_um clear_um} {0.0 20.0 20.0 20.0 60.0 20.0} {
  if {![catch {detailed_placement}]} {
    set far [far_moves $block $start $move_limit]
    if {$far == 0} {
      set placed 1
      break
    }
    utl::warn FLW 987 "legalization moved $far cells over $::env(ECO_MAX_MOVE) um"
  }
  set placed 0
  set restored [restore_locations $block $start]
  set reach [ord::microns_to_dbu $reach_um]
  set clear [ord::microns_to_dbu $clear_um]
  set cleared 0
  set freed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set decap [expr {[[$inst getMaster] getName] in $::env(DECAP_CELLS)}]
    foreach area $changed {
      lassign $area x0 y0 x1 y1
      if {$decap && $clear > 0 && [$box xMax] > $x0 - $clear && [$box xMin] < $x1 + $clear \
            && [$box yMax] > $y0 - $clear && [$box yMin] < $y1 + $clear} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
      if {$reach > 0 && [dict exists $locked [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" && [$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach \
            && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  utl::warn FLW 991 "legalization failed, repeated with $restored cells back in place, $freed cells freed within $reach_um um and $cleared decap cells cleared within $clear_um um"
}
if {!$placed} {
  detailed_placement
}
foreach name [dict keys $locked] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Decap again
# The free sites that legalization left take decap up to DECAP_SHARE
# again, before this round's detailed routing, so the router clears the
# decap's Metal1 as it does in the base flow. The names carry the round's
# variant, since two rounds of one step would otherwise name their decap
# alike.
set ::env(DECAP_PREFIX) "decap_$::env(FLOW_VARIANT)_"
set ::env(DECAP_REPORT) "5_eco_decap.rpt"
source $::env(FLOW_SCRIPTS)/decap.tcl

# Nets of new, resized or moved cells lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
utl::info FLW 996 "[dict size $touched] nets rerouted after the repair"
global_route -end_incremental

# Routing, antennas and fill
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

# The legalizer's own check is logged, and sign-off's placement check
# judges the layout, so that a report here still leaves a database to read.
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 989 "check_placement: $message"
}

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
