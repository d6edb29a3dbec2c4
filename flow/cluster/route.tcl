# ------------------------------------------------------------------------------
# route.tcl : cluster routing, fill and extracted timing at SS and FF
# ------------------------------------------------------------------------------

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(CLUSTER_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CLUSTER_DIR)/5_cts.odb
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(CLUSTER_DONT_USE)

set reports $::env(CLUSTER_DIR)/reports
source [file dirname [info script]]/report.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# M1 holds the cells' pins and rails, so signals start on M2. The tiles'
# abstracts block M1 to M6, so over a tile only M7 is open. A quarter of M2 to
# M4 is held back, as in the tile. With a quarter held back above too, the
# only overflow (44 tracks) lay in the gcells of pins: the tiles' M5 pins at
# the SRAM rows' ends and the cluster's M7 pins at the north and south edges.
# Those layers lose a tenth only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# The 32 tracks of overflow that remain lie in pin gcells alone: the die-edge
# M7 pins over the tiles, where no layer runs across, and the tiles' M5 pins
# beside the SRAM rows. Detailed routing takes them on, and its DRC count
# decides; the overflow stays an open item of the floorplan.
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose -allow_congestion

# ------------------------------------------------------------------------------
# No repair on the global routes
# ------------------------------------------------------------------------------
# On the cluster's global routes the estimate read 8,983 long wires, and repair
# put in 20,334 buffers and then found setup at -974 ps, where the tree stage
# had +30 ps. Its new cells took the second global route to 93,564 tracks of
# overflow, and incremental rerouting of the same repairs gave the detailed
# router 575,205 violations. The layout is therefore routed as the tree stage
# left it, and the ECO stage repairs what extraction shows.
estimate_parasitics -global_routing
cluster_timing_report grt
report_wire_length -summary -global_route > $reports/grt_wire_length.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so this normally finds nothing. ASAP7
# has no diode cell either: a net over the limit gets metal bridges.
if {[check_antennas -report_file $reports/grt_antennas.rpt] > 0} {
  repair_antennas -jumper_only
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only: the decap cells' M1 can break spacing to wires drawn
# before them. A gap takes fillers of its neighbours' threshold, so every
# threshold's fillers are offered. Taps stay where the floorplan put them.
set fillers {}
foreach vt $::env(CLUSTER_VT) {
  set vt_tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$vt_tag FILLER_ASAP7_75t_$vt_tag
}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/fill_drc.rpt

# The router's patches go when parasitics are extracted, so the layout is
# written first.
write_db  $::env(CLUSTER_DIR)/6_route.odb
write_def $::env(CLUSTER_DIR)/6_route.def

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(CLUSTER_RCX)
write_spef $::env(CLUSTER_DIR)/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(CLUSTER_DIR)/6_route.spef
}
cluster_timing_report route
cluster_clock_report route
