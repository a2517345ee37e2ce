# ==============================================================================
# falcon_foe.toml
# Sign-off configuration of falcon_foe
# ==============================================================================

include = "signoff/falcon_foe.limits.toml"
design = "design.json"

# axi_aclk is divided from core_clk outside the block with aligned edges.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/falcon_foe/synth/falcon_foe.v"
def = "build/falcon_foe/final.def"
gds = "build/falcon_foe/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/falcon_foe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/falcon_foe_shift.sdc"]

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
# SRAM macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive while the chains shift"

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

# Feed points on the M9 straps at about a bump pitch.
[power]
workload = "test=workload"
sources.VDD = [["M9", 31.86, 25.0], ["M9", 31.86, 75.0], ["M9", 75.06, 25.0],
               ["M9", 75.06, 75.0], ["M9", 118.26, 25.0], ["M9", 118.26, 75.0]]
sources.VSS = [["M9", 26.46, 25.0], ["M9", 26.46, 75.0], ["M9", 69.66, 25.0],
               ["M9", 69.66, 75.0], ["M9", 112.86, 25.0], ["M9", 112.86, 75.0]]
