# ------------------------------------------------------------------------------
# tile_edit.tcl : functional ECO on the routed tile
# ------------------------------------------------------------------------------

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(TILE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START_DB)
set SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6

set db      [ord::get_db]
set block   [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
set ::env(TILE_DIR) $eco_dir
source $::env(FLOW_TILE)/report.tcl

# Names from the synthesized netlist carry plain brackets; the database
# escapes them.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "tile_edit.tcl: no cell $name in the routed tile"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "tile_edit.tcl: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Release state
# ------------------------------------------------------------------------------
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Fill goes while cells are added, and the router records the edits from here.
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
source $::env(ECO_CONES)

# The patched netlist clocks the new gates from the root gate and holds their
# test enable on the scan_en port. In the layout they take the clock leaf and
# the scan enable net of the snapshot gate beside them, and the new flops the
# scan enable of the read-data flops.
set clock_reference [find_inst "u_tile_regs.gen_snapshot[8].u_snapshot_gate.u_icg"]
set flop_reference  [find_inst "u_tile_regs.cfg_rdata[0]\$_DFF_P_"]

foreach name $eco_nets {
  odb::dbNet_create $block $name
}

proc target_net {kind master pin} {
  set block [ord::get_db_block]
  switch -- [lindex $kind 0] {
    new {
      return [$block findNet [lindex $kind 1]]
    }
    net {
      set net [$block findNet [db_name [lindex $kind 1]]]
      if {$net eq "NULL"} {
        error "tile_edit.tcl: no net [lindex $kind 1] in the routed tile"
      }
      return $net
    }
    register {
      set source [find_inst [lindex $kind 1]]
      if {[string match ICG* [[$source getMaster] getName]]} {
        if {![string match ICG* $master] || $pin ne "CLK"} {
          error "tile_edit.tcl: gated clock on $master/$pin"
        }
        return [pin_net $::clock_reference CLK]
      }
      return [pin_net $source [lindex $kind 2]]
    }
    port {
      if {[lindex $kind 1] ne "scan_en"} {
        error "tile_edit.tcl: cone reaches port [lindex $kind 1]"
      }
      return [pin_net $::clock_reference SE]
    }
  }
  error "tile_edit.tcl: unknown connection $kind"
}

# New flops become their scan twins, as the rest of the tile's flops are.
# Synthesis gives each new clock gate the smallest cell, whose output slew
# over nine flops broke the 60 ps clock-pin limit at TT (65 ps), so the gates
# take the four-times cell.
set gate_master ICGx4DC_ASAP7_75t_L
set added {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set scan_master [regsub {^DFF([HL])QN(x[0-9]+_)} $master {SDF\1\2}]
  if {[string match ICG* $master]} {
    set scan_master $gate_master
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "tile_edit.tcl: cell $name ($scan_master) not made"
  }
  foreach connection $pins {
    lassign $connection pin kind
    [$inst findITerm $pin] connect [target_net $kind $master $pin]
  }
  if {[string match SDF* $scan_master]} {
    [$inst findITerm SE] connect [pin_net $flop_reference SE]
    lappend new_flops $inst
  }
  lappend added $inst
}
puts "ECO: [llength $added] cells added, [llength $new_flops] of them scan flops"

# changed registers take their new next state
set old_inputs {}
foreach change $eco_reconnect {
  lassign $change name pin kind
  set inst  [find_inst $name]
  set iterm [$inst findITerm $pin]
  lappend old_inputs [$iterm getNet]
  $iterm disconnect
  $iterm connect [target_net $kind [[$inst getMaster] getName] $pin]
}

# ------------------------------------------------------------------------------
# Replaced cells
# ------------------------------------------------------------------------------
# Walking back from the old next-state nets, a logic cell whose outputs no
# longer reach any pin is removed, and so are its nets.
proc unloaded {net} {
  expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1}
}

set removed {}
set stack [lmap net $old_inputs {$net getName}]
while {[llength $stack]} {
  set net [$block findNet [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || ![unloaded $net]} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG)} $master]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend stack {*}$inputs
}
set removed_file [open $reports/eco_removed.txt w]
puts $removed_file "# cells of the replaced cones, left without a load by the ECO"
foreach cell [lsort -index 0 $removed] {
  puts $removed_file [join $cell "  "]
}
close $removed_file
puts "ECO: [llength $removed] cells removed"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# New cells start at the mean place of the cells that they connect, and take
# free sites there. The release's cells are locked meanwhile.
set dbu [$block getDbUnitsPerMicron]
set placed [dict create]
foreach pass {1 2 3 4} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
          || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "tile_edit.tcl: no place found for [$inst getName]"
  }
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 30}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each new flop joins the shortest chain ahead of that chain's nearest flop,
# never ahead of the first, so the chain ends stay where they are.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} $name]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [next_flop $net]
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

set chains {0 1 2 3}
set lengths [dict create]
foreach chain $chains {
  dict set lengths $chain [llength [chain_flops $chain]]
}
puts "ECO: chain lengths before [dict values $lengths]"

foreach flop $new_flops {
  set chain [lindex [lsort -stride 2 -index 1 -integer $lengths] 0]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach member [lrange [chain_flops $chain] 1 end] {
    lassign [$member getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  set si [$best findITerm SI]
  set previous [$si getNet]
  $si disconnect
  [$flop findITerm SI] connect $previous
  $si connect [[$flop findITerm QN] getNet]
  dict incr lengths $chain
  puts "ECO: [$flop getName] joins chain $chain ahead of [$best getName],\
        [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-6s %s" chain stage flop]
foreach chain $chains {
  set stage 0
  foreach flop [chain_flops $chain] {
    puts $chain_report [format "%-6d %-6d %s" $chain $stage [$flop getName]]
    incr stage
  }
  puts "ECO: chain $chain has $stage flops"
}
close $chain_report

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Nets of new or moved cells and nets whose pins changed lose their wires and
# are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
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
set rerouted [open $reports/eco_rerouted.txt w]
puts $rerouted "# nets whose wires the ECO took up and routed again"
foreach name [lsort [dict keys $touched]] {
  puts $rerouted $name
}
close $rerouted
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -output_drc $reports/eco_edit_drc.rpt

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
detailed_route -check_only -output_drc $reports/eco_edit_fill_drc.rpt

write_db  $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def

extract_parasitics -ext_model_file $::env(TILE_RCX)
write_spef $eco_dir/1_edit.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_dir/1_edit.spef
}
tile_timing_report edit
