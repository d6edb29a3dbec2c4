# ------------------------------------------------------------------------------
# utilization_channels.tcl : tile utilization and channels between tiles
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block [check_read_layout [check_setting CHECK_LAYOUT]]
set dbu   [$block getDbUnitsPerMicron]
set level [check_setting CHECK_LEVEL]

# ------------------------------------------------------------------------------
# Tile utilization
# ------------------------------------------------------------------------------
# Cells, taps and macros over the core, with fillers and decaps left out. The
# figure is the specification's 68%, held to the precision in which it is
# stated.
if {$level eq "tile"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [check_area $master]}]
  }
  if {$core_area <= 0 || $used <= 0} {
    error "[$block getName]: empty core or no cells"
  }
  set target    [check_setting CHECK_UTIL_TARGET 68]
  set tolerance [check_setting CHECK_UTIL_TOLERANCE 0.5]
  set share     [expr {100.0 * $used / $core_area}]
  puts [format "note: %s: %.1f um2 of %.1f um2 core" [$block getName] $used $core_area]
  check_result tile_utilization_pct $share $target+-$tolerance [expr {abs($share - $target) <= $tolerance}]
  check_finish
}

if {$level ne "cluster"} {
  error "CHECK_LEVEL must be tile or cluster, not $level"
}

# ------------------------------------------------------------------------------
# Channels between tiles
# ------------------------------------------------------------------------------
# A channel is the gap between a tile and its nearest neighbour to the east in
# the same row. The spine between the rows is no channel.
set tile_master [check_setting CHECK_TILE_MASTER gpc_tile]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set box [$inst getBBox]
    lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $tiles] < 2} {
  error "[$block getName]: [llength $tiles] instances of $tile_master"
}

set widest 0.0
set channels 0
foreach tile $tiles {
  lassign $tile name x0 y0 x1 y1
  set nearest {}
  foreach other $tiles {
    lassign $other other_name u0 v0 u1 v1
    if {$other_name eq $name || $u0 < $x1 || $v1 <= $y0 || $v0 >= $y1} {
      continue
    }
    if {$nearest eq "" || $u0 < [lindex $nearest 1]} {
      set nearest [list $other_name $u0]
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set gap [expr {double([lindex $nearest 1] - $x1) / $dbu}]
  puts [format "note: channel %s to %s %.3f um" $name [lindex $nearest 0] $gap]
  set widest [expr {max($widest, $gap)}]
  incr channels
}
if {!$channels} {
  error "[$block getName]: no two tiles share a row"
}

set limit [check_setting CHECK_CHANNEL_LIMIT 10]
check_result channel_width_um $widest <=$limit [expr {$widest <= $limit}]
check_finish
