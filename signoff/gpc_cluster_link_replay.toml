# ------------------------------------------------------------------------------
# gpc_cluster_link_replay.toml : sign-off of the top with ordered link replays
# ------------------------------------------------------------------------------
include = ["signoff/gpc_cluster.limits.toml", "signoff/gpc_cluster.bumps.toml"]
design  = "build/eco/link_replay/designs/gpc_cluster.json"

[files]
synth = "build/eco/link_replay/cluster/synth/gpc_cluster.v"
def   = "build/eco/link_replay/cluster/final.def"
gds   = "build/eco/link_replay/cluster/final.gds"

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
lef  = "build/eco/held_peak/tile/views/gpc_tile.lef"
gds  = "build/eco/held_peak/tile/final.gds"
lib  = { slow = "build/eco/held_peak/tile/views/gpc_tile_SS.lib", typical = "build/eco/held_peak/tile/views/gpc_tile_TT.lib", fast = "build/eco/held_peak/tile/views/gpc_tile_FF.lib" }

# The memories' Liberty is the kit's typical view without its power, so that
# power and drop count each at the specification's 3 mW and no more.
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]
lib   = "build/eco/link_replay/cluster/sram_views/fakeram_256x64.lib"

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
lib   = "build/eco/link_replay/cluster/sram_views/fakeregfile_128x64.lib"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# The register port is a four-phase handshake: its request crosses into clk and
# its completion back into reg_clk through three flops each, and the address,
# data and result registers are held while the handshake runs.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg.request", "u_reg.done"]
stages = 3
reason = "register-port request into clk and completion into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.addr_r", "u_reg.wdata_r", "u_reg.write_r", "u_reg.rdata_c"]
reason = "held by the handshake, taken once the synchronized request or completion is seen"

# Each reset pin is synchronized in its own domain.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.stage"]
reason = "asynchronous core reset"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_reset.u_fabric_sync.stage"]
reason = "asynchronous ring and link reset"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reset.u_reg_core_sync.stage", "u_reset.u_reg_sync.stage"]
reason = "asynchronous register-port reset, synchronized into both clocks"

[[crossing]]
scheme = "static"
from   = ["cluster_id"]
reason = "tied off by the chip and held constant while any reset is asserted and after it"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
reason = "scan data reaches the tiles' chains only through scan muxes that scan_en holds on their functional input in func; shift mode times it"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# ------------------------------------------------------------------------------
# Clock-gate bench
# ------------------------------------------------------------------------------
# The testbench with a monitor bound to every kit clock gate: gates over
# registers that a reset clears pass every edge while the reset holds them,
# and each tile's root gate stops in an idle tile. The bind reaches inside the
# design, so this bench serves the coverage and mutant checks alone.
[[extra_bench]]
top      = "gpc_cluster_tb"
files    = [
  "build/eco/link_replay/src/model/gpc_ref_model.sv",
  "build/eco/link_replay/src/tb/gpc_asm_pkg.sv",
  "build/eco/link_replay/src/tb/gpc_ring_agent.sv",
  "build/eco/link_replay/src/tb/gpc_link_agent.sv",
  "build/eco/link_replay/src/tb/gpc_reg_agent.sv",
  "build/eco/link_replay/src/tb/gpc_cluster_tb.sv",
  "build/eco/link_replay/src/tb/gpc_gate_monitor.sv"
]
plusargs = [
  "+test=workload",
  "+test=reset_core",
  "+test=reset_fabric",
  "+test=reset_all +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
  "+test=reset_random +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The drop is judged at peak load, so power counts the workload's peak window
# alone. Each memory is counted at the specification's 3 mW.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# ------------------------------------------------------------------------------
# Committed copies of built files
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "signoff/gpc_cluster.bumps.toml"
built     = "build/eco/link_replay/cluster/bumps.toml"

# ------------------------------------------------------------------------------
# Planted faults of the replay order
# ------------------------------------------------------------------------------
# Each patch applies to the patched copy of the sources and must fail the
# bench.
[[fault]]
patch = "eco/link_replay/faults/replay_no_wait.patch"
fails = "bench"

[[fault]]
patch = "eco/link_replay/faults/write_before_read.patch"
fails = "bench"

[[fault]]
patch = "eco/link_replay/faults/replay_count_kept.patch"
fails = "bench"
