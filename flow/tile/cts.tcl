# ------------------------------------------------------------------------------
# cts.tcl : tile clock tree, then setup and hold repair
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup binds at SS and hold at FF, so both are loaded and repaired together.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TILE_DIR)/4_place.odb
set SIGNOFF_MODE func
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(TILE_DIR)/reports
source [file dirname [info script]]/report.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The platform prices clock wire at 51 ohm/um, an average over the low layers.
# The trunk runs on M5 (19 ohm/um), so the tree is built for M5.
set_wire_rc -clock -layer M5

# The gates sit at the top of their groups' trees, so the tree from the pin
# reaches the gates and the few free flops, and each gate drives a small tree
# of its own. Buffers come from the flops' threshold. Sign-off holds clock
# pins to 60 ps at TT, and the tree is held to that at SS. The tile takes 25 ps
# of the cluster's 80 ps skew budget.
set vt_tag [dict get {LVT L RVT R SLVT SL} [lindex $::env(TILE_VT) 0]]
set tree_buffers [lmap size {4f 6f 8 12 16f} {format BUFx%s_ASAP7_75t_%s $size $vt_tag}]
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf [lindex $tree_buffers end] \
  -max_skew 25 \
  -max_sink_slew 60
tile_clock_report cts_tree

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------
set restitch_chains {0 1 2 3}
set restitch_report $::env(TILE_DIR)/reports/scan_chains.txt
source [file dirname [info script]]/../scan_restitch.tcl

# ------------------------------------------------------------------------------
# Port budgets on the tree
# ------------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the flops, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Flat timing across the cluster reads hold inside the tile 4 to 6 ps worse
# than the tile alone, so hold is repaired with that much in hand.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
tile_timing_report cts
tile_clock_report cts

write_db  $::env(TILE_DIR)/5_cts.odb
write_def $::env(TILE_DIR)/5_cts.def
