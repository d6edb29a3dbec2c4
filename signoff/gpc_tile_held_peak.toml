# ------------------------------------------------------------------------------
# gpc_tile_held_peak.toml : sign-off of the tile's held-peak ECO
# ------------------------------------------------------------------------------
include = "signoff/gpc_tile.limits.toml"
design  = "build/eco/held_peak/designs/gpc_tile.json"

[files]
synth = "build/eco/held_peak/synth/gpc_tile.v"
def   = "build/eco/held_peak/tile/final.def"
gds   = "build/eco/held_peak/tile/final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.0 layout
# ------------------------------------------------------------------------------
# The ECO starts from the routed tile of release 1.0. Its cells keep their
# places, and the abstract and the ports stay as they are. The cells under
# except are those that the ECO stage removed from the replaced read-data
# cones, as its report reports/eco_removed.txt lists them.
[frozen]
start  = "build/tile/final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]
except = [
  "_35397_", "_35398_", "_35412_", "_35416_", "_35417_", "_35418_", "_35419_",
  "_35420_", "_35421_", "_35422_", "_35423_", "_35424_", "_35425_", "_35426_",
  "_35427_", "_35428_", "_35429_", "_35430_", "_35431_", "_35432_", "_35433_",
  "_35434_", "_35435_", "_35436_", "_35437_", "_35438_", "_35439_", "_35440_",
  "_35441_", "_35442_", "_35443_", "_35444_", "_35445_", "_35446_", "_35447_",
  "_35448_", "_35449_", "_35450_", "_35451_", "_35452_", "_35453_", "_35454_",
  "_35455_", "_35456_", "_35466_", "_35467_", "_35468_", "_35469_", "_35470_",
  "_35471_", "_35472_", "_35473_", "_35474_", "_35475_", "_35476_", "_35477_",
  "_35478_", "_35479_", "_35480_", "_35481_", "_35482_", "_35483_", "_35484_",
  "_35485_", "_35486_", "_35487_", "_35488_", "_35489_", "_35490_", "_35491_",
  "_35492_", "_35493_", "_35494_", "_35495_", "_35496_", "_35497_", "_35498_",
  "_35499_", "_35500_", "_35501_", "_35502_", "_35503_", "_35504_", "_35505_",
  "_35506_", "_35507_", "_35508_", "_35509_", "_35510_", "_35511_", "_35512_",
  "_35513_", "_35514_", "_35515_", "_35516_", "_35517_", "_35518_", "_35519_",
  "_35520_", "_35521_", "_35522_", "_35523_", "_35524_", "_35525_", "_35526_",
  "_35527_", "_35528_", "_35529_", "_35530_", "_35531_", "_35532_", "_35533_",
  "_35534_", "_35535_", "_35536_", "_35556_", "_35557_", "_35558_", "_35561_",
  "_35562_", "_35563_", "_35564_", "_35565_", "_35566_", "_35567_", "remap3449",
  "remap3450"
]
reason = "cells of the release 1.0 read-data cones that the copied cones replace"

[[goal]]
figure = "cells_added"
max    = 340

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 127

[[goal]]
figure = "nets_rerouted"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gpc_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gpc_tile.sdc"]

# ------------------------------------------------------------------------------
# Port budgets of the tile, derived in the specification (tile port budgets)
# ------------------------------------------------------------------------------
# The SRAM read data and the SRAM-side outputs carry the early SRAM clock;
# every other port leaves the top three quarters of the period.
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
input_ns  = [0.0, 0.6817]
output_ns = [0.0, 0.6817]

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
  "build/eco/held_peak/src/rtl/gpc_vs_ram.sv",
  "build/eco/held_peak/src/rtl/gpc_mq_ram.sv",
  "build/eco/held_peak/src/rtl/gpc_reset_ctrl.sv",
  "build/eco/held_peak/src/rtl/gpc_ring_stop.sv",
  "build/eco/held_peak/src/rtl/gpc_link.sv",
  "build/eco/held_peak/src/rtl/gpc_reg_block.sv",
  "build/eco/held_peak/src/rtl/gpc_cluster.sv",
  "build/eco/held_peak/src/model/gpc_ref_model.sv",
  "build/eco/held_peak/src/tb/gpc_asm_pkg.sv",
  "build/eco/held_peak/src/tb/gpc_ring_agent.sv",
  "build/eco/held_peak/src/tb/gpc_link_agent.sv",
  "build/eco/held_peak/src/tb/gpc_reg_agent.sv",
  "build/eco/held_peak/src/tb/gpc_cluster_tb.sv",
  "build/eco/held_peak/src/tb/gpc_gate_monitor.sv"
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
# alone.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ------------------------------------------------------------------------------
# Planted faults of the held-peak logic
# ------------------------------------------------------------------------------
# Each patch applies to the patched copy of the sources and must fail the
# bench.
[[fault]]
patch = "eco/held_peak/faults/held_peak_no_restart.patch"
fails = "bench"

[[fault]]
patch = "eco/held_peak/faults/held_peak_queue_level.patch"
fails = "bench"

[[fault]]
patch = "eco/held_peak/faults/held_peak_late_snapshot.patch"
fails = "bench"

[[fault]]
patch = "eco/held_peak/faults/held_peak_restart_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/held_peak/faults/held_peak_snapshot_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/held_peak/faults/held_peak_live_kept_in_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/held_peak/faults/held_count_without_entries.patch"
fails = "bench"

[[fault]]
patch = "eco/held_peak/faults/held_count_without_update.patch"
fails = "bench"

[[fault]]
patch = "eco/held_peak/faults/held_peak_late_compare.patch"
fails = "bench"

[[fault]]
patch = "eco/held_peak/faults/broadcast_one_tile.patch"
fails = "bench"
