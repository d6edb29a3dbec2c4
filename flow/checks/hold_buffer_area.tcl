# ------------------------------------------------------------------------------
# hold_buffer_area.tcl : hold repair cells as a share of cell area
# ------------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

set block   [check_read_layout [check_setting CHECK_LAYOUT]]
set pattern [check_setting CHECK_HOLD_PATTERN hold*]
set limit   [check_setting CHECK_HOLD_LIMIT 7]

# Hold repair names every cell it adds hold<N>. Taps, fillers, decaps and
# macros are not cell area.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [check_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cell_area <= 0} {
  error "[$block getName]: no standard cells"
}

puts [format "note: %s: %d hold cells, %.1f of %.1f um2" [$block getName] $hold_cells $hold_area $cell_area]
set share [expr {100.0 * $hold_area / $cell_area}]
set level  [check_setting CHECK_LEVEL none]
set figure [expr {$level eq "none" ? "hold_buffer_area_pct" : "${level}_hold_buffer_area_pct"}]
check_result $figure $share <$limit [expr {$share < $limit}]
check_finish
