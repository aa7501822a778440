# ============================================================================
# part_pdn.tcl : partition power grid and supply pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# global_connect skips dont_touch cells, the SRAM hold cells among them, so
# their flag is lifted while they are joined.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the partition's supply pins and, at the top, its
# vertical mesh, so each rail takes over 8% of the width. The first strap
# starts 0.5 um inside the core, which puts a VDD and a VSS strap in each
# corridor beside the SRAM stack.
set strap_width $::env(PART_STRAP_WIDTH)
set strap_pitch $::env(PART_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {0.5 + 0.5 * $strap_width}] -spacing [expr {0.5 * $strap_pitch - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 7

# SRAM grid
# Metal5 straps cross every SRAM's Metal4 supply pins, and each set of four
# meets both the periphery's VDD! (bottom 38.8 um) and the array's VDDARRAY!.
# They stay over the SRAMs and their keep-outs because pdngen cannot join
# Metal5 straps that run parallel to the Metal1 rails over the logic.
set keepout $::env(MACRO_KEEPOUT)
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -grid_over_boundary \
  -halo [list $keepout $keepout $keepout $keepout]
add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -pitch 30.24 -offset 10.00 -spacing 13.52
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
