# ============================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# ============================================================================

# Port budgets count from the mean clock arrival at the port registers, so the
# SDC is read again once the tree exists and before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(RAR_SDC)
estimate_parasitics -placement

# Clock nets
# The tree builder gives its root nets a non-default rule, which incremental
# global routing after repair then drops again net by net, slowly. The
# clock nets are routed with the default rule from the start.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# SRAM hold cells
# They were kept through placement and the tree, whose repair would take
# them out as buffers. From here on repair must be free to buffer the nets
# into them, which it cannot do before a dont_touch cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *sram_hold_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

source $::env(FLOW_SCRIPTS)/clock_leaves.tcl

# Useful skew, where a level sets it (the top)
if {[info exists ::env(USEFUL_SKEW_STAGES)]} {
  source $::env(FLOW_SCRIPTS)/useful_skew.tcl
}

# Scan chains in order of clock arrival, where a level sets the bin (the top)
if {[info exists ::env(SCAN_ORDER_BIN)]} {
  source $::env(FLOW_SCRIPTS)/scan_order.tcl
}

repair_timing_helper
source $::env(FLOW_SCRIPTS)/rebuffer_chains.tcl
detailed_placement
check_placement -verbose
