# ------------------------------------------------------------------------------
# views.tcl : abstract, timing views, constraints and netlist of the cluster
# ------------------------------------------------------------------------------
# CLUSTER_VIEW_SESSION is abstract (LEF and netlist), a corner (SS, TT, FF) for
# its Liberty view, or a mode (func, shift) for its constraints. Every Liberty
# view comes from a session with only its own corner loaded, since with several
# loaded the fast view takes the slow clock-to-output.

set session $::env(CLUSTER_VIEW_SESSION)
set views   $::env(CLUSTER_VIEWS)
set top     gpc_cluster
file mkdir $views

set corner none
if {$session in {SS TT FF}} {
  set corner $session
  foreach lib $::env(CLUSTER_LIBS_$corner) {
    read_liberty $lib
  }
} elseif {$session in {func shift}} {
  define_corners SS TT FF
  foreach each {SS TT FF} {
    foreach lib $::env(CLUSTER_LIBS_$each) {
      read_liberty -corner $each $lib
    }
  }
} elseif {$session ne "abstract"} {
  error "views.tcl: unknown session $session"
}
read_db $::env(CLUSTER_DIR)/final.odb

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
if {$session eq "abstract"} {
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

set ::clock_tree_built 1
set spef $::env(CLUSTER_DIR)/final.spef

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# The port budgets take a reference register near the mean clock arrival, and
# with every corner loaded it is the one that holds at all three. Parasitics
# come first, so that the arrivals are those of the routed tree.
if {$session in {func shift}} {
  foreach each {SS TT FF} {
    read_spef -corner $each $spef
  }
  set ::env(SDC_DRIVERS) 1
  set SIGNOFF_MODE $session
  read_sdc $::env(CLUSTER_SDC)

  # The driving cells name no library, so the file serves at every corner.
  set written $views/${top}_$session.sdc
  write_sdc $written
  set file [open $written]
  set text [read $file]
  close $file
  set text [regsub -all -- {-library \S+ } $text ""]
  set file [open $written w]
  puts $file "# ${top}_$session.sdc : $top constraints in mode $session"
  puts $file "# Written on the final layout from $::env(CLUSTER_SDC). Units are ps and fF."
  puts -nonewline $file $text
  close $file
  exit
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# The SDC is read without its driving cells (SDC_DRIVERS=0), because the model
# would count the clock port's driver into every arc.
set ::env(SDC_DRIVERS) 0
set SIGNOFF_MODE func
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef

puts [format "View %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" \
  $top $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
