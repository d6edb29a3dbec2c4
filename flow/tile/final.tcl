# ------------------------------------------------------------------------------
# final.tcl : final layout, netlist and parasitics of the tile
# ------------------------------------------------------------------------------

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TILE_DIR)/7_eco.odb
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

source [file dirname [info script]]/report.tcl

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------
write_db  $::env(TILE_DIR)/final.odb
write_def $::env(TILE_DIR)/final.def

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
write_verilog -remove_cells $physical $::env(TILE_DIR)/final.v

# ------------------------------------------------------------------------------
# Parasitics and timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(TILE_RCX)
write_spef $::env(TILE_DIR)/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TILE_DIR)/final.spef
}
tile_timing_report final
tile_clock_report final
report_wire_length -summary -detailed_route > $::env(TILE_DIR)/reports/final_wire_length.rpt
