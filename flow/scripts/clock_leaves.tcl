# ============================================================================
# clock_leaves.tcl : leaf buffers for registers on clock branch nets
# ============================================================================

# The tree builder leaves a few sinks on nets that also drive the next level
# of tree buffers. Such a net spans hundreds of um, and its sinks saw 186 ps
# of clock slew at the typical corner against a limit of 150 ps. Each such
# group of sinks moves behind a leaf buffer of its own at its centre.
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
    } elseif {[$master getType] ni {CORE_ANTENNACELL BLOCK} && ![string match clkload* [$inst getName]]} {
      lappend sinks $iterm
    }
  }
  if {!$branch || [llength $sinks] == 0} continue

  set x 0
  set y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [ord::dbu_to_microns [expr {$x / [llength $sinks]}]] [ord::dbu_to_microns [expr {$y / [llength $sinks]}]]]
  set pins [lmap iterm $sinks {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name clkleaf_$leaves -net_name clkleaf_net_$leaves]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  incr leaves
}
utl::info FLW 994 "$leaves clock branch nets gave their sinks a leaf buffer"
