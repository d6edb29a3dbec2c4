# ------------------------------------------------------------------------------
# gpc_tile_1200.toml : sign-off of the tile's 1200 MHz grade
# ------------------------------------------------------------------------------
include = "signoff/gpc_tile_1200.limits.toml"
design  = "build/g1200/designs/gpc_tile.json"

[files]
synth = "build/g1200/tile/synth/gpc_tile.v"
def   = "build/g1200/tile/final.def"
gds   = "build/g1200/tile/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gpc_tile_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpc_tile_1200.sdc"]

# ------------------------------------------------------------------------------
# Port budgets of the tile, derived in the specification (tile port budgets)
# ------------------------------------------------------------------------------
# The SRAM read data and the SRAM-side outputs carry the early SRAM clock.
# Every other input keeps 250 ps in the tile and every other output 227 ps,
# as at 1.1 GHz, and the top takes the rest of the 833 ps period.
[[timing.port]]
name     = "clk"
driver   = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name     = "vs*_rdata*"
input_ns = [0.03, 0.23]

[[timing.port]]
name     = "mq*_rdata*"
input_ns = [0.03, 0.23]

[[timing.port]]
name      = "vs*"
output_ns = [-0.015, 0.265]
load_ff   = 10

[[timing.port]]
name      = "mq*"
output_ns = [-0.015, 0.265]
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.583]
output_ns = [0.0, 0.606]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------
# A queued message keeps its flit's layout in the 64-bit queue word, but the
# combine operation (flit bits 59:58) has done its work in the combining buffer
# before the message is queued, so dispatch never reads it back.
[[allow]]
what   = "unread_input"
names  = ["mq0_rdata[58]", "mq0_rdata[59]", "mq1_rdata[58]", "mq1_rdata[59]"]
reason = "the combine operation is used before the queue and not read back from it"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# ------------------------------------------------------------------------------
# Memories of the cluster, for the bench that tests the tile where it stands
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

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
  "build/g1200/src/rtl/gpc_vs_ram.sv",
  "build/g1200/src/rtl/gpc_mq_ram.sv",
  "build/g1200/src/rtl/gpc_reset_ctrl.sv",
  "build/g1200/src/rtl/gpc_ring_stop.sv",
  "build/g1200/src/rtl/gpc_link.sv",
  "build/g1200/src/rtl/gpc_reg_block.sv",
  "build/g1200/src/rtl/gpc_cluster.sv",
  "build/g1200/src/model/gpc_ref_model.sv",
  "build/g1200/src/tb/gpc_asm_pkg.sv",
  "build/g1200/src/tb/gpc_ring_agent.sv",
  "build/g1200/src/tb/gpc_link_agent.sv",
  "build/g1200/src/tb/gpc_reg_agent.sv",
  "build/g1200/src/tb/gpc_cluster_tb.sv",
  "build/g1200/src/tb/gpc_gate_monitor.sv"
]
plusargs = [
  "+test=workload +period_ns=0.833",
  "+test=reset_core +period_ns=0.833",
  "+test=reset_fabric +period_ns=0.833",
  "+test=reset_all +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.833",
  "+test=reset_random +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +period_ns=0.833"
]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The drop is judged at peak load, so power counts the workload's peak window
# alone.
[power]
mode     = "func"
workload = "test=workload,period_ns=0.833"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ------------------------------------------------------------------------------
# Planted faults of the held-peak logic
# ------------------------------------------------------------------------------
# Release 1.1's faults, moved to the grade's copy of the sources by make.
# Each must fail the bench.
[[fault]]
patch = "build/g1200/faults/held_peak_no_restart.patch"
fails = "bench"

[[fault]]
patch = "build/g1200/faults/held_peak_queue_level.patch"
fails = "bench"

[[fault]]
patch = "build/g1200/faults/held_peak_late_snapshot.patch"
fails = "bench"

[[fault]]
patch = "build/g1200/faults/held_peak_restart_zero.patch"
fails = "bench"

[[fault]]
patch = "build/g1200/faults/held_peak_snapshot_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "build/g1200/faults/held_peak_live_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "build/g1200/faults/held_count_without_entries.patch"
fails = "bench"

[[fault]]
patch = "build/g1200/faults/held_count_without_update.patch"
fails = "bench"

[[fault]]
patch = "build/g1200/faults/held_peak_late_compare.patch"
fails = "bench"

[[fault]]
patch = "build/g1200/faults/broadcast_one_tile.patch"
fails = "bench"
