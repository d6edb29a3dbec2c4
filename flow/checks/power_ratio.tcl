# ------------------------------------------------------------------------------
# power_ratio.tcl : idle and partial-load power against peak
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

check_read_libraries [check_setting CHECK_CORNER TT]
check_read_netlists
check_read_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Standard-cell power of each window
# ------------------------------------------------------------------------------
# Macro and pad groups are left out, so the SRAMs' fixed figure does not
# dilute the ratios.
set power {}
foreach name {peak idle busy1} {
  lassign [check_read_activity $name] start end annotated

  # group rows: internal, switching, leakage and total power in watts
  with_output_to_variable text { report_power -digits 6 }
  set cells 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total] ||
        ![string is double -strict $total]} {
      error "window $name: cannot read the $group power"
    }
    set cells [expr {$cells + $total}]
  }
  if {$cells <= 0} {
    error "window $name: no standard-cell power"
  }
  dict set power $name $cells
  puts [format "note: %s window %.1f to %.1f ns, %d pins annotated, standard cells %.4f mW" \
    $name $start $end $annotated [expr {1e3 * $cells}]]
}

set idle    [expr {100.0 * [dict get $power idle]  / [dict get $power peak]}]
set partial [expr {100.0 * [dict get $power busy1] / [dict get $power peak]}]
set idle_limit    [check_setting CHECK_IDLE_LIMIT 15]
set partial_limit [check_setting CHECK_PARTIAL_LIMIT 30]
check_result power_idle_pct    $idle    <=$idle_limit    [expr {$idle <= $idle_limit}]
check_result power_partial_pct $partial <=$partial_limit [expr {$partial <= $partial_limit}]
check_finish
