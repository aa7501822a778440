# ============================================================================
# hold_trim.tcl : shorter hold cells on paths that miss setup
# ============================================================================

# Hold repair puts delay cells on the lane inputs, whose flow constraints
# carry a hold margin of 0.2 ns at the fast corner, and the repair rounds
# read the new cells' nets without parasitics. In run release-17 the second
# round's layout read -0.36 ns of setup on lane paths that carried one or
# two sg13g2_dlygate4sd3_1 cells of up to 1.4 ns each, with 0.09 to 0.45 ns
# of hold slack. On the routed database of the variant ECO_FROM, with its
# own extraction, each delay cell on the worst path of an endpoint that
# misses setup takes the fastest cell of HOLD_TRIM_CELLS that keeps every
# hold path through it at HOLD_TRIM_MARGIN or more. The cells fit in the
# delay cell's footprint, so nothing moves, and only the nets at the swapped
# cells' pins are routed again. The result is the 5_route stage of this
# variant.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_FROM)]
read_db $base/5_route.odb
set block [ord::get_db_block]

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

# Faster cells, fastest first, each no wider than the delay cells
set margin $::env(HOLD_TRIM_MARGIN)
set candidates {}
foreach name $::env(HOLD_TRIM_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 741 "hold trim: no master $name"
  }
  lappend candidates $master
}

proc worst_hold {pin} {
  set paths [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc endpoint_setup {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Endpoints that miss setup, and the delay cells on each one's worst path.
# The cells are listed before any swap, since a timing update frees the
# paths that a search returned.
set misses {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells]} {
    lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $cells]
  }
}

set swapped {}
set fixed 0
set before_worst 0.0
set after_worst 0.0
foreach miss $misses {
  lassign $miss endpoint slack cells
  set endpoint_pin [get_pins $endpoint]
  set before_worst [expr {min($before_worst, $slack)}]
  foreach inst $cells {
    if {[dict exists $swapped [$inst getName]]} continue
    set slack [endpoint_setup $endpoint_pin]
    if {$slack >= 0.0} break
    set original [$inst getMaster]
    set output [sta::find_pin "[$inst getName]/X"]
    foreach master $candidates {
      if {$master eq $original || [$master getWidth] > [$original getWidth]} continue
      $inst swapMaster $master
      if {[worst_hold $output] >= $margin && [endpoint_setup $endpoint_pin] > $slack} {
        dict set swapped [$inst getName] [list $inst [$original getName] [$master getName]]
        break
      }
      $inst swapMaster $original
    }
  }
  set slack [endpoint_setup $endpoint_pin]
  set after_worst [expr {min($after_worst, $slack)}]
  if {$slack >= 0.0} {
    incr fixed
  }
}

# Nets at the swapped cells' pins
global_route -start_incremental
set nets 0
dict for {name entry} $swapped {
  lassign $entry inst from to
  puts [format "hold trim: %-40s %s -> %s" $name $from $to]
  foreach term {A X} {
    set wire [[[$inst findITerm $term] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
}
global_route -end_incremental
utl::info FLW 742 [format "hold trim: %d endpoints under 0 ns with delay cells on their paths (worst %.3f ns), %d met after %d delay cells were swapped (worst of them %.3f ns), %d nets routed again" \
  [llength $misses] $before_worst $fixed [dict size $swapped] $after_worst $nets]

detailed_route -output_drc $::env(REPORTS_DIR)/5_hold_trim_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_hold_trim_antennas.log
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
