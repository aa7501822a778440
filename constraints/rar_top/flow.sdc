# ============================================================================
# flow.sdc : rar_top constraints for placement and repair
# ============================================================================

set core_period            7.299
set core_setup_uncertainty 0.219
source constraints/rar_top/clocks.sdc

# scan_en and scan_mode are left free here, so that the flow times and repairs
# the shift paths together with the functional ones.

# The lane and result inputs are repaired for hold 0.2 ns beyond their
# budget (ports.sdc, hold margin of the data inputs).
set input_hold_margin 0.20
source constraints/rar_top/ports.sdc

# Test controls
# scan_en and scan_mode change only between test steps, at the pace of the
# 40 ns shift clock, so their paths are bounded by the shift period.
set_max_delay 40.000 -from [get_ports {scan_en scan_mode}]
