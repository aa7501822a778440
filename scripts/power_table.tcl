# ============================================================================
# power_table.tcl : instance power of one level, split by clock pin
# ============================================================================

# POWER_FOLDER is the level's sign-off folder, whose analysis is set up again
# here from the same database, parasitics, port loads and activity.
# POWER_LIBERTY lists the standard cells' Liberty first, then the macros'.
foreach name {POWER_LEVEL POWER_FOLDER POWER_CORNER POWER_LIBERTY POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "POWER-TABLE FAIL: $name is not set"
    exit 1
  }
}
set folder   $::env(POWER_FOLDER)
set odb      $folder/layout/final.odb
set spef     $folder/parasitics/$::env(POWER_CORNER).spef
set activity $folder/activity/activity.tcl
set ports    $folder/power/ports.sdc
foreach path [list {*}$::env(POWER_LIBERTY) $odb $spef $activity $ports] {
  if {![file readable $path]} {
    puts "POWER-TABLE FAIL $::env(POWER_LEVEL): $path cannot be read"
    exit 1
  }
}
file mkdir $::env(POWER_OUT)

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set cell_library ""
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
  if {$cell_library eq ""} {
    set cell_library [get_name [get_libs *]]
  }
}
read_db $odb

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# The activity file fills ::so::activity and applies it to every pin and port
# whose name it holds.
namespace eval ::so {}
source $activity
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Pins are counted as sign-off counts them: connected signal pins of cells
# with a Liberty view.
set annotated 0
set unannotated 0
set left [open $::env(POWER_OUT)/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    puts "POWER-TABLE FAIL $::env(POWER_LEVEL): [get_full_name $inst] has no Liberty view"
    exit 1
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    } else {
      incr unannotated
      puts $left [get_full_name $pin]
    }
  }
}
close $left

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc is_gate {cell} {
  return [string match sg13g2_*lgcp_* [$cell name]]
}

proc pin_of {inst name} {
  return [$inst find_pin $name]
}

proc is_macro {cell} {
  return [expr {[[$cell liberty_library] name] ne $::cell_library}]
}

proc first_input {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && ![$pin is_pwr_gnd]} {
      return $pin
    }
  }
  return ""
}

# clock_source NET: {nearest clock gate, root} of a clock net, walking back
# through buffers, inverters and gates. Every cell passed is classed.
proc clock_source {net} {
  set key [get_full_name $net]
  if {[info exists ::clock_origin($key)]} {
    return $::clock_origin($key)
  }
  set result [list {} "undriven"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set result [list {} [get_full_name $port]]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    set name [get_full_name $inst]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set ::cell_class($name) tree
      set result [clock_source [[first_input $inst] net]]
      set ::cell_root($name) [lindex $result 1]
    } elseif {[is_gate $cell]} {
      set ::cell_class($name) gate
      set ::gate_instance($name) $inst
      set result [list $name [lindex [clock_source [[pin_of $inst CLK] net]] 1]]
      set ::cell_root($name) [lindex $result 1]
    } else {
      set result [list {} "logic:$name"]
    }
  }
  set ::clock_origin($key) $result
  set ::clock_net($key) $net
  return $result
}

# Register and macro clock pins
set registers {}
set macro_clock_pins {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  set macro [is_macro $cell]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] eq "NULL"} continue
    if {[get_property $pin is_register_clock] && ![is_gate $cell]} {
      set name [get_full_name $inst]
      set ::cell_class($name) register
      set ::register_clock($name) $pin
      set ::register_source($name) [clock_source [$pin net]]
      lappend registers $inst
    } elseif {$macro && [get_property $pin is_clock]} {
      set ::macro_source([get_full_name $pin]) [clock_source [$pin net]]
      lappend macro_clock_pins $pin
    }
  }
}

# Dummy loads that the tree builder hangs on clock nets drive nothing, so the
# walk back from the clock pins does not reach them.
foreach key [array names ::clock_net] {
  set root [lindex $::clock_origin($key) 1]
  if {[get_ports -quiet $root] eq ""} continue
  foreach pin [get_pins -quiet -of_objects $::clock_net($key)] {
    if {[get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {([$cell is_buffer] || [$cell is_inverter]) && ![info exists ::cell_class([get_full_name $inst])]} {
      set ::cell_class([get_full_name $inst]) tree
      set ::cell_root([get_full_name $inst]) $root
    }
  }
}

# ----------------------------------------------------------------------------
# Power passes
# ----------------------------------------------------------------------------

# pass_power INSTANCES: dict of instance name to {internal switching leakage}
proc pass_power {instances} {
  set result [dict create]
  foreach inst $instances {
    dict set result [get_full_name $inst] [lrange [sta::instance_power $inst $::scene] 0 2]
  }
  return $result
}

proc activity_key {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

# The file's figures, which get_property rounds. A pin that the file leaves
# out keeps the activity that the analysis gave it.
proc annotated_activity {pin} {
  set key [activity_key $pin]
  if {[info exists ::so::activity($key)]} {
    return $::so::activity($key)
  }
  return [lrange [get_property $pin activity] 0 1]
}

# set_density PINS SCALE: each pin's annotated toggle density times SCALE, or
# back to the file's value when SCALE is 1
proc set_density {pins scale} {
  foreach pin $pins {
    lassign [annotated_activity $pin] density duty
    sta::set_power_pin_activity $pin [expr {$density * $scale}] $duty
  }
}

set instances [sta::network_leaf_instances]
set baseline [pass_power $instances]

# A register's clock pin is scaled down rather than zeroed. The output's
# internal power is weighted by the toggle density of its related pins, so a
# zero on the clock pin would drop the output's share too.
set register_pins {}
foreach inst $registers {
  lappend register_pins $::register_clock([get_full_name $inst])
}
set clock_scale 1e-6
set_density $register_pins $clock_scale
set register_pass [pass_power $registers]
set_density $register_pins 1

# Each macro clock pin is zeroed in turn, then all of them together.
set macros {}
set clock_pin_names {}
foreach pin $macro_clock_pins {
  set inst [$pin instance]
  if {[lsearch -exact $macros $inst] < 0} {
    lappend macros $inst
  }
  set name [get_property $pin lib_pin_name]
  if {[lsearch -exact $clock_pin_names $name] < 0} {
    lappend clock_pin_names $name
  }
}
set macro_pass [dict create]
foreach name $clock_pin_names {
  set pins {}
  foreach pin $macro_clock_pins {
    if {[get_property $pin lib_pin_name] eq $name} {
      lappend pins $pin
    }
  }
  set_density $pins 0
  dict set macro_pass $name [pass_power $macros]
  set_density $pins 1
}
set_density $macro_clock_pins 0
set macro_rest [pass_power $macros]
set_density $macro_clock_pins 1

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc kind {cell} {
  set inputs 0
  set outputs 0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    switch [get_property $port direction] {
      input  { incr inputs }
      output { incr outputs }
    }
  }
  $iterator finish
  if {[$cell is_buffer]} { return buffer }
  if {[$cell is_inverter]} { return inverter }
  if {$outputs == 0} { return none }
  if {$inputs == 0} { return tie }
  return logic
}

set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tkind\tclass\troot\tgate\tinternal_w\tswitching_w\tleakage_w\tclock_scaled_internal_w"
foreach inst $instances {
  set name [get_full_name $inst]
  set cell [$inst liberty_cell]
  set cell_name [$cell name]
  if {![info exists kinds($cell_name)]} {
    set kinds($cell_name) [kind $cell]
  }
  set class cell
  set root -
  set gate -
  if {[is_macro $cell]} {
    set class macro
  } elseif {[info exists ::cell_class($name)]} {
    set class $::cell_class($name)
  }
  if {$class eq "register"} {
    lassign $::register_source($name) gate root
    if {$gate eq ""} {
      set gate -
    }
  } elseif {[info exists ::cell_root($name)]} {
    set root $::cell_root($name)
  }
  set scaled -
  if {[dict exists $register_pass $name]} {
    set scaled [lindex [dict get $register_pass $name] 0]
  }
  puts $table [join [list $name $cell_name $kinds($cell_name) $class $root $gate {*}[dict get $baseline $name] $scaled] \t]
}
close $table

# Macro power with each clock pin zeroed
set table [open $::env(POWER_OUT)/macros.tsv w]
puts $table "instance\tcell\tzeroed\tinternal_w\tswitching_w\tleakage_w"
foreach inst $macros {
  set name [get_full_name $inst]
  set cell_name [[$inst liberty_cell] name]
  foreach pin_name $clock_pin_names {
    puts $table [join [list $name $cell_name $pin_name {*}[dict get $macro_pass $pin_name $name]] \t]
  }
  puts $table [join [list $name $cell_name all {*}[dict get $macro_rest $name]] \t]
}
close $table

# Clock gates, with the enable's annotated activity
set table [open $::env(POWER_OUT)/gates.tsv w]
puts $table "gate\troot\tenable_density\tenable_duty"
foreach name [lsort [array names ::cell_class]] {
  if {$::cell_class($name) ne "gate"} continue
  set inst $::gate_instance($name)
  set root [lindex [clock_source [[pin_of $inst CLK] net]] 1]
  lassign [annotated_activity [pin_of $inst GATE]] density duty
  puts $table [join [list $name $root $density $duty] \t]
}
close $table

# Macro pins and clock ports, with their annotated activity
set table [open $::env(POWER_OUT)/pins.tsv w]
puts $table "pin\troot\tgate\tdensity\tduty"
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input"} continue
  set key [get_full_name $port]
  if {[info exists ::so::activity($key)]} {
    lassign $::so::activity($key) density duty
    puts $table [join [list $key - - $density $duty] \t]
  }
}
foreach inst $macros {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin direction] ne "input"} continue
    set root -
    set gate -
    if {[info exists ::macro_source([get_full_name $pin])]} {
      lassign $::macro_source([get_full_name $pin]) gate root
      if {$gate eq ""} {
        set gate -
      }
    }
    lassign [annotated_activity $pin] density duty
    puts $table [join [list [get_full_name $pin] $root $gate $density $duty] \t]
  }
}
close $table

# The clock pin's share is exact only where the register's reset pin, the
# other related pin of its output's internal power, does not toggle.
set reset_toggles 0
foreach inst $registers {
  foreach name {RESET_B SET_B} {
    set pin [pin_of $inst $name]
    if {$pin ne "NULL" && $pin ne "" && [$pin net] ne "NULL" && [lindex [annotated_activity $pin] 0] > 0} {
      incr reset_toggles
    }
  }
}

set summary [open $::env(POWER_OUT)/summary.tsv w]
puts $summary "level\t$::env(POWER_LEVEL)"
puts $summary "annotated_pins\t$annotated"
puts $summary "unannotated_pins\t$unannotated"
puts $summary "clock_scale\t$clock_scale"
puts $summary "reset_toggles\t$reset_toggles"
close $summary
puts "POWER-TABLE analysis of $::env(POWER_LEVEL) written to $::env(POWER_OUT)"
