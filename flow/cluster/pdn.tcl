# ------------------------------------------------------------------------------
# pdn.tcl : cluster grid from the rails to M9, and the bump sites
# ------------------------------------------------------------------------------

read_db $::env(CLUSTER_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Bump grid
# ------------------------------------------------------------------------------
# VDD and VSS bumps alternate in a checkerboard on a 50 um pitch, centred on the
# die. The M8 and M9 straps are laid out on the same phase, so every 16 um pad
# covers three straps of its own net. The straps end at the core, so the rows
# and columns are counted over the core: a pad that overhangs it would be fed
# by shorter straps.
set bump_pitch 50.0
set pad_size   16.0
set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x     [expr {[$core xMin] / double($dbu)}]
set core_y     [expr {[$core yMin] / double($dbu)}]
set columns    [expr {int(([$core dx] / double($dbu) - $pad_size) / $bump_pitch) + 1}]
set rows       [expr {int(([$core dy] / double($dbu) - $pad_size) / $bump_pitch) + 1}]
set first_x    [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y    [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------
# M1/M2 rails and M5/M6 straps feed the top's own cells in the spine, as in the
# tile. M7 runs over the whole die and meets the tiles' M6 supply pins. M8 and
# M9 are a dense mesh (60% of each layer) under the bumps: the upper layers are
# thin (0.3 to 0.4 ohm a square) and every milliampere of the tiles and of the
# 96 mW of SRAMs in the spine comes down through them.
set mesh_width  1.5
set mesh_pitch  5.0
set mesh_gap    [expr {$mesh_pitch / 2 - $mesh_width}]

# VDD straps a quarter pitch below and left of each bump centre, VSS a quarter
# pitch above and right. pdngen centres the first strap half a pitch past the
# offset.
set m9_offset   [expr {fmod($first_x - 0.75 * $mesh_pitch - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]
set m8_offset   [expr {fmod($first_y - 0.75 * $mesh_pitch - $core_y + 10 * $mesh_pitch, $mesh_pitch)}]

# The M6 pairs in the spine run up to the tiles' pin edges, where the top's
# wires step from M7 and M5 onto M6 beside each pin. With a pair's top 0.12 um
# below the north tiles' edge, no M6 track was left there, and 47 wires beside
# the stops' pins ended in shorts and spacing violations (runs C18 and C19).
# The pairs are therefore set so that both rows' pin edges see the same
# clearance, as wide as the pitch allows.
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_pair    [expr {2 * $m6_width + $m6_spacing}]
set north_edge ""
set south_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gpc_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set edge [expr {[$box yMax] / double($dbu)}]
    set south_edge [expr {$south_edge eq "" ? $edge : max($south_edge, $edge)}]
  } else {
    set edge [expr {[$box yMin] / double($dbu)}]
    set north_edge [expr {$north_edge eq "" ? $edge : min($north_edge, $edge)}]
  }
}
if {$north_edge eq "" || $south_edge eq ""} {
  error "pdn.tcl: no tiles in both rows"
}
set m6_free  [expr {$m6_pitch - $m6_pair}]
set m6_gaps  [expr {fmod($north_edge - $south_edge - $m6_pair, $m6_pitch)}]
if {$m6_gaps + $m6_pitch <= 2 * $m6_free} {
  set m6_gaps [expr {$m6_gaps + $m6_pitch}]
}
set m6_clear [expr {$m6_gaps / 2}]
if {$m6_clear < 1.0} {
  error [format "pdn.tcl: the M6 pairs leave only %.3f um beside the tiles' pin edges" $m6_clear]
}
set m6_offset [expr {fmod($south_edge + $m6_clear + $m6_width / 2 - $core_y + 10 * $m6_pitch, $m6_pitch)}]
puts [format "M6 pairs %.3f um clear of both tile rows' pin edges, offset %.3f um" $m6_clear $m6_offset]

define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid cluster -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid cluster -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -offset $m9_offset

# The deck wants 45 nm between V6 and V7 cuts and 57 nm between V8 cuts, wider
# than the arrays that pdngen packs from the LEF's own spacing.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# Each tile's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells gpc_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# M5 straps over each SRAM cross its M4 supply pins and reach the M6 and M7
# straps above. The halo takes the core grid off the access channel west of the
# SRAM, where its signal pins are reached on M4, and off the four rows (1.08 um)
# between the SRAM and its tile, where the tile's pins step aside on M5 and M6.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo {6.0 1.08 0.0 1.08} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# ------------------------------------------------------------------------------
# Overlapping via arrays
# ------------------------------------------------------------------------------
# Where an M6 strap of the core grid begins inside an M7 strap, next to an
# SRAM, pdngen puts a narrow V6 array at each end of the full one, 1 nm from
# its cuts: 24 cut-spacing violations beside one SRAM in run C9. An array
# that lies inside a larger one of the same net and cut layer adds no
# connection, and is removed.
proc via_layer {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [[$via getBottomLayer] getName]
}
set bucket_size 2000
set inner_vias 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set buckets [dict create]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [list $box [via_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend vias $via
        dict lappend buckets "[lindex $via 1],[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $via
      }
    }
  }
  set inner {}
  foreach via $vias {
    lassign $via box layer x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach dx {-1 0} {
      foreach dy {-1 0} {
        set key "$layer,[expr {$x0 / $bucket_size + $dx}],[expr {$y0 / $bucket_size + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          lassign $other obox olayer ox0 oy0 ox1 oy1
          if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1 &&
              ($ox1 - $ox0) * ($oy1 - $oy0) > $area} {
            lappend inner $box
          }
        }
      }
    }
  }
  foreach box [lsort -unique $inner] {
    odb::dbSBox_destroy $box
    incr inner_vias
  }
}
puts "Removed $inner_vias via arrays that lay inside larger ones"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Placed again now that the straps are down, so no pin sits on a strap track.
source [file join [file dirname [info script]] pins.tcl]

# ------------------------------------------------------------------------------
# Bump sites
# ------------------------------------------------------------------------------
# Sign-off feeds each rail at its bumps. A bump stands for its pad: points every
# 2 um along each M9 strap of its net under the pad.
proc strap_points {net_name x y} {
  set half  [expr {$::pad_size / 2}]
  set m9    [[[ord::get_db] getTech] findLayer M9]
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
        continue
      }
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
      set bottom [expr {max($y - $half, [$wire yMin] / double($::dbu))}]
      set top    [expr {min($y + $half, [$wire yMax] / double($::dbu))}]
      if {abs($centre - $x) > $half || $bottom >= $top} {
        continue
      }
      for {set at [expr {$bottom + 1.0}]} {$at < $top} {set at [expr {$at + 2.0}]} {
        lappend found [format {["M9", %.3f, %.3f]} $centre $at]
      }
    }
  }
  return $found
}

set sources [dict create VDD {} VSS {}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x   [expr {$first_x + $column * $bump_pitch}]
    set y   [expr {$first_y + $row * $bump_pitch}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set points [strap_points $net $x $y]
    if {[llength $points] != 24} {
      error [format "pdn.tcl: %d feed points under the %s bump at (%.3f, %.3f), not 3 straps of 8" [llength $points] $net $x $y]
    }
    dict lappend sources $net {*}$points
    lappend sites [format "%s,%.3f,%.3f,%.1f,%d" $net $x $y $pad_size [llength $points]]
  }
}

set table [open $::env(CLUSTER_DIR)/bumps.csv w]
puts $table "net,x_um,y_um,pad_um,points"
puts $table [join $sites "\n"]
close $table

set copy signoff/gpc_cluster.bumps.toml
if {[info exists ::env(CLUSTER_BUMPS_COPY)]} {
  set copy $::env(CLUSTER_BUMPS_COPY)
}
set toml [open $::env(CLUSTER_DIR)/bumps.toml w]
puts $toml "# gpc_cluster bump sites: [llength $sites] pads of $pad_size um, $bump_pitch um pitch"
puts $toml "# Generated by flow/cluster/pdn.tcl (make cluster-pdn); $copy is its committed copy."
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \["
  puts $toml "  [join [dict get $sources $net] ",\n  "]"
  puts $toml "\]"
}
close $toml
puts [format "Bumps: %d x %d on %.0f um from (%.3f, %.3f), %d VDD and %d VSS feed points" \
  $columns $rows $bump_pitch $first_x $first_y [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

write_db  $::env(CLUSTER_DIR)/2_pdn.odb
write_def $::env(CLUSTER_DIR)/2_pdn.def
