# ============================================================================
# handoff_corner.tcl : parasitics and timing model of one corner
# ============================================================================

# One corner is loaded in each session, because with several loaded every
# timing model gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set out    $::env(HANDOFF_DIR)
file mkdir $out

# Parasitics
# The flow's extraction: the kit's nominal rules, with coupling and ground
# capacitance 12% up at the slow corner and 12% down at the fast one.
set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# Constraints
# The view constraints carry no driving cell, which the model would count
# into every arc.
set ::partition_view 1
set ::timing_view    1
cd $::env(PROJECT_ROOT)
read_sdc constraints/$design/views.sdc
set_propagated_clock [all_clocks]

# Timing model
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
utl::info FLW 980 "$design views of corner $corner written to $out"
