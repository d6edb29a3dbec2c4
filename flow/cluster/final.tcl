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
# Supply slivers
# ------------------------------------------------------------------------------
# An SRAM stands up to one phase step (0.432 um) further east than its access
# channel needs, and the SRAMs' grid clears only the 6 um channel. Where that
# step leaves a core M6 strap end between two SRAMs under an M7 strap, pdngen
# keeps a piece 32 nm long with a via array on it, under the deck's 44 nm
# minimum length (run S9: 12 markers of M6.W.5 at x = 337.17 um). Such a piece
# joins nothing but the M7 strap above it, so pieces of M5 to M7 shorter than
# twice their layer's width go, with the vias on them.
set block [ord::get_db_block]
set slivers 0
foreach net_name {VDD VSS} {
  set pieces {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias $box
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M5 M6 M7}} {
        continue
      }
      set length [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box getDX] : [$box getDY]}]
      if {$length < 2 * [$layer getWidth]} {
        lappend pieces $box
      }
    }
  }
  set doomed [dict create]
  foreach piece $pieces {
    foreach via $vias {
      if {[$via xMin] < [$piece xMax] && [$via xMax] > [$piece xMin] &&
          [$via yMin] < [$piece yMax] && [$via yMax] > [$piece yMin]} {
        dict set doomed $via 1
      }
    }
    dict set doomed $piece 1
    incr slivers
  }
  foreach box [dict keys $doomed] {
    odb::dbSBox_destroy $box
  }
}
puts "Supply slivers removed: $slivers"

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
