# ============================================================================
# gating_read.tcl : one release of a unit, flattened for its proof
# ============================================================================

# yosys -c scripts/gating_read.tcl, with GATING_TOP, GATING_FILES,
# GATING_LIBERTY, GATING_CUT, GATING_NAME and GATING_OUT set

yosys -import

set top    $::env(GATING_TOP)
set name   $::env(GATING_NAME)
set cut    $::env(GATING_CUT)

# Sources
foreach liberty $::env(GATING_LIBERTY) {
  read_liberty -lib $liberty
}

set blackboxed {}
foreach module $cut {
  lappend blackboxed --blackboxed-module $module
}
read_slang {*}$::env(GATING_FILES) --top $top {*}$blackboxed
hierarchy -check -top $top

# Flat netlist
# The frontend models an asynchronous reset as an asynchronous load, which
# opt_dff turns back into a reset for the later passes. The units' own
# assertions are removed, since the comparison does not prove them.
yosys proc
flatten
opt_dff -nodffe -nosdff
chformal -remove
opt_clean

# Cut points
# Each cut instance becomes outputs for its inputs and inputs for its
# outputs, so that the proof observes every pin. Cutting the registers too
# leaves a netlist without state, proved for every register value.
foreach module $cut {
  expose -evert t:$module
}
if {[info exists ::env(GATING_CUT_REGISTERS)] && $::env(GATING_CUT_REGISTERS)} {
  expose -evert-dff
}
opt_clean

# Output
yosys rename $top $name
setattr -mod -unset top $name
select $name
write_rtlil -selected $::env(GATING_OUT)
