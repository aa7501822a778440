# ============================================================================
# skew_trim.tcl : shorter useful-skew stages where a port register is late
# ============================================================================

# The tree step chooses its useful-skew stages (useful_skew.tcl) on
# placement parasitics, which put the lane registers up to 0.18 ns earlier
# against the mean arrival than the routed layout's extraction does: on the
# routed top of commit 705c3b3 six port registers read 0.53 ns after the
# mean, where sign-off allows 0.5 ns. On the routed database of the variant
# ECO_FROM, with its own extraction, every delay cell of a stage ahead of a
# register over SKEW_TRIM_LIMIT after the mean takes the shorter cell of
# the same footprint that SKEW_TRIM_CELLS names (from, to), and the nets at
# its pins are routed again. Nothing moves. The result is the 5_route stage
# of this variant.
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

lassign $::env(SKEW_TRIM_CELLS) from to
set shorter [[ord::get_db] findMaster $to]
if {$shorter eq "NULL"} {
  utl::error FLW 725 "skew trim: no master $to"
}
set limit $::env(SKEW_TRIM_LIMIT)
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set mean [mean_clock_arrival clk slow]

# Each register over the limit: up its clock path through the stage's
# cells (named skew_*) to the delay cell.
set late 0
set worst 0.0
set trim {}
dict for {pin corners} [dict get $latencies clk] {
  if {![dict exists $corners slow]} continue
  set offset [expr {[dict get $corners slow] * 1e9 - $mean}]
  if {$offset > $worst} { set worst $offset }
  if {$offset <= $limit} continue
  incr late
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match *skew_* [$inst getName]]} break
    if {[[$inst getMaster] getName] eq $from} {
      dict set trim [$inst getName] $inst
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}

global_route -start_incremental
set nets 0
dict for {name inst} $trim {
  $inst swapMaster $shorter
  foreach term {A X} {
    set wire [[[$inst findITerm $term] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
}
global_route -end_incremental
utl::info FLW 724 [format "skew trim: %d registers over %.2f ns after the mean (latest %.3f ns, mean %.3f ns), %d delay cells to %s, %d nets routed again" \
  $late $limit $worst $mean [dict size $trim] $to $nets]

detailed_route -output_drc $::env(REPORTS_DIR)/5_trim_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_trim_antennas.log
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
