# ============================================================================
# part_antennas.tcl : pin antenna areas in the partition LEF
# ============================================================================

# write_abstract_lef gives the partition's pins no antenna values, so a top
# reading the LEF sees no gate behind an input and no diffusion behind an
# output. Each pin gets the gate area of the inputs that its net reaches in
# the partition and the diffusion area of its drivers and diodes, summed
# from the cell LEFs that the flow reads. The antenna checker takes the
# largest entry of a pin, so every pin gets one entry of each, on no layer.
# Metal area inside the partition is not written.
set lef $::env(PART_VIEWS)/$::env(DESIGN_NAME).lef

# Cell pin areas
set areas [dict create]
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set stream [open $file]
  set master ""
  set pin ""
  while {[gets $stream line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set master [lindex $words 1] }
      PIN   { set pin [lindex $words 1] }
      ANTENNAGATEAREA -
      ANTENNADIFFAREA {
        set key [list $master $pin [lindex $words 0]]
        set value [lindex $words 1]
        if {![dict exists $areas $key] || $value > [dict get $areas $key]} {
          dict set areas $key $value
        }
      }
    }
  }
  close $stream
}

# Sums over each pin's net
set block [ord::get_db_block]
set pins [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set key [list [[$mterm getMaster] getName] [$mterm getName]]
    if {[$iterm isInputSignal] && [dict exists $areas [list {*}$key ANTENNAGATEAREA]]} {
      set gate [expr {$gate + [dict get $areas [list {*}$key ANTENNAGATEAREA]]}]
    }
    if {[dict exists $areas [list {*}$key ANTENNADIFFAREA]]} {
      set diff [expr {$diff + [dict get $areas [list {*}$key ANTENNADIFFAREA]]}]
    }
  }
  dict set pins [$bterm getName] [list $gate $diff [$bterm getIoType]]
}

# Entries after each pin's USE line
set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set output {}
set pin ""
set written 0
set gated 0
foreach line $lines {
  lappend output $line
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "USE" && [dict exists $pins $pin]} {
    lassign [dict get $pins $pin] gate diff direction
    if {$diff > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0 && $direction eq "INPUT"} {
      lappend output "    ANTENNAMODEL OXIDE1 ;"
      lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate]
      incr gated
    }
    incr written
    set pin ""
  }
}
if {$written != [dict size $pins] || $gated == 0} {
  utl::error FLW 717 "antenna areas for $written of [dict size $pins] partition pins, $gated with gates, found in $lef"
}
set stream [open $lef w]
puts -nonewline $stream [join $output \n]
close $stream
utl::info FLW 718 "antenna areas for $written partition pins, $gated with gates, written to $lef"
