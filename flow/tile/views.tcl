# ------------------------------------------------------------------------------
# views.tcl : abstract, timing views and netlist of the tile
# ------------------------------------------------------------------------------
# TILE_VIEW_SESSION is abstract (LEF and netlist), a corner (SS, TT, FF) for
# its Liberty view, or a mode (func, shift) for its constraints. Every Liberty
# view comes from a session with only its own corner loaded, since with several
# loaded the fast view takes the slow clock-to-output.

set stage   $::env(TILE_VIEW_STAGE)
set session $::env(TILE_VIEW_SESSION)
set views   $::env(TILE_VIEWS)
set top     $::env(TILE_TOP)
file mkdir $views

set corner none
if {$session in {SS TT FF}} {
  set corner $session
  foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty $lib
  }
} elseif {$session in {func shift}} {
  define_corners SS TT FF
  foreach each {SS TT FF} {
    foreach lib $::env(TILE_LIBS_$each) {
      read_liberty -corner $each $lib
    }
  }
} elseif {$session ne "abstract"} {
  error "views.tcl: unknown session $session"
}
read_db $::env(TILE_DIR)/$stage.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
# Every layer from M1 to M6 is blocked over the whole tile, so the cluster
# routes across it on M7 alone.
if {$session eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  set lef [open $views/$top.lef]
  set text [read $lef]
  close $lef
  regexp {OBS(.*?)END} $text -> obstructions
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![regexp "LAYER $layer ;" $obstructions]} {
      error "views.tcl: the abstract leaves $layer open over the tile"
    }
  }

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

# The tree is built once the clock port drives buffers alone.
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
      && [[$iterm getMTerm] getName] eq "CLK"} {
    set ::clock_tree_built 0
  }
}
set spef $::env(TILE_DIR)/$stage.spef

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------
# The port budgets take a reference register near the mean clock arrival, and
# with every corner loaded it is the one that holds at all three. Parasitics
# come first, so that the arrivals are those of the routed tree.
if {$session in {func shift}} {
  if {[file exists $spef]} {
    foreach each {SS TT FF} {
      read_spef -corner $each $spef
    }
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  set ::env(SDC_DRIVERS) 1
  set SIGNOFF_MODE $session
  read_sdc $::env(TILE_SDC)

  # The driving cells name no library, so the file serves at every corner.
  set written $views/${top}_$session.sdc
  write_sdc $written
  set file [open $written]
  set text [read $file]
  close $file
  set text [regsub -all -- {-library \S+ } $text ""]
  set file [open $written w]
  puts $file "# ${top}_$session.sdc : $top constraints in mode $session"
  puts $file "# Written on the $stage layout from $::env(TILE_SDC). Units are ps and fF."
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
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics are the stage's own extraction where it wrote one.
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The cluster hangs its SRAM clocks on a tap timed against the mean arrival at
# the tile's flops, and holds its port budgets to the mean over every flop,
# tiles included, which the timing views can't tell. The SS session starts
# the file and the later corners add to it.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_clock_gate]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set clock_file [open $views/${top}_clock.txt [expr {$corner eq "SS" ? "w" : "a"}]]
if {$corner eq "SS"} {
  puts $clock_file [format "%-26s %d" flops [llength $arrivals]]
}
puts $clock_file [format "%-26s %.1f" mean_flop_arrival_${corner}_ps \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $clock_file [format "%-26s %.1f" latest_flop_arrival_${corner}_ps [tcl::mathfunc::max {*}$arrivals]]
close $clock_file

puts [format "View %s at %s from %s: tree %d, setup WNS %.1f ps, hold WNS %.1f ps" \
  $top $corner $stage $::clock_tree_built [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
