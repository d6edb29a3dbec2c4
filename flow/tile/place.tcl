# ------------------------------------------------------------------------------
# place.tcl : tile placement, scan chains, repair and timing at SS
# ------------------------------------------------------------------------------

foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}
read_db $::env(TILE_DIR)/3_scan.odb
set SIGNOFF_MODE func
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(TILE_DIR)/reports

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The target density leaves ten points over the cells for repair buffers.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {min(0.9, $cell_area / $core_area + 0.10)}]

global_placement -timing_driven -density $density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl
global_placement -incremental -density $density

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $reports/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_design_rules.rpt

# worst paths by start and end point
set worst [open $reports/place_worst.rpt w]
puts $worst [format "%9s  %-48s %s" slack_ps startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  puts $worst [format "%9.1f  %-48s %s" [get_property $path_end slack] $start $end]
}
close $worst

# cells by threshold
set count 0
set area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    incr by_vt($tag)
  }
}

set summary [open $reports/place_summary.rpt w]
puts $summary [format "%-16s %d"   cells $count]
puts $summary [format "%-16s %.1f" cell_area_um2 $area]
puts $summary [format "%-16s %.1f" core_area_um2 [expr {$core_area / ($dbu * $dbu)}]]
puts $summary [format "%-16s %.1f" utilization_pct [expr {100 * $area * $dbu * $dbu / $core_area}]]
foreach tag {L R SL} {
  puts $summary [format "%-16s %d" cells_$tag $by_vt($tag)]
}
puts $summary [format "%-16s %.1f" slvt_pct [expr {100.0 * $by_vt(SL) / $count}]]
puts $summary [format "%-16s %.1f" setup_wns_ps [worst_slack -max]]
puts $summary [format "%-16s %.1f" setup_tns_ps [total_negative_slack -max]]
close $summary

write_db  $::env(TILE_DIR)/4_place.odb
write_def $::env(TILE_DIR)/4_place.def
