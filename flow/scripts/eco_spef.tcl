# ============================================================================
# eco_spef.tcl : parasitics of a routed level for its repair
# ============================================================================

# Extraction drops the router's patches from the wires it reads, so it runs
# in a session of its own and the repair reads only its SPEF files. The
# kit's rules are nominal, so the slow corner gets 12% more capacitance and
# the fast corner 12% less.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_FROM)]/5_route.odb
file mkdir $::env(RESULTS_DIR)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/5_eco_fast.spef
