# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode
# ============================================================================

# The mode's constraints are read as sign-off reads them, on the routed
# database with every corner's parasitics and clocks propagated, and written
# back with every value resolved, so that they source no other file.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
set design $::env(DESIGN_NAME)
set mode   $::env(HANDOFF_MODE)
set out    $::env(HANDOFF_DIR)
file mkdir $out

# Parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/${design}_$corner.spef
}

# Constraints
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc constraints/$design/$mode.sdc
write_sdc -no_timestamp $out/${design}_$mode.sdc
utl::info FLW 982 "$design constraints of mode $mode written to $out"
