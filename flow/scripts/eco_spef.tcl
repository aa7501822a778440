# ============================================================================
# eco_spef.tcl : parasitics of a routed level for its repair
# ============================================================================

# Extraction drops the router's patches from the wires it reads, so it runs
# in a session of its own and the repair reads only its SPEF files. The
# kit's rules are nominal, so the slow corner gets 12% more capacitance and
# the fast corner 12% less.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The database with the flow's metal fill is read, because the fill couples
# to long nets as it does in sign-off. Without it, the repair read a path
# that sign-off failed by 0.44 ns as passing. Its nets are those of the
# routed database that the repair reads.
read_db [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_FROM)]/6_1_fill.odb
file mkdir $::env(RESULTS_DIR)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/5_eco_fast.spef
