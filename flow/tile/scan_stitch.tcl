# ------------------------------------------------------------------------------
# scan_stitch.tcl : four scan chains stitched by location
# ------------------------------------------------------------------------------
# Sourced by place.tcl after the first global placement. The flops are cut into
# four columns of equal count, one chain each. A chain climbs the west half of
# its column and comes down the east half, in strips that alternate direction,
# so it starts and ends near the south edge where scan_in and scan_out are.
# SDFH has only QN, so every stage inverts the shifted data.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 4
set strip  [expr {int(2.16 * $dbu)}]

# ------------------------------------------------------------------------------
# Scan flops by place
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chains} {
  error "scan_stitch.tcl: only [llength $flops] scan flops"
}

# serpentine through a set of flops, upward or downward
proc snake {flops strip upward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $strip}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# A synchronizer's first stage (register stage[0] of gpc_sync) must not drive
# scan_out, so it is moved off the end of its chain.
proc first_stage {flop} {
  string match {*stage\[0\]*} [string map {\\ {}} [[lindex $flop 0] getName]]
}

set sorted [lsort -integer -index 1 $flops]
set count  [llength $sorted]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half   [expr {[llength $column] / 2}]
  set order  [concat [snake [lrange $column 0 $half-1] $strip 1] \
                     [snake [lrange $column $half end] $strip 0]]
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch.tcl: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend orders $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# The net on QN, made where the flop's output was unread.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads any more goes, with the tie cells and buffers that
# only it kept.
proc sweep_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name] && ![string match BUF* $name]} {
      error "scan_stitch.tcl: [$net getName] is driven by [$inst getName] ($name), not a constant"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_constant $input
    }
  }
  odb::dbNet_destroy $net
}

set report [open $::env(TILE_DIR)/reports/scan_chains.txt w]
puts $report [format "%-6s %-6s %s" chain stage flop]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set stage 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    puts $report [format "%-6d %-6d %s" $chain $stage [$inst getName]]
    set net [output_net $inst]
    incr stage
  }

  # scan_out leaves its constant for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    sweep_constant $tied
  }
  $port connect $net
  puts "Scan chain $chain: [llength $order] flops"
}
close $report
