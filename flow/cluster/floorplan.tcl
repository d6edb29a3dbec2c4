# ------------------------------------------------------------------------------
# floorplan.tcl : cluster outline, tiles, SRAMs, regions and pins
# ------------------------------------------------------------------------------

foreach lef $::env(CLUSTER_LEFS) {
  read_lef $lef
}
foreach lef $::env(CLUSTER_MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(CLUSTER_NETLIST)
link_design gpc_cluster

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set tile [$db findMaster gpc_tile]
if {$tile eq "NULL"} {
  error "floorplan.tcl: no LEF for gpc_tile"
}
set tile_width  [$tile getWidth]
set tile_height [$tile getHeight]

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set m5_pitch    [[$tech findLayer M5] getPitch]

# The tile pitch is a multiple of both the site and the M5 track pitch, so the
# pins of every column fall on tracks and rows as they do in the first.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set step [expr {$site_width * $m5_pitch / [gcd $site_width $m5_pitch]}]

set channel_limit [to_dbu 10.0]
set tile_pitch    [expr {($tile_width + $channel_limit) / $step * $step}]
set channel       [expr {$tile_pitch - $tile_width}]
if {$channel <= 0} {
  error "floorplan.tcl: no channel fits between tiles"
}

set die_width  [expr {3 * $tile_pitch + $tile_width}]
if {$die_width % 2} {
  error "floorplan.tcl: die width [um $die_width] um is odd in database units"
}
set die_height [expr {$die_width / 2}]
set spine      [expr {$die_height - 2 * $tile_height}]

# The spine holds a row of SRAMs beside each tile row and a band between them.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "gpc_tile"} {
    lappend srams $inst
  }
}
set sram_height 0
foreach inst $srams {
  set sram_height [expr {max($sram_height, [[$inst getMaster] getHeight])}]
}
# Each SRAM row stands four rows back from its tile's pin edge. Against the
# edge, the SRAMs' own M5 straps ran up to the tile pins over them, which could
# then leave the tile only by a via into its M6 blockage, or by an M6 track
# 2 nm from its edge: about 500 M5 and M6 violations at those pins in run C7.
# In the gap each pin steps aside on M6 to a free M5 track, and the SRAMs'
# grid keeps the core straps out of it (its halo in the grid script).
set escape [expr {4 * $row_height}]
set band [expr {$spine - 2 * ($sram_height + $escape)}]
if {$band < [to_dbu 10.0]} {
  error "floorplan.tcl: the spine ([um $spine] um) leaves [um $band] um between the SRAM rows"
}

# Four rows of rails between the core and the die edge keep the grid's straps
# clear of the pins.
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Cluster die %.3f x %.3f um: tiles %.3f x %.3f um, channels %.3f um, spine %.3f um, band %.3f um" \
  [um $die_width] [um $die_height] [um $tile_width] [um $tile_height] [um $channel] [um $spine] [um $band]]

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# Ring order N0 S0 N1 S1 N2 S2 N3 S3 is u_tile0 to u_tile7. North tiles stand in
# R0 with their pin edge facing south; south tiles are mirrored (MX), so the
# same edge faces north. Both rows are flush with the die edges.
set pin_sum   0
set pin_count 0
foreach mterm [$tile getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  incr pin_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  incr pin_count
}
if {$pin_count == 0 || $pin_sum / $pin_count > $tile_height / 2} {
  error "floorplan.tcl: gpc_tile must have its pins on its south edge"
}

set north_y [expr {$die_height - $tile_height}]
for {set t 0} {$t < 8} {incr t} {
  set column [expr {$t / 2}]
  set x [expr {$column * $tile_pitch}]
  if {$t % 2 == 0} {
    set y $north_y
    set orient R0
  } else {
    set y 0
    set orient MX
  }
  set inst [$block findInst u_tile$t]
  if {$inst eq "NULL"} {
    error "floorplan.tcl: no instance u_tile$t"
  }
  # The tiles reach past the core to the die edge, where place_macro refuses them.
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "floorplan.tcl: u_tile$t landed at ([um [$box xMin]], [um [$box yMin]])"
  }
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# Each tile's four SRAMs stand in one row directly beside it, R0 beside north
# tiles and MX beside south tiles, pins facing west. Each SRAM with its 6 um
# access channel is centred under the tile pins of its port group and the row
# is then packed apart and kept within the tile's column.
set access    [to_dbu 6.0]
set m4_pitch  [[$tech findLayer M4] getPitch]
set m4_offset [to_dbu 0.012]

proc pin_span {master prefix} {
  set low  ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {![string match ${prefix}_* [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  return [list $low $high]
}

# east edge of a master's west pin column
proc pin_column_end {master} {
  set low  ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  if {$high - $low > [to_dbu 0.1]} {
    error "floorplan.tcl: [$master getName] has signal pins beyond its west edge"
  }
  return $high
}

# lowest signal pin of a master, to put the SRAM's pins on M4 tracks
proc first_pin_y {master} {
  set lowest ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$lowest eq "" || $centre < $lowest} {
      set lowest $centre
    }
  }
  return $lowest
}

# Each SRAM's west pins are reached on M4 from an M5 track in the access
# channel. Where an M5 track crossed the register files' pin column (run C17,
# the track 12 nm into it), the router dropped its V4 on the pins, and the M4
# landing reached the supply pins that start 48 nm into the macro: 2,845 M4
# spacing violations at all eight of them. With the pin column's east edge
# 6 nm west of a track, as in run C15, every pin routed clean from the track
# west of the macro. Every x is therefore on the site grid and at that phase
# to the M5 tracks, which repeats every lcm(site, M5 pitch), the tile pitch's
# step.
set m5_grid   [$block findTrackGrid [$tech findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set pin_clear [expr {$m5_pitch / 8}]
proc on_phase {x master} {
  set pin_end [pin_column_end $master]
  for {set try 0} {$try * $::site_width < $::step} {incr try} {
    if {($x + $pin_end + $::pin_clear - $::m5_origin) % $::m5_pitch == 0} {
      return $x
    }
    incr x $::site_width
  }
  error "floorplan.tcl: no site puts the pins of [$master getName] at their phase to the M5 tracks"
}

# The rows are packed first and placed once the largest shift is known: every
# column takes that shift, so that each SRAM stands at the same offset from
# its tile in every column, and (the tile pitch being a multiple of the M5
# pitch) at the same phase to the M5 tracks. When only the last column was
# shifted (by one site, to stay off the die edge), its register files' west
# pins routed clean, and those of the other three columns, one site further
# east of their tiles, left about 2,500 M4 spacing violations at those pins
# (run C7).
set rows   {}
set shift  0
for {set t 0} {$t < 8} {incr t} {
  set tile_x [expr {($t / 2) * $tile_pitch}]
  set members {}
  foreach inst $srams {
    if {![regexp "^u_(vs|mq)(\[01\])_t$t\\." [$inst getName] -> kind bank]} {
      continue
    }
    set master [$inst getMaster]
    lassign [pin_span $tile $kind$bank] low high
    if {$low eq ""} {
      error "floorplan.tcl: gpc_tile has no ${kind}${bank}_ pins"
    }
    set slot   [expr {$access + [$master getWidth]}]
    set target [expr {$tile_x + ($low + $high) / 2 - $slot / 2 + $access}]
    lappend members [list $target $inst]
  }
  if {[llength $members] != 4} {
    error "floorplan.tcl: tile $t has [llength $members] SRAMs, not 4"
  }
  set members [lsort -integer -index 0 $members]

  # pack west to east on the site grid
  set placed {}
  set next [expr {$tile_x + $access}]
  foreach member $members {
    lassign $member target inst
    set x [expr {max($target, $next)}]
    set x [expr {($x + $site_width - 1) / $site_width * $site_width}]
    set x [on_phase $x [$inst getMaster]]
    lappend placed [list $x $inst]
    set next [expr {$x + [[$inst getMaster] getWidth] + $access}]
  }
  set row_end    [expr {$next - $access}]
  set column_end [expr {min($tile_x + $tile_width, $die_width - $margin)}]
  set shift      [expr {max($shift, $row_end - $column_end)}]
  lappend rows [list $t $tile_x $placed]
}
set shift [expr {($shift + $step - 1) / $step * $step}]
puts [format "SRAM rows shifted west by %.3f um in every column" [um $shift]]

set sram_rows {}
foreach row $rows {
  lassign $row t tile_x placed
  foreach member $placed {
    lassign $member x inst
    set master [$inst getMaster]
    set x      [expr {$x - $shift}]
    set height [$master getHeight]
    set pin_y  [first_pin_y $master]
    if {$t % 2 == 0} {
      set orient R0
      set top    [expr {$north_y - $escape - $height}]
      set y      [expr {(($top + $pin_y - $m4_offset) / $m4_pitch) * $m4_pitch - $pin_y + $m4_offset}]
    } else {
      set orient MX
      set pin_y  [expr {$height - $pin_y}]
      set bottom [expr {$tile_height + $escape + $pin_y - $m4_offset}]
      set y      [expr {(($bottom + $m4_pitch - 1) / $m4_pitch) * $m4_pitch - $pin_y + $m4_offset}]
    }
    if {$x - $access < $tile_x} {
      error "floorplan.tcl: the SRAM row of tile $t does not fit its column"
    }
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    lappend sram_rows [list $t $x $y [expr {$x + [$master getWidth]}] [expr {$y + $height}]]
    puts [format "  %-22s %-20s %3s at (%8.3f, %8.3f)" [$inst getName] [$master getName] $orient [um $x] [um $y]]
  }
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Over the SRAM rows only the band between them and M6 carry signals across
# the spine, and every return bus from the four tiles of one half crosses a
# row there. The link and register block therefore stand in the open spine
# east of the middle channel, where the trunk comes down, and not in the band.
# The reset controller stands with them. Each of its groups of per-stop and
# per-tile copies is clocked through a gate that compares all eight copies
# with their source, and left to the placer the copies went to their stops,
# up to 300 um from that gate (run C18: -133 ps on the gates' enables before
# repair). A copy is read one cycle later at its stop, which a long wire
# meets.
# Each ring stop holds the rest of its column's free side, next to its tile.
# Every region is one box: the placer takes a region of several boxes as their
# bounding box.
set band_low   [expr {$tile_height + $escape + $sram_height}]
set band_high  [expr {$die_height - $tile_height - $escape - $sram_height}]
set centre_x   [expr {$die_width / 2}]
set centre_y   [expr {$die_height / 2}]

# Synthesis keeps the unit in the names of registers alone. Each unnamed
# cell joins the unit that most of its neighbours belong to, so that a unit's
# logic is fenced with its registers rather than strung out between them.
# Nets of wide fanout (clock, resets, enables) say nothing about the unit.
set owner [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_stop([0-7])\.} $name -> t]} {
    dict set owner $name stop$t
  } elseif {[regexp {^u_(link|reg|reset)\.} $name]} {
    dict set owner $name centre
  }
}
set unnamed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match u_* [$inst getName]]} {
    lappend unnamed $inst
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  set joined 0
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $owner $other_name]} {
          dict incr votes [dict get $owner $other_name]
        }
      }
    }
    if {![dict size $votes]} {
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set name [$inst getName]
    if {![dict exists $owner $name] || [dict get $owner $name] ne $best} {
      dict set owner $name $best
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
}

proc unit_cells {unit} {
  set found {}
  dict for {name owner} $::owner {
    if {$owner eq $unit} {
      lappend found [$::block findInst $name]
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc fence {name insts box} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set room [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts [format "  region %-8s %5d cells, %7.1f um2 in (%.3f, %.3f) (%.3f, %.3f) (%.0f%%)" $name [llength $insts] \
    [expr {[cell_area $insts] / $::dbu / $::dbu}] [um $x0] [um $y0] [um $x1] [um $y1] \
    [expr {100.0 * [cell_area $insts] / $room}]]
}

# free side of each column: the wider of the two beside its SRAM row
set free_sides {}
for {set t 0} {$t < 8} {incr t 2} {
  set x0 [expr {max(($t / 2) * $tile_pitch, $margin)}]
  set x1 [expr {min(($t / 2) * $tile_pitch + $tile_width, $die_width - $margin)}]
  set row_x0 $x1
  set row_x1 $x0
  foreach sram $sram_rows {
    if {[lindex $sram 0] == $t} {
      set row_x0 [expr {min($row_x0, [lindex $sram 1] - $access)}]
      set row_x1 [expr {max($row_x1, [lindex $sram 3] + $access)}]
    }
  }
  if {$row_x0 - $x0 >= $x1 - $row_x1} {
    set x1 $row_x0
  } else {
    set x0 $row_x1
  }
  if {$x1 - $x0 < [to_dbu 14.0]} {
    error "floorplan.tcl: column [expr {$t / 2}] leaves [um [expr {$x1 - $x0}]] um beside its SRAM row"
  }
  lappend free_sides [list $x0 $x1]
}

# centre: the free side nearest the middle channel, at 35% of its cells, on
# the spine's centre line
set link_cells [unit_cells centre]
set nearest ""
foreach side $free_sides {
  lassign $side x0 x1
  set distance [expr {min(abs($x0 - $centre_x), abs($x1 - $centre_x))}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $x0 $x1]
  }
}
lassign $nearest -> centre_x0 centre_x1
set centre_height [expr {round([cell_area $link_cells] / 0.5 / ($centre_x1 - $centre_x0))}]
set centre_height [expr {max($centre_height, $band_high - $band_low)}]
set centre_y0 [expr {$centre_y - $centre_height / 2}]
set centre_y1 [expr {$centre_y0 + $centre_height}]
set stop_room [to_dbu 20.0]
if {$centre_y0 - $tile_height < $stop_room || $north_y - $centre_y1 < $stop_room} {
  error "floorplan.tcl: the centre region ([um $centre_height] um high) leaves its stops under [um $stop_room] um"
}

for {set t 0} {$t < 8} {incr t} {
  lassign [lindex $free_sides [expr {$t / 2}]] x0 x1
  if {$x0 == $centre_x0} {
    set low  $centre_y0
    set high $centre_y1
  } else {
    set low  $band_low
    set high $band_high
  }
  if {$t % 2 == 0} {
    set box [list $x0 $high $x1 $north_y]
  } else {
    set box [list $x0 $tile_height $x1 $low]
  }
  fence stop$t [unit_cells stop$t] $box
}
fence centre $link_cells [list $centre_x0 $centre_y0 $centre_x1 $centre_y1]

# ------------------------------------------------------------------------------
# Band over the SRAM rows
# ------------------------------------------------------------------------------
# Along each SRAM row the band between the two rows carries the buses to the
# far tiles on M2 and M4, which the rows block. Cells placed there would take
# those tracks for their own pins, so the band is a soft blockage: global
# placement keeps out, and legalization may still put a tie or buffer there.
for {set t 0} {$t < 8} {incr t 2} {
  set row_x0 $die_width
  set row_x1 0
  foreach sram $sram_rows {
    if {[lindex $sram 0] == $t} {
      set row_x0 [expr {min($row_x0, [lindex $sram 1] - $access)}]
      set row_x1 [expr {max($row_x1, [lindex $sram 3])}]
    }
  }
  set blockage [odb::dbBlockage_create $block $row_x0 $band_low $row_x1 $band_high]
  $blockage setSoft
  puts [format "  band blockage (%.3f, %.3f) (%.3f, %.3f)" [um $row_x0] [um $band_low] [um $row_x1] [um $band_high]]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals stop at M7; M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Rows are cut 6 um left and right of every macro, which clears each SRAM's
# access channel, and 2 um above and below. Row pieces under 14 um, in the
# channels between tiles and between SRAMs, are dropped rather than left
# without a tap.
set vt_tag [dict get {LVT L RVT R SLVT SL} [lindex $::env(CLUSTER_VT) 0]]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$vt_tag \
  -endcap_master  TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x [um $access] -halo_width_y 2.0 \
  -row_min_width 14.0

write_db  $::env(CLUSTER_DIR)/1_floorplan.odb
write_def $::env(CLUSTER_DIR)/1_floorplan.def
