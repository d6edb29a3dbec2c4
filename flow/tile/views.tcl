# ------------------------------------------------------------------------------
# views.tcl : abstract, timing views and netlist of the tile
# ------------------------------------------------------------------------------
# Run once with TILE_VIEW_CORNER=none for the abstract and the netlist, and
# once for each corner (SS, TT, FF) for its Liberty view. Every Liberty view
# comes from a session with only its own corner loaded, since with several
# loaded the fast view takes the slow clock-to-output.

set stage  $::env(TILE_VIEW_STAGE)
set corner $::env(TILE_VIEW_CORNER)
set views  $::env(TILE_VIEWS)
set top    $::env(TILE_TOP)
file mkdir $views

if {$corner ne "none"} {
  foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty $lib
  }
}
read_db $::env(TILE_DIR)/$stage.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
# Every layer from M1 to M6 is blocked over the whole tile, so the cluster
# routes across it on M7 alone.
if {$corner eq "none"} {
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

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# The SDC is read without its driving cells (SDC_DRIVERS=0), because the model
# would count the clock port's driver into every arc.
set ::env(SDC_DRIVERS) 0
set SIGNOFF_MODE func

# The tree is built once the clock port drives buffers alone.
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
      && [[$iterm getMTerm] getName] eq "CLK"} {
    set ::clock_tree_built 0
  }
}
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics are the stage's own extraction where it wrote one.
set spef $::env(TILE_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The cluster hangs its SRAM clocks on a tap timed against the mean arrival at
# the tile's flops, which the slow view alone can't tell.
if {$corner eq "SS"} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_clock_gate]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set clock_file [open $views/${top}_clock.txt w]
  puts $clock_file [format "%-26s %d" flops [llength $arrivals]]
  puts $clock_file [format "%-26s %.1f" mean_flop_arrival_SS_ps \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $clock_file [format "%-26s %.1f" latest_flop_arrival_SS_ps [tcl::mathfunc::max {*}$arrivals]]
  close $clock_file
}

puts [format "View %s at %s from %s: tree %d, setup WNS %.1f ps, hold WNS %.1f ps" \
  $top $corner $stage $::clock_tree_built [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
