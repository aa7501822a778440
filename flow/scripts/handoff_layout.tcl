# ============================================================================
# handoff_layout.tcl : netlists and abstract of a final database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HANDOFF_DB)
set design $::env(DESIGN_NAME)
set out    $::env(HANDOFF_DIR)
file mkdir $out

# Netlists
# The logic netlist leaves out fill, tap and decap cells. The netlist with
# supply pins keeps every cell, as layout-versus-schematic needs.
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_supplies.v

# Abstract
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
utl::info FLW 981 "$design netlists written to $out"
