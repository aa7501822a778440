# ============================================================================
# rar_top.toml : top-level sign-off settings
# ============================================================================

include = "signoff/rar_top.limits.toml"
design  = "design.json"

# The layout is the eco variant's, which repairs the routed base design.
[vars]
flow      = "build/flow/rar_top/results/ihp-sg13g2/rar_top"
variant   = "eco"
partition = "build/flow/rar_part/views"
stage     = "6_final"

[files]
synth = "$flow/base/1_2_yosys.v"
odb   = "$flow/$variant/$stage.odb"
gds   = "$flow/$variant/6_final_fill.gds"

# The kit's extra rules are left out as at a release, since the top has
# over 10,000 cells, and with them its deck ran over an hour.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rar_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rar_top/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/rar_top/bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Shift keeps the functional budgets
[[timing.port]]
name      = "echo*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "result*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name     = "ring_in*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

# Scan chains leave half of their clock's period outside
[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 50.0]

# Static test controls, held by case analysis in every mode
[[timing.port]]
name     = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name     = "scan_mode"
input_ns = [0.0, 0.0]

# ----------------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------------

[[macro]]
name = "rar_part"
lef  = "$partition/rar_part.lef"
gds  = "$partition/6_final.gds"
lib  = { slow = "$partition/rar_part_slow.lib", typical = "$partition/rar_part_typ.lib", fast = "$partition/rar_part_fast.lib" }
report = "build/signoff/rar_part/report.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops, stitches the top's own chains and joins the partitions' chains to the scan outputs"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_part*/rst_n", "u_part*/ring_rst_n"]
reason = "each partition releases both resets through its own synchronizers, judged in the partition's own run"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous resets, each released by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and both resets are held off while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_regs/u_late_drops/gray", "u_top_regs/u_late_drops/binary[7]",
          "u_top_regs/u_frame_slips/gray", "u_top_regs/u_frame_slips/binary[7]"]
reason = "Gray-coded event counters read in ring_clk; synthesis merges each top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from   = ["u_echo_steer/state_active", "u_echo_steer/state_idle", "u_echo_steer/state_resync"]
reason = "one-hot tracker state, each bit synchronized alone for ring readback only"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Tap pairs on the outermost TopMetal2 straps, as the floorplan places them
# (2_taps.rpt of the top's floorplan): three on the north edge at 25, 50 and
# 75% of the width, two on the south edge at 33 and 67%.
# Power and IR are taken over the peak workload's window, from the first
# to the last echo taken, in which both lanes are valid every cycle while
# every partition reads out and clears a closed half.
[power]
workload    = "test=workload"
from_ns     = "echo_from_ns"
to_ns       = "echo_to_ns"
sources.VDD = [["TopMetal2", 522.360, 2351.800], ["TopMetal2", 1044.720, 2351.800], ["TopMetal2", 1567.080, 2351.800], ["TopMetal2", 696.480, 71.800], ["TopMetal2", 1392.960, 71.800]]
sources.VSS = [["TopMetal2", 522.360, 2321.800], ["TopMetal2", 1044.720, 2321.800], ["TopMetal2", 1567.080, 2321.800], ["TopMetal2", 696.480, 41.800], ["TopMetal2", 1392.960, 41.800]]
