# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------
# CHECK_DB names the database and CHECK_LEVEL the level (tile or cluster). Every
# failed rule is printed, and the run ends with exit code 1. With CHECK_STAGE
# set to tree, the database is the one after the clock tree, where the chains
# have been stitched again by clock leaf; its utilization holds the tree and
# hold buffers, so that rule is judged on the placed database alone.

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# pins: port pattern and edge, first match wins; macros: master pattern and the
# orientations allowed in the north and south halves.
set targets {
  tile {
    utilization_pct 68
    top_layer       M6
    supply_layer    M6
    chains          4
    balanced        1
    chain_reach     10
    clock_edge      bottom
    pins            {clk bottom * bottom}
    macros          {}
  }
  cluster {
    utilization_pct 100
    top_layer       M7
    supply_layer    M9
    chains          35
    balanced        0
    chain_reach     {}
    clock_edge      top
    pins            {ring_in_* left ring_out_* right clk top rst_n top fabric_rst_n top
                     cluster_id* top net_* top reg_* bottom scan_* bottom}
    macros          {gpc_tile {R0 MX} fakeram_* {R0 MX} fakeregfile_* {R0 MX}}
  }
}

set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  error "check_floorplan.tcl: unknown level $level"
}
set target [dict get $targets $level]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc rule {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100 * $area / (double([$core dx]) * [$core dy])}]
rule placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage eq "placed"} {
  rule utilization [expr {$utilization <= [dict get $target utilization_pct]}] \
    [format "%.1f%% of the core, at most %d%%" $utilization [dict get $target utilization_pct]]
} elseif {$stage eq "tree"} {
  puts [format "note  %-22s %.1f%% of the core after the tree, judged on the placed database" utilization $utilization]
} else {
  error "check_floorplan.tcl: unknown stage $stage"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# No standard cell may leave the core or touch a macro, its halo or a hard
# placement blockage. A soft blockage only keeps global placement out, and
# legalization and repair may put cells there, so it is no keep-out.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lappend keepouts [list [$inst getName] \
      [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
      [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set outside 0
set inside  0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
    set example [$inst getName]
  }
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr inside
      set example "[$inst getName] in $name"
    }
  }
}
rule core [expr {$outside == 0}] "$outside cells outside the core $example"
rule keepouts [expr {$inside == 0}] "$inside cells in [llength $keepouts] keep-outs $example"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc edge_of {box} {
  set die $::die
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set wrong {}
set high  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern edge} [dict get $target pins] {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[edge_of $box] ne $want} {
        lappend wrong "$name on [edge_of $box]"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend wrong "$name unplaced"
  }
}
rule pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced [lrange $wrong 0 4]"
rule pin_layers [expr {![llength $high]}] "[llength $high] above [dict get $target top_layer] [lrange $high 0 4]"

# clock pin at the middle of its edge, within two microns
set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]
rule clock_pin [expr {[edge_of $box] eq [dict get $target clock_edge] && $offset <= 2 * $dbu}] \
  "[edge_of $box] edge, [microns $offset] um from its middle"

# ------------------------------------------------------------------------------
# Routing and supply layers
# ------------------------------------------------------------------------------
set level_set [$block getMaxRoutingLayer]
rule routing_layers [expr {$level_set > 0 && $level_set <= $top_level}] \
  "signal routing up to level $level_set, at most [dict get $target top_layer] (level $top_level)"

set supply_layer [dict get $target supply_layer]
set stray {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend stray "$net has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend stray "$net on [[$box getTechLayer] getName]"
      }
    }
  }
}
rule supply_pins [expr {![llength $stray]}] "on $supply_layer only [lrange $stray 0 4]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Their pins must face the spine or the access channel: R0 in the north half,
# MX in the south half for tiles, either for the SRAMs.
set misturned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set allowed ""
  foreach {pattern orients} [dict get $target macros] {
    if {[string match $pattern [$master getName]]} {
      set allowed $orients
      break
    }
  }
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set north [expr {([$box yMin] + [$box yMax]) / 2.0 > ([$die yMin] + [$die yMax]) / 2.0}]
  if {[$master getName] eq "gpc_tile"} {
    set allowed [lindex $allowed [expr {$north ? 0 : 1}]]
  }
  if {$orient ni $allowed} {
    lappend misturned "[$inst getName] $orient"
  }
}
rule macros [expr {![llength $misturned]}] "[llength $misturned] in a wrong orientation [lrange $misturned 0 4]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A chain is followed from scan_in, through SI to QN of each scan flop and the
# scan ports of hardened blocks, to a scan_out port.
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict set flops [$inst getName] 0
  } elseif {[string match DFF* $name]} {
    lappend plain [$inst getName]
  }
}
rule scan_flops [expr {![llength $plain]}] "[dict size $flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"

# the chain stages that a net reaches, through buffers and inverters that lead
# on, which repair may put on a net that SI shares
proc next_step {net} {
  set steps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend steps [list flop $inst [[$inst findITerm QN] getNet]]
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
      lappend steps [list block $inst [[$inst findITerm "scan_out\[$bit\]"] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend steps {*}[next_step [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend steps [list port $bterm NULL]
    }
  }
  return $steps
}

# distance in microns from a flop to the edge that holds a port's pin, since
# the scan pins share one edge with the other pins and a chain's ends are
# held to that edge rather than to its own pin
proc pin_distance {inst port} {
  set box [$inst getBBox]
  set pin [lindex [[lindex [[$::block findBTerm $port] getBPins] 0] getBoxes] 0]
  if {[edge_of $pin] in {bottom top}} {
    set distance [expr {abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax])) / 2.0}]
  } else {
    set distance [expr {abs(([$box xMin] + [$box xMax]) - ([$pin xMin] + [$pin xMax])) / 2.0}]
  }
  return [expr {$distance / $::dbu}]
}

set lengths {}
set broken {}
set reach {}
set chains [dict get $target chains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set first ""
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set steps [next_step $net]
    if {[llength $steps] != 1} {
      lappend broken "chain $chain forks or stops at [$net getName] ([llength $steps] ways)"
      break
    }
    lassign [lindex $steps 0] kind object net
    switch $kind {
      flop {
        dict incr flops [$object getName]
        if {$length == 0} {
          set first $object
        }
        set last [$object getName]
        set last_flop $object
        incr length
      }
      block {
        set last ""
        incr length 1000000
      }
      port {
        set end [$object getName]
      }
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at $end"
  }
  if {[string match {*stage\[0\]*} [string map {\\ {}} $last]]} {
    lappend broken "chain $chain ends on the first synchronizer stage $last"
  }
  if {$first ne "" && $length < 1000000} {
    lappend reach [pin_distance $first "scan_in\[$chain\]"] [pin_distance $last_flop "scan_out\[$chain\]"]
  }
  lappend lengths $length
}

set missing 0
set twice 0
dict for {name seen} $flops {
  if {$seen == 0} {
    incr missing
  } elseif {$seen > 1} {
    incr twice
  }
}
rule chains [expr {![llength $broken] && $missing == 0 && $twice == 0}] \
  "[llength $lengths] of $chains traced, $missing flops in none, $twice in two [lrange $broken 0 2]"
if {[dict get $target chain_reach] eq ""} {
  puts "note  chain_ends             not held: the top's chains gather its flops from the whole die"
} elseif {[llength $reach]} {
  set farthest [tcl::mathfunc::max {*}$reach]
  rule chain_ends [expr {$farthest <= [dict get $target chain_reach]}] \
    [format "first and last flops at most %.1f um from the scan pins' edge, limit %d um" $farthest [dict get $target chain_reach]]
} else {
  rule chain_ends 0 "no chain of flops traced"
}
if {[dict get $target balanced] && [llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  rule chain_lengths [expr {$spread <= 1}] "lengths $lengths"
}

if {$failures} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
