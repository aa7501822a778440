# ============================================================================
# global_place_post.tcl : scan stitching and flow checks after placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/tie_share.tcl
source $::env(FLOW_SCRIPTS)/flow_checks.tcl
