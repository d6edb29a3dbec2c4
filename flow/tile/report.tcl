# ------------------------------------------------------------------------------
# report.tcl : stage summaries of the tile
# ------------------------------------------------------------------------------
# Sourced by the stages after the tree. Each summary line holds a name and a
# value, as the placement summary does.

# Hold repair names its buffers hold<N>; taps, fill and the grid are no cell
# area.
proc tile_cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 tap_area 0.0 hold_cells 0 hold_area 0.0 \
                 L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set type [$master getType]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
      continue
    }
    if {$type ne "CORE"} {
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      dict incr figures $tag
    }
    if {[string match hold* [$inst getName]]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set figures core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  return $figures
}

# ------------------------------------------------------------------------------
# Cells, area and slack
# ------------------------------------------------------------------------------
proc tile_timing_report {stage} {
  set reports $::env(TILE_DIR)/reports
  set figures [tile_cell_figures]
  set cells   [dict get $figures cells]
  set area    [dict get $figures cell_area]
  set core    [dict get $figures core_area]

  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary [format "%-22s %d"   cells $cells]
  puts $summary [format "%-22s %.1f" cell_area_um2 $area]
  puts $summary [format "%-22s %.1f" core_area_um2 $core]
  puts $summary [format "%-22s %.1f" utilization_pct [expr {100 * $area / $core}]]
  puts $summary [format "%-22s %.1f" utilization_taps_pct \
    [expr {100 * ($area + [dict get $figures tap_area]) / $core}]]
  puts $summary [format "%-22s %.1f" slvt_pct [expr {100.0 * [dict get $figures SL] / $cells}]]
  puts $summary [format "%-22s %d"   hold_cells [dict get $figures hold_cells]]
  puts $summary [format "%-22s %.1f" hold_area_um2 [dict get $figures hold_area]]
  puts $summary [format "%-22s %.2f" hold_area_pct [expr {100 * [dict get $figures hold_area] / $area}]]
  foreach corner {SS FF} {
    puts $summary [format "%-22s %.1f" setup_wns_${corner}_ps [worst_slack -max -corner $corner]]
    puts $summary [format "%-22s %.1f" setup_tns_${corner}_ps [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-22s %.1f" hold_wns_${corner}_ps  [worst_slack -min -corner $corner]]
    puts $summary [format "%-22s %.1f" hold_tns_${corner}_ps  [total_negative_slack -min -corner $corner]]
  }
  close $summary

  report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -group_path_count 5 > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -corner FF -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -group_path_count 5 > $reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators \
    > $reports/${stage}_design_rules.rpt
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Arrivals at the flops' clock pins at SS, counted from the clock port and with
# the derates of the constraints, so a little above the tree's own figures.
proc tile_clock_report {stage} {
  set reports $::env(TILE_DIR)/reports
  set clock  [get_clocks clk]
  set source [get_ports clk]
  set edge   [get_property $source arrival_max_rise]

  set arrivals {}
  set slews {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    lappend slews [get_property $pin slew_max_rise]
    if {[get_property $instance is_clock_gate]} {
      continue
    }
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $edge}]
  }
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set summary [open $reports/${stage}_clock.rpt w]
  puts $summary [format "%-22s %d"   flops [llength $arrivals]]
  puts $summary [format "%-22s %.1f" insertion_SS_ps $latest]
  puts $summary [format "%-22s %.1f" earliest_SS_ps $earliest]
  puts $summary [format "%-22s %.1f" mean_SS_ps $mean]
  puts $summary [format "%-22s %.1f" skew_SS_ps [expr {$latest - $earliest}]]
  puts $summary [format "%-22s %.1f" clock_pin_slew_SS_ps [tcl::mathfunc::max {*}$slews]]
  close $summary
  report_clock_skew -clock clk >> $reports/${stage}_clock.rpt
}
