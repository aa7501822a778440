# rar_top: the resolver's top level, as the specification fixes it.
# The IR limit is at the workload's own power: 2% at 1.25 times peak power is
# 1.6% at peak power, shared as 0.6% in each partition and 1.0% in the top.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 24000                      # twice the top's own 12,000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"

[decks]
density = true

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

# Echo lanes from the receiver
[[timing.port]]
name      = "echo*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Results to the packer
[[timing.port]]
name      = "result*"
modes     = ["func", "bist"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Register ring
[[timing.port]]
name     = "ring_in*"
modes    = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["func", "bist"]
output_ns = [0.0, 20.0]

# Sustained rate on random returns, echoes per 1000 cycles
[[goal]]
figure = "bench_echo_rate_milli"
min    = 1600

# Outline at RTL freeze: 2089.44 x 2419.20 um, four partitions in two rows
# around the spine, channels of at most 40 um
[[goal]]
figure = "die_area_um2"
max    = 5055000

# Peak workload (full-sun background): the bench's workload run, from its
# first echo to its last.
[power]
workload = "test=workload"
from_ns  = "echo_from_ns"
to_ns    = "echo_to_ns"

# Energy of the top's own cells over that window at most 85% of release
# 1.1's (36.59 mW over 136,178 ns, about 4,982 nJ). The partitions count
# as macros here and meet their own goal.
[[goal]]
figure = "cell_energy_nj"
value  = "(power_mw - macro_power_mw) * workload_ns / 1000"
max    = 4235

# Setup margin kept at the slow corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.05
