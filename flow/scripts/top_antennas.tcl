# ============================================================================
# top_antennas.tcl : antenna diodes at the partitions' signal pins
# ============================================================================

# Each partition input gets an sg13g2_antennanp beside its pin, and each gate
# that a partition output drives gets one beside it. The partition's LEF
# gives its pins the gate and diffusion areas behind them, which
# repair_antennas reads as well, but legalization can move such a diode off
# the pin's own metal.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set row    [ord::microns_to_dbu 3.78]
set ::diodes 0

# A diode on the net at a point, left to legalization
proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "antenna_partition_$::diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue

    # Partition input: beside the pin, just outside the partition
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? [$box yMin] - 2 * $row : [$box yMax] + $row}]
      add_diode $block $diode $net $x $y
      continue
    }

    # Partition output: beside each standard-cell gate it drives
    foreach load [$net getITerms] {
      set owner [$load getInst]
      if {![$load isInputSignal] || [[$owner getMaster] isBlock]} continue
      set place [$owner getBBox]
      add_diode $block $diode $net [$place xMax] [$place yMin]
    }
  }
}

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 985 "$::diodes antenna diodes at partition pins"
