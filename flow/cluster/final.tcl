# ------------------------------------------------------------------------------
# final.tcl : final layout, netlist and parasitics of the cluster
# ------------------------------------------------------------------------------

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(CLUSTER_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CLUSTER_DIR)/7_eco.odb
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)

source [file dirname [info script]]/report.tcl

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------
write_db  $::env(CLUSTER_DIR)/final.odb
write_def $::env(CLUSTER_DIR)/final.def

# Fillers and taps carry no signal and have no timing view, so the netlist
# leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CLUSTER_DIR)/final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(CLUSTER_RCX)
write_spef $::env(CLUSTER_DIR)/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(CLUSTER_DIR)/final.spef
}
cluster_timing_report final
cluster_clock_report final
report_wire_length -summary -detailed_route > $::env(CLUSTER_DIR)/reports/final_wire_length.rpt
