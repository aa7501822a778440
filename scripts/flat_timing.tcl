# ============================================================================
# flat_timing.tcl : flat timing of the top and its partitions
# ============================================================================

# Inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_REPORTS FLAT_SETUP_MIN FLAT_HOLD_MIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc    $::env(FLAT_SDC)
foreach path [concat $::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF) $sdc constraints/rar_part/clocks.sdc] {
  if {![file readable $path]} {
    puts "FLAT FAIL: $mode $corner: $path cannot be read"
    exit 1
  }
}
file mkdir $::env(FLAT_REPORTS)
set label "$mode $corner"

proc fail {message} {
  global label
  puts "FLAT FAIL: $label: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rar_top

set partitions [get_cells -filter "ref_name == rar_part" *]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] instances of rar_part linked, 4 expected"
}

# Parasitics, the partition's once for each copy
proc read_parasitics {} {
  global partitions
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(FLAT_PART_SPEF)
  }
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tree is built, so the SDC propagates the clocks and counts port budgets
# from the registers' mean arrival.
set ::clock_tree_built 1
source $sdc

# Partition crossings
# The partition's clocks file also bounds its crossings from ring_clk into
# clk, which the top's lacks. Its clocks, uncertainty and derates equal the
# top's and are set already, so only its exceptions are read here.
set held {create_clock set_clock_uncertainty set_timing_derate}
foreach command $held {
  rename $command ::flat_held_$command
  proc ::$command {args} {}
}
source constraints/rar_part/clocks.sdc
foreach command $held {
  rename ::$command {}
  rename ::flat_held_$command ::$command
}

# Parasitics again
# The port budgets ask for arrivals before set_load is read, and the timer
# keeps each net's reduced model from then on, so the output ports' loads
# count only once the parasitics are read again.
read_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Drivers without parasitics are counted where their net has a load, since
# unused outputs (spare cells, the tree's dummy loads) carry no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}
set missing {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
set handle [open [file join $::env(FLAT_REPORTS) annotation.rpt] w]
puts $handle $annotation
puts $handle "[llength $missing] unannotated drivers with loads: $missing"
close $handle
if {[llength $missing]} {
  fail "[llength $missing] drivers with loads carry no parasitics ([lrange $missing 0 2]), see annotation.rpt"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Margins of the power recovery: setup everywhere, hold at the fast corner
set margin(setup) $::env(FLAT_SETUP_MIN)
set margin(hold)  $::env(FLAT_HOLD_MIN)

set failed 0
set line $label
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e20 || $worst < -1e20} {
    fail "no $check path was timed"
  }
  append line [format "  %s WNS %8.3f ns TNS %10.3f ns" $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  if {$worst * 1e9 < $margin($check)} {
    incr failed
  }
  sta::redirect_file_begin [file join $::env(FLAT_REPORTS) $check.rpt]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  sta::redirect_file_end
}

if {$failed} {
  puts "FLAT FAIL: $line"
  exit 1
}
puts "FLAT PASS: $line"
