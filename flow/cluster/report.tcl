# ------------------------------------------------------------------------------
# report.tcl : stage summaries of the cluster
# ------------------------------------------------------------------------------
# Sourced by the stages after the tree. Each summary line holds a name and a
# value, as the placement summary does.

# The tiles and SRAMs are blocks, and taps, fill and the grid are no cell area.
# Hold repair names its buffers hold<N>.
proc cluster_cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 hold_cells 0 hold_area 0.0 L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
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
  return $figures
}

# ------------------------------------------------------------------------------
# Cells, area and slack
# ------------------------------------------------------------------------------
proc cluster_timing_report {stage} {
  set reports $::env(CLUSTER_DIR)/reports
  set figures [cluster_cell_figures]
  set cells   [dict get $figures cells]
  set area    [dict get $figures cell_area]

  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary [format "%-22s %d"   cells $cells]
  puts $summary [format "%-22s %.1f" cell_area_um2 $area]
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
  report_checks -path_delay max -corner SS -format end -group_path_count 100 -digits 1 \
    > $reports/${stage}_setup_endpoints.rpt
  report_checks -path_delay min -corner FF -format end -group_path_count 100 -digits 1 \
    > $reports/${stage}_hold_endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators \
    > $reports/${stage}_design_rules.rpt
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Arrivals at SS, counted from the clock port, at the top's flops, the tiles'
# clock pins and the SRAM clock pins. A tile's flops follow its pin by the
# tile's mean insertion.
proc cluster_clock_report {stage} {
  set reports $::env(CLUSTER_DIR)/reports
  set edge [get_property [get_ports clk] arrival_max_rise]

  set flops {}
  set slews {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
      continue
    }
    lappend slews [get_property $pin slew_max_rise]
    if {[get_property $instance is_clock_gate]} {
      continue
    }
    set cell [get_property [get_property $instance liberty_cell] name]
    lappend flops [list [get_full_name $instance] $cell [expr {$arrival - $edge}]]
  }

  set summary [open $reports/${stage}_clock.rpt w]
  set groups [dict create top {} tile {} sram {}]
  foreach flop $flops {
    lassign $flop name cell arrival
    if {$cell eq "gpc_tile"} {
      dict lappend groups tile $arrival
    } elseif {[string match fake* $cell]} {
      dict lappend groups sram $arrival
    } else {
      dict lappend groups top $arrival
    }
  }
  dict for {group arrivals} $groups {
    if {![llength $arrivals]} {
      puts $summary [format "%-26s none" ${group}_pins]
      continue
    }
    puts $summary [format "%-26s %d"   ${group}_pins [llength $arrivals]]
    puts $summary [format "%-26s %.1f" ${group}_earliest_SS_ps [tcl::mathfunc::min {*}$arrivals]]
    puts $summary [format "%-26s %.1f" ${group}_mean_SS_ps \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    puts $summary [format "%-26s %.1f" ${group}_latest_SS_ps [tcl::mathfunc::max {*}$arrivals]]
  }
  puts $summary [format "%-26s %.1f" clock_pin_slew_SS_ps [tcl::mathfunc::max {*}$slews]]
  close $summary
  report_clock_skew -clock clk >> $reports/${stage}_clock.rpt
}
