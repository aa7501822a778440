# ============================================================================
# views.sdc : rar_top constraints for its timing views
# ============================================================================

set core_period            7.299
set core_setup_uncertainty 0.219
source constraints/rar_top/clocks.sdc

# scan_en and scan_mode are left free, so that the views hold the shift arcs
# together with the functional ones, and the chip's modes hold them.

source constraints/rar_top/ports.sdc
