# ============================================================================
# rar_part.toml : partition sign-off settings
# ============================================================================

include = "signoff/rar_part.limits.toml"
design  = "designs/rar_part.json"

# The layout is the eco variant's, which repairs the routed base design.
[vars]
flow    = "build/flow/rar_part/results/ihp-sg13g2/rar_part"
variant = "eco"
stage   = "6_final"

[files]
synth = "$flow/base/1_2_yosys.v"
odb   = "$flow/$variant/$stage.odb"
gds   = "$flow/$variant/6_final_fill.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rar_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rar_part/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/rar_part/bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port is registered on both sides of the boundary, so half
# of each period is left outside.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name       = "echo*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "result*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "ring_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name       = "ring_out*"
output_pct = [0.0, 50.0]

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
# SRAM
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.macro_pin]]
name   = ["*/u_macro/A_DOUT*"]
reason = "the kit's Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for 64 fF, which the SDC sets instead"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["echo_data[16]", "echo_data[17]"]
reason = "bits 17:16 of the echo word name the partition that owns the pixel, which the top has already chosen"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after floorplanning and stitches the chains after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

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
from   = ["u_regs/request", "u_regs/acknowledge", "u_regs/settings_ask"]
reason = "four-phase handshake of the settings transfer, each flag in a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs/u_range_drops/gray", "u_regs/u_range_drops/binary[7]"]
reason = "Gray-coded drop counter read in ring_clk; synthesis merges its top bit with the binary count's"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs/status_core"]
reason = "status flags that change at most once per transfer, each bit synchronized alone"

[[crossing]]
scheme = "qualified"
from   = ["u_regs/holding_*"]
reason = "holding registers change only at the start of a transfer and are loaded after the request is synchronized"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The peak workload's window, from the first to the last echo taken: both
# lanes valid every cycle while the partition reads out and clears.
[power]
workload = "test=workload"
from_ns  = "echo_from_ns"
to_ns    = "echo_to_ns"
