# ============================================================================
# sram_hold.tcl : two delay cells on every driven SRAM input net
# ============================================================================

# The SRAM's input hold of up to 1.38 ns at the slow corner is more than a
# scan flop and one delay cell give, so each net that drives SRAM inputs gets
# a chain of two delay cells in front of its SRAM pins. The cells are kept
# from repair, which would otherwise take them out as buffers on the setup
# pass, and hold repair after the tree adds whatever is still missing.
set block [ord::get_db_block]
set delay_cell $::env(SRAM_HOLD_CELL)

# Driven input nets of each SRAM
# Tied pins and the gated clock net are left out.
set loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set constant 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {$constant} continue
    dict lappend loads [list [$inst getName] [$net getName]] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}

# Chains
# The cell next to the SRAM is inserted first, then the one ahead of it.
set count {}
set chains {}
set kept {}
set index 0
dict for {key pins} $loads {
  lassign $key sram net
  set near [insert_buffer -buffer_cell $delay_cell -load_pins [lmap pin $pins {sta::find_pin $pin}] \
    -buffer_name sram_hold_${index}_near -net_name sram_hold_${index}_near]
  set far [insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin [get_full_name $near]/A] \
    -buffer_name sram_hold_${index}_far -net_name sram_hold_${index}_far]
  lappend kept [sta::sta_to_db_inst $near] [sta::sta_to_db_inst $far]
  dict lappend chains $net [sta::sta_to_db_inst $far]
  dict incr count $sram
  incr index
}

# Shared nets
# Placement's repair stops on a net that it wants to buffer while one of its
# loads is a dont_touch cell (RSZ-3006). A net that feeds the chains of
# several SRAMs runs across the partition, so each of its chains is fed
# through a pair of inverters, which repair may buffer and size.
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set feeds 0
dict for {net cells} $chains {
  if {[llength $cells] < 2} continue
  foreach far $cells {
    set input  [$far findITerm A]
    set shared [$input getNet]
    set first  [odb::dbInst_create $block $inverter sram_hold_feed_${feeds}_first]
    set second [odb::dbInst_create $block $inverter sram_hold_feed_${feeds}_second]
    set inner  [odb::dbNet_create $block sram_hold_feed_${feeds}_inner]
    set outer  [odb::dbNet_create $block sram_hold_feed_${feeds}]
    $input disconnect
    [$first findITerm A] connect $shared
    [$first findITerm Y] connect $inner
    [$second findITerm A] connect $inner
    [$second findITerm Y] connect $outer
    $input connect $outer
    incr feeds
  }
}
utl::info FLW 719 "$feeds chains on shared nets fed through an inverter pair"

foreach cell $kept {
  $cell setDoNotTouch 1
}

if {![dict size $count]} {
  utl::error FLW 706 "no driven $::env(SRAM_MASTER) input found for hold padding"
}
set report [open $::env(REPORTS_DIR)/2_sram_hold.rpt w]
dict for {sram nets} $count {
  puts $report [format "%-40s %3d nets %4d delay cells" $sram $nets [expr {2 * $nets}]]
}
close $report
utl::info FLW 708 "$index SRAM input nets padded with two $delay_cell each"
