# ============================================================================
# clock_leaves.tcl : leaf buffers for registers on clock branch nets
# ============================================================================

# The tree builder leaves a few registers and clock gates on nets that also
# drive the next level of tree buffers. Such a net spans hundreds of um, and its sinks saw 186 ps
# of clock slew at the typical corner against a limit of 150 ps. Each such
# group of sinks moves behind a leaf buffer of its own at its centre. The
# group can span 190 um, so the buffer is the trunk's, not the leaves'
# (an sg13g2_buf_4 there gave 190 ps in trial-13).
# Macros stay where the tree put them, since each SRAM's clock pin hangs on
# its own gated net.
set block [ord::get_db_block]
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set branch 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkbuf_* [$inst getName]]} {
      set branch 1
    } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
      lappend sinks $iterm
    }
  }
  if {!$branch || [llength $sinks] == 0} continue

  set x 0
  set y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [ord::dbu_to_microns [expr {$x / [llength $sinks]}]] [ord::dbu_to_microns [expr {$y / [llength $sinks]}]]]
  set pins [lmap iterm $sinks {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_CELL) -load_pins $pins -location $location \
    -buffer_name clkleaf_$leaves -net_name clkleaf_net_$leaves]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  incr leaves
}
utl::info FLW 994 "$leaves clock branch nets gave their sinks a leaf buffer"

# Clock fanout
# The tree builder can split a gated root sixteen ways at once, past the
# kit's fanout limit of eight. The loads of such a net are cut into groups
# of at most eight by position, and each group gets a buffer at its centre.
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] <= 8} continue

  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $members]}]] [ord::dbu_to_microns [expr {$y / [llength $members]}]]]
    set pins [lmap member $members {sta::find_pin "[[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]"}]
    set buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_CELL) -load_pins $pins -location $location \
      -buffer_name clksplit_$splits -net_name clksplit_net_$splits]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    incr splits
  }
}
utl::info FLW 993 "clock nets over eight loads split behind $splits buffers"
