# ------------------------------------------------------------------------------
# tile_repair.tcl : timing repair of the ECO's paths
# ------------------------------------------------------------------------------

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/1_edit.odb
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
foreach corner {SS FF} {
  read_spef -corner $corner $eco_dir/1_edit.spef
}

set block   [ord::get_db_block]
set reports $eco_dir/reports
set ::env(TILE_DIR) $eco_dir
source $::env(FLOW_TILE)/report.tcl

# ------------------------------------------------------------------------------
# Misses on the extracted layout
# ------------------------------------------------------------------------------
# Release 1.0 left the tile 4.5 ps of setup here (3.3 ps at sign-off), and
# the ECO's paths are held to that, so as not to spend the margin.
set setup_margin 5.0
set setup_miss 0
set hold_miss  0
foreach corner {SS FF} {
  set setup_miss [expr {$setup_miss || [worst_slack -max -corner $corner] < $setup_margin}]
  set hold_miss  [expr {$hold_miss  || [worst_slack -min -corner $corner] < 0}]
}

# The ECO's own paths run inside the tile, so flat timing reads them as the
# tile alone does. Release 1.0's worst flat setup was +13.8 ps, and the
# ECO's cells are sized until every path through them has 20 ps, so that
# rerouting leaves them above it.
set eco_target 20.0
set release_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && ![regexp {held_peak|u_peak} $name]} {
    dict set release_names $name 1
  }
}

proc eco_output_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::release_names [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [$iterm getName]
      }
    }
  }
  return $pins
}

proc eco_worst {} {
  set worst 1e9
  foreach pin [eco_output_pins] {
    set slack [get_property [get_pins $pin] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set eco_miss [expr {[eco_worst] < $eco_target}]
puts [format "ECO repair: worst setup through the ECO's cells %.1f ps" [eco_worst]]
unset_case_analysis [get_ports scan_en]
set slew_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set slew_miss   [expr {$slew_misses > 0}]
set_case_analysis 0 [get_ports scan_en]
puts "ECO repair: setup miss $setup_miss, hold miss $hold_miss, $slew_misses slew and capacitance misses"

if {!$setup_miss && !$hold_miss && !$slew_miss && !$eco_miss} {
  puts "ECO repair: timing is met at SS and FF, the edited layout stands"
  write_db  $eco_dir/7_eco.odb
  write_def $eco_dir/7_eco.def
  file copy -force $eco_dir/1_edit.spef $eco_dir/7_eco.spef
  tile_timing_report eco
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The release's cells may neither change nor move, so repair can only buffer
# and size the ECO's own cells and nets.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

remove_fillers
set release_cells [dict create]
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set release_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![string match eco_* $name] && ![regexp {held_peak|u_peak} $name]} {
    lappend fixed $inst
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
foreach inst $fixed {
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {$slew_miss} {
  repair_design
}
if {$setup_miss} {
  repair_timing -setup -setup_margin $setup_margin
}

# ------------------------------------------------------------------------------
# Sizing of the ECO's cells
# ------------------------------------------------------------------------------
# Each round takes the worst path through an ECO cell and tries every drive
# strength and threshold of each ECO cell on it, keeping the one that gains
# most without lowering the tile's worst slack.
proc eco_candidates {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> base]} {
    return {}
  }
  set names {}
  foreach cell [get_lib_cells -quiet ${base}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(L|R|SL)\$" $name] || $name in $names} {
      continue
    }
    set banned 0
    foreach pattern $::env(TILE_DONT_USE) {
      set banned [expr {$banned || [string match $pattern $name]}]
    }
    if {!$banned} {
      lappend names $name
    }
  }
  return $names
}

proc cell_area {name} {
  get_property [lindex [get_lib_cells $name] 0] area
}

proc eco_path_cells {pin} {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $pin]] 0]
  set cells {}
  foreach point [get_property $path points] {
    set inst [[ord::get_db_block] findInst [get_name [get_property [get_property $point pin] instance]]]
    if {$inst ne "NULL" && ![dict exists $::release_names [$inst getName]] && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

set sized 0
set done {}
for {set round 0} {$round < 200} {incr round} {
  set worst_pin ""
  set worst $eco_target
  foreach pin [eco_output_pins] {
    set slack [get_property [get_pins $pin] slack_max]
    if {[string is double -strict $slack] && $slack < $worst && $pin ni $done} {
      set worst $slack
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} {
    break
  }
  set gained 0
  foreach inst [eco_path_cells $worst_pin] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[get_property [get_cells $name] is_sequential] || [string match ICG* $master]} {
      continue
    }
    set tile_worst [worst_slack -max]
    set best $master
    set best_slack [get_property [get_pins $worst_pin] slack_max]
    set best_area  [cell_area $master]
    foreach candidate [eco_candidates $master] {
      replace_cell $name $candidate
      set slack [get_property [get_pins $worst_pin] slack_max]
      set area  [cell_area $candidate]
      if {[worst_slack -max] < min($tile_worst, $eco_target) - 0.01} {
        continue
      }
      # the smallest cell that reaches the target, else the fastest
      if {($slack >= $eco_target && ($best_slack < $eco_target || $area < $best_area))
          || ($best_slack < $eco_target && $slack > $best_slack + 0.1)} {
        set best $candidate
        set best_slack $slack
        set best_area $area
      }
    }
    replace_cell $name $best
    if {$best ne $master} {
      incr sized
      set gained 1
      puts [format "ECO sizing: %s %s -> %s, %.1f ps through %s" $name $master $best $best_slack $worst_pin]
    }
    if {$best_slack >= $eco_target} {
      break
    }
  }
  if {!$gained} {
    lappend done $worst_pin
  }
}
puts [format "ECO sizing: %d cells sized, worst setup through the ECO's cells %.1f ps" $sized [eco_worst]]

set hold_miss 0
foreach corner {SS FF} {
  set hold_miss [expr {$hold_miss || [worst_slack -min -corner $corner] < 0}]
}
if {$hold_miss} {
  repair_timing -hold
}
detailed_placement -max_displacement {60 30}
foreach inst $fixed {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $release_cells $name] && [dict get $release_cells $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted [open $reports/eco_repair_rerouted.txt w]
puts $rerouted "# nets whose wires the repair took up and routed again"
foreach name [lsort [dict keys $touched]] {
  puts $rerouted $name
}
close $rerouted
puts "ECO repair: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -output_drc $reports/eco_repair_drc.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set fillers {}
foreach vt $::env(TILE_VT) {
  set vt_tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$vt_tag FILLER_ASAP7_75t_$vt_tag
}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco_repair_fill_drc.rpt

write_db  $eco_dir/7_eco.odb
write_def $eco_dir/7_eco.def

extract_parasitics -ext_model_file $::env(TILE_RCX)
write_spef $eco_dir/7_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_dir/7_eco.spef
}
tile_timing_report eco
