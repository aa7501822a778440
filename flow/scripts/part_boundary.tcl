# ============================================================================
# part_boundary.tcl : partition boundary loads from the top's layout
# ============================================================================

# A session with BOUNDARY_CORNER set measures one corner of the routed top
# and leaves its figures in BOUNDARY_WORK. A session without it writes
# BOUNDARY_SDC from the figures of every corner.
set work $::env(BOUNDARY_WORK)
file mkdir $work
set corners {slow typ fast}

# ----------------------------------------------------------------------------
# Measurement of one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(BOUNDARY_CORNER)] && $::env(BOUNDARY_CORNER) ne ""} {
  set corner $::env(BOUNDARY_CORNER)
  foreach liberty $::env(BOUNDARY_LIBERTY) {
    read_liberty $liberty
  }
  read_db $::env(BOUNDARY_DB)

  # Parasitics
  # The kit's extraction rules are nominal, so coupling and ground capacitance
  # are scaled as for the partition's views: 12% up at the slow corner and
  # 12% down at the fast one.
  set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $work/rar_top_$corner.spef
  read_spef $work/rar_top_$corner.spef

  # Constraints
  set ::clock_tree_built 1
  read_sdc $::env(BOUNDARY_TOP_SDC)
  set_propagated_clock [all_clocks]
  set scene [sta::cmd_scene]

  # Driving cell's output slew against load
  # Every partition input keeps the budget's sg13g2_buf_4 as its driving cell,
  # which overrides set_input_transition, so the top's slew is given as the
  # load at which that cell delivers it. Its tables are read at their least
  # input slew, the nearest to the ideal edge that a driving cell starts from.
  set handle [open [lindex $::env(BOUNDARY_LIBERTY) 0]]
  set liberty [read $handle]
  close $handle
  set start [string first "cell (\"sg13g2_buf_4\")" $liberty]
  if {$start < 0} {
    set start [string first "cell (sg13g2_buf_4)" $liberty]
  }
  set cell [string range $liberty $start [string first "cell (" $liberty [expr {$start + 1}]]]
  set loads {}
  set slews {}
  foreach kind {rise_transition fall_transition} {
    set pattern [format {%s \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \([\s\\]*"([^"]*)"} $kind]
    regexp $pattern $cell -> index_1 index_2 row
    set loads [split [string map {" " ""} $index_2] ,]
    set row [split [string map {" " ""} $row] ,]
    if {$slews eq ""} {
      set slews $row
    } else {
      set slews [lmap a $slews b $row {expr {max($a, $b)}}]
    }
  }
  if {[llength $loads] < 2 || [llength $loads] != [llength $slews]} {
    puts "BOUNDARY FAIL: no transition table of sg13g2_buf_4 in [lindex $::env(BOUNDARY_LIBERTY) 0]"
    exit 1
  }
  proc load_for_slew {slew} {
    upvar loads loads slews slews
    for {set i 1} {$i < [llength $loads]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$slew <= $high || $i == [llength $loads] - 1} {
        set left [lindex $loads [expr {$i - 1}]]
        set right [lindex $loads $i]
        return [expr {max(0.0, $left + ($slew - $low) * ($right - $left) / ($high - $low))}]
      }
    }
  }

  # Pins of every copy
  # An output gets the capacitance that the top's net adds outside it. A
  # clock input gets the load at which the driving cell delivers the top's
  # slew, less the pin's own capacitance, which the partition's parasitics
  # hold.
  set partitions [get_cells -filter "ref_name == rar_part" *]
  if {[llength $partitions] == 0} {
    puts "BOUNDARY FAIL: no rar_part instance in $::env(BOUNDARY_DB)"
    exit 1
  }
  set figures {}
  foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition] {
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      if {$direction eq "input" && [sta::is_clock $pin]} {
        set direction clock
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set port [get_property $pin lib_pin_name]
      set own [expr {[[$pin liberty_port] capacitance NULL max] * 1e12}]
      set slew_max [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set slew_min [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
      if {$direction ne "clock"} {
        set load_max [expr {max(0.0, [$net capacitance $scene max] * 1e12 - $own)}]
        set load_min $load_max
      } else {
        set load_max [expr {max(0.0, [load_for_slew $slew_max] - $own)}]
        set load_min [expr {max(0.0, [load_for_slew $slew_min] - $own)}]
      }
      if {[dict exists $figures $port]} {
        lassign [dict get $figures $port] kind high low fastest slowest
        set load_max [expr {max($high, $load_max)}]
        set load_min [expr {min($low, $load_min)}]
        set slew_max [expr {max($slowest, $slew_max)}]
        set slew_min [expr {min($fastest, $slew_min)}]
      }
      dict set figures $port [list $direction $load_max $load_min $slew_min $slew_max]
    }
  }
  set handle [open $work/$corner.figures w]
  puts $handle [list $corner [file normalize $::env(BOUNDARY_DB)] [llength $partitions] $figures]
  close $handle
  utl::info FLW 714 "boundary of [dict size $figures] partition pins measured at the $corner corner"
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints file from every corner
# ----------------------------------------------------------------------------

set figures {}
foreach corner $corners {
  if {![file readable $work/$corner.figures]} {
    puts "BOUNDARY FAIL: $work/$corner.figures is missing"
    exit 1
  }
  set handle [open $work/$corner.figures]
  lassign [read $handle] name database copies measured
  close $handle
  dict set figures $corner $measured
}
set ports [lsort -dictionary [dict keys [dict get $figures slow]]]

# Loads are written in pF, at least the budget's 10 fF, which the limits
# require of every port.
proc load {corner port side} {
  global figures
  lassign [dict get $figures $corner $port] kind load_max load_min
  set value [expr {$side eq "max" ? $load_max : $load_min}]
  format %.4f [expr {$kind eq "output" ? max(0.010, $value) : $value}]
}
proc slew {corner port} {
  global figures
  lassign [dict get $figures $corner $port] kind load_max load_min slew_min slew_max
  format %.3f/%.3f $slew_min $slew_max
}

set handle [open $::env(BOUNDARY_SDC) w]
puts $handle "# [string repeat = 76]"
puts $handle "# [file tail $::env(BOUNDARY_SDC)] : rar_part boundary loads from the top's layout"
puts $handle "# [string repeat = 76]"
puts $handle ""
puts $handle "# Generated by flow/scripts/part_boundary.tcl (make part-boundary) from"
puts $handle "# [file join {*}[lrange [file split $database] end-6 end]]"
puts $handle "# with the partition's views, over $copies copies. Not to be edited by hand."
puts $handle "#"
puts $handle "# An output gets the capacitance that the top's net adds outside it. A clock"
puts $handle "# input gets the load at which its driving cell, sg13g2_buf_4, delivers the"
puts $handle "# slew that the top delivers, because a driving cell overrides"
puts $handle "# set_input_transition. Data inputs keep the budget's driving cell alone:"
puts $handle "# their slews are listed, but as a load they would also charge the top's"
puts $handle "# driver delay to the partition, which the top's half of the period holds."
puts $handle "# The largest of the copies is taken for -max and the smallest for -min. A"
puts $handle "# sign-off session takes its own corner, and the flow takes the slow corner"
puts $handle "# for -max and the fast one for -min. The ECO sets ::boundary_repair_corner"
puts $handle "# to repair setup and hold each at its own corner. In a session of one"
puts $handle "# corner a clock pin takes that corner's largest load for both edges."
puts $handle ""
puts $handle "set boundary_corner {slow fast}"
puts $handle "if {\[info exists ::env(SIGNOFF_ROLE)\] && \$::env(SIGNOFF_ROLE) in {slow typ fast}} {"
puts $handle "  set boundary_corner \[list \$::env(SIGNOFF_ROLE) \$::env(SIGNOFF_ROLE)\]"
puts $handle "} elseif {\[info exists ::boundary_repair_corner\]} {"
puts $handle "  set boundary_corner \[list \$::boundary_repair_corner \$::boundary_repair_corner\]"
puts $handle "}"
puts $handle "lassign \$boundary_corner boundary_late boundary_early"
puts $handle ""
puts $handle "# Slews that the top delivers, in ns (least and largest of the copies)"
puts $handle [format "# %-18s %-14s %-14s %s" pin slow typ fast]
foreach port $ports {
  if {[lindex [dict get $figures slow $port] 0] eq "output"} continue
  puts $handle [format "# %-18s %-14s %-14s %s" $port [slew slow $port] [slew typ $port] [slew fast $port]]
}
puts $handle ""
puts $handle "# Loads in pF by corner, each -max then -min"
puts $handle [format "#   %-18s %-6s %-18s %-18s %s" pin "" slow typ fast]
puts $handle "set boundary_loads {"
foreach port $ports {
  set kind [lindex [dict get $figures slow $port] 0]
  if {$kind eq "input"} continue
  set row [format "  %-18s %-6s" [list $port] $kind]
  foreach corner $corners {
    append row [format " %-18s" "{[load $corner $port max] [load $corner $port min]}"]
  }
  puts $handle $row
}
puts $handle "}"
puts $handle ""
puts $handle "# Pins of every copy"
puts $handle "foreach {boundary_port boundary_kind slow typ fast} \$boundary_loads {"
puts $handle "  set boundary_row \[dict create slow \$slow typ \$typ fast \$fast\]"
puts $handle "  set boundary_max \[lindex \[dict get \$boundary_row \$boundary_late\] 0\]"
puts $handle "  set boundary_min \[lindex \[dict get \$boundary_row \$boundary_early\] 1\]"
puts $handle ""
puts $handle "  # In a session of one corner a clock pin takes one load for both edges,"
puts $handle "  # because launch and capture part at the pin, where no reconvergence"
puts $handle "  # credit returns a -min and -max spread."
puts $handle "  if {\$boundary_kind eq \"clock\" && \$boundary_late eq \$boundary_early} {"
puts $handle "    set boundary_min \$boundary_max"
puts $handle "  }"
puts $handle "  set_load -pin_load -max \$boundary_max \[get_ports \$boundary_port\]"
puts $handle "  set_load -pin_load -min \$boundary_min \[get_ports \$boundary_port\]"
puts $handle "}"
close $handle
utl::info FLW 711 "[llength $ports] partition pins written to $::env(BOUNDARY_SDC)"
