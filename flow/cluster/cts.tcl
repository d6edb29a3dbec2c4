# ------------------------------------------------------------------------------
# cts.tcl : cluster clock tree, SRAM clock taps, setup and hold repair
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup binds at SS and hold at FF, so both are loaded and repaired together.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(CLUSTER_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CLUSTER_DIR)/4_place.odb
set SIGNOFF_MODE func
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(CLUSTER_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(CLUSTER_DIR)/reports
file mkdir $reports
source [file dirname [info script]]/report.tcl

set vt_tag [dict get {LVT L RVT R SLVT SL} [lindex $::env(CLUSTER_VT) 0]]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on the tiles' macro tree and clock them
# with the tile pins, about 200 ps ahead of the tile's flops. They are taken
# off and hung on delayed taps once the tree stands.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "gpc_tile"} {
    continue
  }
  if {![regexp {_t([0-7])} [$inst getName] -> tile]} {
    error "cts.tcl: SRAM [$inst getName] names no tile"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      dict lappend sram_clocks $tile $iterm
      $iterm disconnect
    }
  }
}
if {[dict size $sram_clocks] != 8} {
  error "cts.tcl: SRAM clock pins found for [dict size $sram_clocks] tiles, not 8"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The trunk runs on M7, which is the only layer over the tiles, and the spine
# branches on M5 and M6. The tree is priced for M5, the slower of the two.
# The tiles' timing views give their insertion delay, so the top's flops are
# balanced against the tiles' flops, not against their clock pins.
# Synthesis maps every clock gate to ICGx1, whose output then drives the
# branch's first buffer with a slew near 130 ps and a delay near 70 ps at SS.
# The tree builder balances the gated branches against the free ones only
# coarsely, so those gates left the flops behind them up to 100 ps later than
# the rest (top flops from 389 to 525 ps at SS in the tree's own estimate,
# run C11). With ICGx4 they spread from 381 to 472 ps.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $strong_gate
  }
}

set_wire_rc -clock -layer M5

set tree_buffers [lmap size {4f 6f 8 12 16f} {format BUFx%s_ASAP7_75t_%s $size $vt_tag}]
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf [lindex $tree_buffers end] \
  -max_skew 40 \
  -max_sink_slew 60
estimate_parasitics -placement
cluster_clock_report cts_tree
write_db $::env(CLUSTER_DIR)/5_cts_tree.odb

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------
# Each tile's SRAMs are clocked through a short chain of buffers beside them,
# which ends in one driver beside each SRAM. The SRAM pins are aimed TAP_LEAD
# before the mean arrival at the tile's flops (the tile pin's arrival plus the
# tile's own mean insertion from its view). The chain starts on the tile pin's
# net, moves up the tree while that is too late, and then gains delay stages
# while it is too early.
set tap_lead 120.0
set clock_file [open $::env(TILE_VIEW_CLOCK)]
set tile_mean ""
foreach line [split [read $clock_file] "\n"] {
  if {[lindex $line 0] eq "mean_flop_arrival_SS_ps"} {
    set tile_mean [lindex $line 1]
  }
}
close $clock_file
if {$tile_mean eq ""} {
  error "cts.tcl: no mean flop arrival in $::env(TILE_VIEW_CLOCK)"
}

set db           [ord::get_db]
set delay_cell   [$db findMaster BUFx2_ASAP7_75t_R]
set fanout_cell  [$db findMaster BUFx4f_ASAP7_75t_$vt_tag]
set driver_cell  [$db findMaster BUFx12f_ASAP7_75t_$vt_tag]
set edge [get_property [get_ports clk] arrival_max_rise]

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_property [get_pins $name] arrival_max_rise
}

proc clock_cell {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm] - $::edge}]
  }
  expr {$total / [llength $iterms]}
}

# the net at the input of a net's driver, or NULL at a port
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return NULL
}

# A net never takes a cell's name: a netlist keeps both in one name space, and
# a reader refuses the second.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set tap_report [open $reports/sram_taps.rpt w]
puts $tap_report [format "%-6s %-8s %-10s %-10s %-10s %-10s %-10s %-7s %s" \
  tile stages tile_pin target earliest mean latest pins source]
dict for {tile pins} $sram_clocks {
  set tile_pin [[$block findInst u_tile$tile] findITerm clk]
  set source   [$tile_pin getNet]
  set pin_time [expr {[pin_arrival $tile_pin] - $edge}]
  set target   [expr {$pin_time + $tile_mean - $tap_lead}]

  # one driver beside each SRAM, and the chain at their centre
  set fanout_net [clock_net "sram_clock_fanout_t${tile}_net"]
  set by_sram [dict create]
  foreach iterm $pins {
    dict lappend by_sram [[$iterm getInst] getName] $iterm
  }
  set centre_x 0
  set centre_y 0
  # The clock pins face the tile, where no rows run, so a driver put at its
  # pin was legalized into the nearest row, and each column's five cells
  # landed together below its first register file: with the memory's own
  # current beside them they made the worst supply drop of the cluster (VSS
  # 2.15% at SS, run C11). Each driver now stands in the rows on the band
  # side of its own SRAM, near its west edge.
  set row_step [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  dict for {sram iterms} $by_sram {
    set box [[$block findInst $sram] getBBox]
    set x [expr {[$box xMin] + $row_step / 2}]
    if {$tile % 2 == 0} {
      set y [expr {[$box yMin] - $row_step}]
    } else {
      set y [expr {[$box yMax] + $row_step}]
    }
    set leaf [clock_net "sram_clock_$sram"]
    foreach iterm $iterms {
      $iterm connect $leaf
    }
    clock_cell $driver_cell "sram_clock_driver_$sram" $x $y $fanout_net $leaf
    incr centre_x $x
    incr centre_y $y
  }
  set x [expr {$centre_x / [dict size $by_sram]}]
  set y [expr {$centre_y / [dict size $by_sram]}]

  set head [clock_cell $fanout_cell "sram_clock_fanout_t$tile" $x $y $source $fanout_net]
  estimate_parasitics -placement
  set arrival [expr {[pin_arrival [lindex $pins 0]] - $edge}]

  # too late from the tile pin's net: tap a net higher up the tree
  while {$arrival > $target + 15.0} {
    set parent [parent_net $source]
    if {$parent eq "NULL"} {
      break
    }
    set source $parent
    [$head findITerm A] disconnect
    [$head findITerm A] connect $source
    estimate_parasitics -placement
    set arrival [expr {[pin_arrival [lindex $pins 0]] - $edge}]
  }

  # too early: delay stages at the head of the chain
  set stages 0
  set step 0.0
  while {$arrival < $target - $step / 2 && $stages < 16} {
    set net [clock_net "sram_clock_delay_t${tile}_${stages}_net"]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    set head [clock_cell $delay_cell "sram_clock_delay_t${tile}_$stages" $x $y $source $net]
    incr stages
    estimate_parasitics -placement
    set before  $arrival
    set arrival [expr {[pin_arrival [lindex $pins 0]] - $edge}]
    set step    [expr {$arrival - $before}]
  }

  # the last stage's threshold trims the step, from about 40 ps in RVT
  if {$stages > 0} {
    set best_master [$head getMaster]
    set best_error  [expr {abs([mean_arrival $pins] - $target)}]
    foreach tag {L SL} {
      $head swapMaster [$db findMaster BUFx2_ASAP7_75t_$tag]
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $pins] - $target)}]
      if {$error < $best_error} {
        set best_master [$head getMaster]
        set best_error  $error
      }
    }
    $head swapMaster $best_master
    estimate_parasitics -placement
  }

  set arrivals [lmap iterm $pins {expr {[pin_arrival $iterm] - $edge}}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set mean     [mean_arrival $pins]
  puts $tap_report [format "%-6d %-8d %-10.1f %-10.1f %-10.1f %-10.1f %-10.1f %-7d %s" \
    $tile $stages $pin_time $target $earliest $mean $latest [llength $pins] [$source getName]]
  if {abs($mean - $target) > 20.0} {
    close $tap_report
    error [format "cts.tcl: tile %d SRAM clocks at %.1f ps on average, target %.1f ps" \
      $tile $mean $target]
  }
}
close $tap_report
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------
set restitch_chains {32 33 34}
set restitch_report $::env(CLUSTER_DIR)/reports/scan_chains.txt
source [file dirname [info script]]/../scan_restitch.tcl

# ------------------------------------------------------------------------------
# Port budgets on the tree
# ------------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the flops, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
cluster_timing_report cts
cluster_clock_report cts

write_db  $::env(CLUSTER_DIR)/5_cts.odb
write_def $::env(CLUSTER_DIR)/5_cts.def
