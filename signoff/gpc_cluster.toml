# ------------------------------------------------------------------------------
# gpc_cluster.toml : sign-off configuration of the cluster
# ------------------------------------------------------------------------------
include = ["signoff/gpc_cluster.limits.toml", "signoff/gpc_cluster.bumps.toml"]
design  = "designs/gpc_cluster.json"

[files]
synth = "build/cluster/synth/gpc_cluster.v"
def   = "build/cluster/final.def"
gds   = "build/cluster/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gpc_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpc_cluster.sdc"]

# ------------------------------------------------------------------------------
# Drivers and loads at the ports
# ------------------------------------------------------------------------------
# The clocks come from the chip's tree, through a stronger buffer than data.
[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name   = "reg_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ------------------------------------------------------------------------------
# Port budgets in shift
# ------------------------------------------------------------------------------
# In shift the neighbours run at 100 MHz too, and every interface keeps its
# functional budget. The scan ports take half the shift period, and are
# unconstrained in func, where scan data means nothing.
[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name      = "net_*"
modes     = ["shift"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Hardened tile and memories
# ------------------------------------------------------------------------------
[[macro]]
name = "gpc_tile"
lef  = "build/tile/views/gpc_tile.lef"
gds  = "build/tile/final.gds"
lib  = { slow = "build/tile/views/gpc_tile_SS.lib", typical = "build/tile/views/gpc_tile_TT.lib", fast = "build/tile/views/gpc_tile_FF.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Each memory is counted at the specification's 3 mW.
[power]
mode     = "func"
workload = "test=workload"
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# ------------------------------------------------------------------------------
# Committed copies of built files
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "signoff/gpc_cluster.bumps.toml"
built     = "build/cluster/bumps.toml"
