# ============================================================================
# handoff_layout.tcl : netlists and abstract of a final database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HANDOFF_DB)
set design $::env(DESIGN_NAME)
set out    $::env(HANDOFF_DIR)
set block  [ord::get_db_block]
file mkdir $out

# Netlists
# The logic netlist leaves out cells without signal pins (fill, tap and
# decap). Antenna diodes stay, because the parasitics name their pins. The
# netlist with supply pins keeps every cell, as layout-versus-schematic needs.
set bare {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![has_signal_pins $master]} {
      lappend bare [$master getName]
    }
  }
}
write_verilog -remove_cells $bare $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_supplies.v

# Antenna areas of library pins
# Each pin's largest gate and diffusion area over its LEF statements, keyed
# by master and pin.
proc library_antennas {files} {
  set areas [dict create]
  foreach path $files {
    set file [open $path]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)} $line -> kind value]} {
        set key [list $macro $pin $kind]
        if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
          dict set areas $key $value
        }
      }
    }
    close $file
  }
  return $areas
}

# Antenna areas of the block's pins, as the gates and diffusions on each
# port's net add up inside the block
proc block_antennas {block areas} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set sums {GATE 0.0 DIFF 0.0}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      foreach kind {GATE DIFF} {
        set key [list [$master getName] [[$iterm getMTerm] getName] $kind]
        if {[dict exists $areas $key]} {
          dict set sums $kind [expr {[dict get $sums $kind] + [dict get $areas $key]}]
        }
      }
    }
    dict set found [$bterm getName] $sums
  }
  return $found
}

# Abstract with antenna areas
# write_abstract_lef gives no antenna data, so that the chip's antenna check
# would see a bare pin. The sums are written ahead of each signal pin's
# first port.
proc annotate_lef {source target pins} {
  # An abstract that carries antenna areas already is copied as it is
  set input [open $source]
  set text [read $input]
  close $input
  if {[regexp {ANTENNA(GATE|DIFF)AREA} $text]} {
    file copy -force $source $target
    set annotated [dict create]
    set pin ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {ANTENNA(GATE|DIFF)AREA} $line]} {
        dict set annotated $pin 1
      }
    }
    return [dict size $annotated]
  }

  set input [open $source]
  set output [open $target w]
  set pin ""
  set count 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line] && [dict exists $pins $pin]} {
      set gate [dict get $pins $pin GATE]
      set diff [dict get $pins $pin DIFF]
      if {$diff > 0} { puts $output [format "    ANTENNADIFFAREA %.4f ;" $diff] }
      if {$gate > 0} {
        puts $output "    ANTENNAMODEL OXIDE1 ;"
        puts $output [format "      ANTENNAGATEAREA %.4f ;" $gate]
      }
      if {$gate > 0 || $diff > 0} { incr count }
      set pin ""
    }
    puts $output $line
  }
  close $input
  close $output
  return $count
}

if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  set abstract $::env(HANDOFF_LEF)
  if {$abstract eq "write"} {
    set abstract $out/$design.abstract.lef
    write_abstract_lef -bloat_occupied_layers $abstract
  }
  set libraries [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  if {[info exists ::env(HANDOFF_ANTENNA_LEFS)]} {
    lappend libraries {*}$::env(HANDOFF_ANTENNA_LEFS)
  }
  set areas [library_antennas $libraries]
  set pins  [block_antennas $block $areas]
  set count [annotate_lef $abstract $out/$design.lef $pins]
  file delete $out/$design.abstract.lef
  if {$count == 0} {
    utl::error FLW 983 "no antenna area found for any pin of $design"
  }
  utl::info FLW 984 "$design abstract with antenna areas on $count pins"
}
utl::info FLW 981 "$design netlists written to $out"
