# ==============================================================================
# falcon_foe_1250_wide.toml
# Sign-off configuration of the 2:1 outline (release 3.0)
# ==============================================================================

include = "signoff/falcon_foe_1250_wide.limits.toml"
design = "build/falcon_foe_1250_wide/src/design.json"

# axi_aclk is divided from core_clk outside the block with aligned edges.
related_clocks = [["core_clk", "axi_clk"]]

# A trial layout on the same sources is judged with -D layout=FOLDER.
[vars]
layout = "build/falcon_foe_1250_wide"

[files]
synth = "$layout/synth/falcon_foe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Pin order of release 2.1
# ------------------------------------------------------------------------------

# The die, the pin positions and M9 are new, but the host chip's bus plan
# follows that of the first chip.
[frozen]
start = "build/falcon_foe_1250_lp/final.def"
keep = ["pin_order"]
reason = "derivative of release 2.1 for a second host chip: every signal pin stays on its edge of the routed 2.1 layout and in its order along that edge, so that the host's bus plan follows that of the first chip"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["grade/constraints/falcon_foe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/constraints/falcon_foe_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "est_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/3.0/falcon_foe.lef"
built = "build/falcon_foe_1250_wide/views/falcon_foe.lef"

[[rebuilt]]
committed = "views/3.0/falcon_foe_*.lib"
built = "build/falcon_foe_1250_wide/views/falcon_foe_*.lib"

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram7_128x64"
model = ["build/falcon_foe_1250_wide/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/falcon_foe_1250_wide/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/falcon_foe_1250_wide/src/tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word-wide, so address bits 1 and 0 are ignored, and the slave grants every access whatever its protection type"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In shift mode test_mode also holds the AXI synchronizer's asynchronous clear
# inactive, so axi_aresetn reaches no flop there and needs no entry.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronized core reset inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous input of the specification, asserted and released through two core_clk flops"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["func"]
gated_by = ["test_mode"]
reason = "asynchronous input of the specification, clearing both axi_clk synchronizer flops at once and released through them"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points stand for the host grid's vias onto the block's M9 straps: five
# columns 43.2 um apart, centred on the die, on the nearest strap of each net,
# and rows at y 18, 54 and 90 um.
[power]
workload = "test=workload"
sources.VDD = [["M9", 4.86, 18.0], ["M9", 4.86, 54.0], ["M9", 4.86, 90.0],
               ["M9", 48.06, 18.0], ["M9", 48.06, 54.0], ["M9", 48.06, 90.0],
               ["M9", 91.26, 18.0], ["M9", 91.26, 54.0], ["M9", 91.26, 90.0],
               ["M9", 134.46, 18.0], ["M9", 134.46, 54.0], ["M9", 134.46, 90.0],
               ["M9", 177.66, 18.0], ["M9", 177.66, 54.0], ["M9", 177.66, 90.0]]
sources.VSS = [["M9", 6.21, 18.0], ["M9", 6.21, 54.0], ["M9", 6.21, 90.0],
               ["M9", 49.41, 18.0], ["M9", 49.41, 54.0], ["M9", 49.41, 90.0],
               ["M9", 92.61, 18.0], ["M9", 92.61, 54.0], ["M9", 92.61, 90.0],
               ["M9", 135.81, 18.0], ["M9", 135.81, 54.0], ["M9", 135.81, 90.0],
               ["M9", 179.01, 18.0], ["M9", 179.01, 54.0], ["M9", 179.01, 90.0]]
