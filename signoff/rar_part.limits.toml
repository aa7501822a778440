# rar_part: the resolver's partition, placed four times, as the specification fixes it.
# The IR limit is at the workload's own power: 2% at 1.25 times peak power is
# 1.6% at peak power, shared as 0.6% in each partition and 1.0% in the top.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000                      # twice the partition's 17,000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# The kit's density rules are chip rules. TopMetal2 over the partition
# belongs to the top's grid and fill, so they are judged on the top's
# filled GDS, with every partition placed, and not on the partition alone.

# Core clock: 137 MHz in func and bist, 25 MHz scan shift
[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 7.299
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Register ring: 25 MHz in every mode
[[timing.clock]]
name           = "ring_clk"
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 1004.64 x 1065.96 um at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 1071000

# Peak workload (full-sun background): the bench's workload run, from its
# first echo to its last.
[power]
workload = "test=workload"
from_ns  = "echo_from_ns"
to_ns    = "echo_to_ns"

# Energy of the standard cells over that window at most 85% of release
# 1.1's (37.07 mW over 136,178 ns, about 5,048 nJ). The SRAMs stay within
# 1% of release 1.1's energy (39.5 mW, about 5,379 nJ).
[[goal]]
figure = "cell_energy_nj"
value  = "(power_mw - macro_power_mw) * workload_ns / 1000"
max    = 4290

[[goal]]
figure = "macro_energy_nj"
value  = "macro_power_mw * workload_ns / 1000"
max    = 5430

# Setup margin kept at the slow corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.05
