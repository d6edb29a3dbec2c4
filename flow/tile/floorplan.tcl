# ------------------------------------------------------------------------------
# floorplan.tcl : tile outline, rows, pins and taps
# ------------------------------------------------------------------------------

foreach lef $::env(TILE_LEFS) {
  read_lef $lef
}
foreach lef $::env(TILE_SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
link_design $::env(TILE_TOP)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell area with scan
# ------------------------------------------------------------------------------
# Every DFFHQN becomes its SDFH twin after the floorplan, so the outline is
# sized for the larger flop.
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFF([HL])QN(x[0-9]+_)} [$master getName] {SDF\1\2} twin_name]} {
    set twin [$db findMaster $twin_name]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core is held to 68% of cells and taps at the end, fill aside. On the
# routed tile of run T8 the cells and taps came to 1.133 times the scan
# netlist (6,547.5 against 5,777.2 um2): taps, port buffers and repair at
# placement, the clock tree and hold buffers. Stitched by place alone, the
# chains took three times the hold buffers and the factor was 1.19. A variant
# of the flow with other repairs gives its own factor in TILE_GROWTH.
set final_utilization 0.68
set growth            1.133
if {[info exists ::env(TILE_GROWTH)]} {
  set growth $::env(TILE_GROWTH)
}
set core_area [expr {($cell_area + $scan_area) * $growth / $final_utilization}]

# With a 2:1 die, four tiles a row and 10 um channels, the spine is
# 2 x (width - height) + 15 um high. It holds the ring stops in 15 um and, on
# each side, one row of SRAMs, so width - height is the tallest SRAM.
set srams {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend srams $master
    }
  }
}
set sram_height 0.0
foreach master $srams {
  set sram_height [expr {max($sram_height, [$master getHeight] / double($dbu))}]
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Even rows, so both edges carry the same rail. The height goes to the nearest
# pair of rows, since a pair is about 1.1 points of utilization.
set core_height [expr {(-$sram_height + sqrt($sram_height ** 2 + 4 * $core_area)) / 2}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width  [expr {ceil(($core_height + $sram_height) / $site_width) * $site_width}]

# The width makes up what the row pairs leave, site by site. It is never less
# than the height and the tallest SRAM, which the spine needs.
set core_width  [expr {max($core_width, ceil($core_area / $core_height / $site_width) * $site_width)}]

# four rows of rails and twenty sites outside the core
set margin [expr {4 * $row_height}]
set width  [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Tile outline %.3f x %.3f um, core %.1f um2 for %.1f um2 of cells (%.1f um2 with scan)" \
  $width $height [expr {$core_width * $core_height}] $cell_area [expr {$cell_area + $scan_area}]]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# All pins are on the south edge, which faces the spine. Below the tile its
# four SRAMs stand in one row at the east end, from west to east vs0, vs1, mq0
# and mq1, each with a 6 um access channel on its west side, where its pins are.
# Each SRAM's pins span its slot. The stop, link, register, reset and scan pins
# take the rest of the edge to the west, where the ring stop lies below.
set access_channel 6.0
set slot_order {vs0 fakeram_256x64 vs1 fakeram_256x64 mq0 fakeregfile_128x64 mq1 fakeregfile_128x64}
set slot_end [expr {$width - $margin}]
set slots {}
foreach {macro prefix} [lreverse $slot_order] {
  set master [$db findMaster $macro]
  if {$master eq "NULL"} {
    error "floorplan.tcl: no LEF for $macro"
  }
  set slot_start [expr {$slot_end - $access_channel - [$master getWidth] / double($dbu)}]
  lappend slots $macro $prefix $slot_start $slot_end
  set slot_end $slot_start
}
set stop_end $slot_end

# pins two tracks apart
set tech [$db getTech]
proc pin_room {length layers} {
  set room 0
  foreach layer $layers {
    set pitch [expr {[[$::tech findLayer $layer] getPitch] / double($::dbu)}]
    incr room [expr {int($length / (2 * $pitch))}]
  }
  return $room
}

# At the cluster the SRAM row abuts this edge and blocks M1 to M4 below it, so
# the SRAM pins stay on M5.
set sram_pins {}
foreach {macro prefix slot_start slot_end} $slots {
  set names [lmap port [get_ports ${prefix}_*] {get_full_name $port}]
  if {[llength $names] > [pin_room [expr {$slot_end - $slot_start}] M5]} {
    error "floorplan.tcl: the slot of $prefix has no room on M5 for its [llength $names] pins"
  }
  set_io_pin_constraint -region bottom:[format %.3f-%.3f $slot_start $slot_end] -pin_names $names
  lappend sram_pins {*}$names
}

set names {}
foreach pattern {rx_* tx_* lk_* cfg_* rst_n cluster_id* tile_id* scan_*} {
  lappend names {*}[lmap port [get_ports $pattern] {get_full_name $port}]
}
if {[llength $names] > [pin_room [expr {$stop_end - $margin}] M5]} {
  error "floorplan.tcl: west of the SRAM slots there is no room for [llength $names] pins"
}
set_io_pin_constraint -region bottom:[format %.3f-%.3f $margin $stop_end] -pin_names $names

place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] 0] -force_to_die_boundary

# All pins go on M5 first. The SRAM pins are then held, as place_pin holds
# the clock pin, and the others are placed again on M3 and M5.
set edges {-exclude top:* -exclude left:* -exclude right:*}
place_pins -hor_layers M4 -ver_layers M5 {*}$edges
foreach name $sram_pins {
  foreach bpin [[$block findBTerm $name] getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
place_pins -hor_layers M4 -ver_layers {M3 M5} {*}$edges

set stray {}
foreach name $sram_pins {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        lappend stray $name
      }
    }
  }
}
if {[llength $stray]} {
  error "floorplan.tcl: SRAM pins off M5: [lrange $stray 0 9]"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set vt_tag [dict get {LVT L RVT R SLVT SL} [lindex $::env(TILE_VT) 0]]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$vt_tag \
  -endcap_master  TAPCELL_ASAP7_75t_$vt_tag

write_db  $::env(TILE_DIR)/1_floorplan.odb
write_def $::env(TILE_DIR)/1_floorplan.def
