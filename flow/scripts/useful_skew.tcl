# ============================================================================
# useful_skew.tcl : later clocks for registers whose inputs bind
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, and
# sign-off derates the two clock paths of a port path apart by 5% each, so a
# top register that sits near the mean loses about 0.4 ns of its input
# budget to the derates of a 4.3 ns tree (run release-14: -0.31 ns on the
# lane inputs into the echo steering's group tracker, whose outputs had over
# 5 ns to spare). A port register (on a path from a data input or to an
# output) whose setup slack at its data pins is below USEFUL_SKEW_BELOW, and
# whose own paths leave USEFUL_SKEW_ROOM or more, moves behind a delay stage
# on its leaf net, one stage for the chosen sinks of each leaf net and
# delay. The stage is the longest of USEFUL_SKEW_STAGES (cells from the leaf
# net on, then their delay at the slow corner) that keeps the register
# within USEFUL_SKEW_LIMIT after the mean arrival, since sign-off holds port
# registers to 0.5 ns around it. It runs after the tree and before timing
# repair, which then sees the later clocks for setup and hold alike.
set block [ord::get_db_block]
set below $::env(USEFUL_SKEW_BELOW)
set room  $::env(USEFUL_SKEW_ROOM)
set limit $::env(USEFUL_SKEW_LIMIT)
set stages [lsort -real -decreasing -index end $::env(USEFUL_SKEW_STAGES)]

# Port registers: those on paths from the data inputs or to the outputs
set quiet {clk ring_clk scan_en scan_mode rst_n ring_rst_n}
set inputs [lmap port [all_inputs] {if {[get_full_name $port] in $quiet} continue; set port}]
set port_registers {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {![$pin is_top_level_port]} { dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [sta::get_property $path_end startpoint]
  if {![$pin is_top_level_port]} { dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1 }
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  utl::error FLW 723 "useful skew: no propagated latencies for clk"
}
set mean [mean_clock_arrival clk slow]

set groups {}
set chosen 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set clock_net [$clock_iterm getNet]
  if {$clock_net eq "NULL"} continue
  set name [$inst getName]
  if {![dict exists $port_registers $name]} continue
  set clock_pin [sta::find_pin $name/CLK]
  if {![dict exists $latencies clk $clock_pin slow]} continue

  set data_slack 1.0
  foreach pin_name {D SCD} {
    set pin [sta::find_pin $name/$pin_name]
    if {$pin in {"" NULL}} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $data_slack} { set data_slack $slack }
  }
  if {$data_slack >= $below} continue
  set launch_slack [get_property [sta::find_pin $name/Q] slack_max]
  if {$launch_slack ne "INF" && $launch_slack < $room} continue

  set latency [expr {[dict get $latencies clk $clock_pin slow] * 1e9}]
  set stage ""
  foreach candidate $stages {
    if {$latency + [lindex $candidate end] - $mean <= $limit} {
      set stage $candidate
      break
    }
  }
  if {$stage eq ""} {
    incr skipped
    continue
  }
  dict lappend groups [list [$clock_net getName] $stage] $clock_iterm
  incr chosen
}

set stages_added 0
set cells_added 0
dict for {key sinks} $groups {
  lassign $key net_name stage
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [ord::dbu_to_microns [expr {$x / [llength $sinks]}]] \
                     [ord::dbu_to_microns [expr {$y / [llength $sinks]}]]]
  set loads [lmap iterm $sinks {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  # The stage's cells in order from its leaf net: the last drives the sinks.
  foreach cell [lreverse [lrange $stage 0 end-1]] {
    set name skew_${stages_added}_$cells_added
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    set loads [list [sta::find_pin [get_full_name $buffer]/A]]
    incr cells_added
  }
  incr stages_added
}
estimate_parasitics -placement
utl::info FLW 722 "useful skew: [dict size $port_registers] port registers; $chosen registers behind $stages_added delay stages of $cells_added cells, $skipped port registers left at the mean's limit (mean [format %.3f $mean] ns)"
