# ------------------------------------------------------------------------------
# views.tcl : abstract, timing views and netlist of the cluster
# ------------------------------------------------------------------------------
# Run once with CLUSTER_VIEW_CORNER=none for the abstract and the netlist, and
# once for each corner (SS, TT, FF) for its Liberty view. Every Liberty view
# comes from a session with only its own corner loaded, since with several
# loaded the fast view takes the slow clock-to-output.

set corner $::env(CLUSTER_VIEW_CORNER)
set views  $::env(CLUSTER_VIEWS)
set top    gpc_cluster
file mkdir $views

if {$corner ne "none"} {
  foreach lib $::env(CLUSTER_LIBS_$corner) {
    read_liberty $lib
  }
}
read_db $::env(CLUSTER_DIR)/final.odb

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  # Fillers and taps carry no signal and have no timing view.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v
  exit
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# The SDC is read without its driving cells (SDC_DRIVERS=0), because the model
# would count the clock port's driver into every arc.
set ::env(SDC_DRIVERS) 0
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLUSTER_DIR)/final.spef

puts [format "View %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" \
  $top $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
