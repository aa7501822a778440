# ============================================================================
# part_views.tcl : partition views of one corner from the routed design
# ============================================================================

# One corner is loaded in each session, because with several loaded every
# timing model gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views  $::env(PART_VIEWS)
file mkdir $views

# Parasitics
# The kit's extraction rules are nominal, so coupling and ground capacitance
# are scaled by the spread of its other rule sets: 12% up at the slow corner
# and 12% down at the fast one.
set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# Constraints
# The view constraints carry no driving cell, which the model would count
# into every arc.
set ::partition_view 1
cd $::env(PROJECT_ROOT)
read_sdc constraints/rar_part/views.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc

# Timing model
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# Layout and netlist
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
source $::env(FLOW_SCRIPTS)/part_antennas.tcl
write_verilog -remove_cells [find_physical_only_masters] $views/$::env(DESIGN_NAME).v
utl::info FLW 995 "views of corner $corner written to $views"
