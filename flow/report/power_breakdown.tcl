# ------------------------------------------------------------------------------
# power_breakdown.tcl : power of each workload window by part
# ------------------------------------------------------------------------------

source [file dirname [info script]]/../checks/load.tcl

check_read_libraries [check_setting CHECK_CORNER TT]
check_read_netlists
check_read_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------------------
# A cell is in the clock network when each of its outputs carries a clock,
# which is how the power report forms its Clock group. A cell inside a tile
# instance counts to that tile.
set memories {}
foreach lib [check_setting CHECK_MACRO_LIBS none] {
  if {$lib ne "none"} {
    lappend memories [file rootname [file tail $lib]]
  }
}
set tiles [lmap tile [get_cells -quiet -filter "ref_name == [check_setting CHECK_BLOCK]" *] {get_full_name $tile}]
if {![llength $tiles]} {
  error "no tile instance at the top"
}

set parts {}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  if {$cell in $memories} {
    dict set parts $name sram
    continue
  }
  set level top
  if {[regexp {^([^/]+)/} $name -> owner] && $owner in $tiles} {
    set level $owner
  }
  set outputs 0
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    incr outputs
    if {[llength [get_property $pin clocks]]} {
      incr clocked
    }
  }
  dict set parts $name [list $level [expr {$outputs && $clocked == $outputs ? "clock" : "logic"}]]
}

# ------------------------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------------------------
# Rows: window, part, cell count, then internal, switching, leakage and total
# power in mW.
set table [open [check_setting REPORT_BREAKDOWN] w]
puts $table "window\tstart_ns\tend_ns\tpart\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach window [check_setting REPORT_WINDOWS "idle busy1 peak"] {
  lassign [check_read_activity $window] start end annotated

  set sums {}
  foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    set power [lrange [sta::instance_power $instance [sta::cmd_scene]] 0 3]
    set keys [list total]
    set part [dict get $parts $name]
    if {$part eq "sram"} {
      lappend keys sram
    } else {
      lassign $part level group
      set side [expr {$level eq "top" ? "top" : "tiles"}]
      lappend keys cells ${side}_$group
      if {$level ne "top"} {
        lappend keys $level
      }
    }
    foreach key $keys {
      if {![dict exists $sums $key]} {
        dict set sums $key {0 0.0 0.0 0.0 0.0}
      }
      dict set sums $key [lmap sum [dict get $sums $key] value [list 1 {*}$power] {expr {$sum + $value}}]
    }
  }

  # The sums must agree with the power report's own groups.
  with_output_to_variable text { report_power -digits 8 }
  set reported {}
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value]} {
      error "window $window: cannot read the $group power"
    }
    dict set reported $group $value
  }
  set cells [lindex [dict get $sums cells] 4]
  set clock [expr {[lindex [dict get $sums tiles_clock] 4] + [lindex [dict get $sums top_clock] 4]}]
  foreach {sum groups} [list $cells {Sequential Combinational Clock} $clock Clock] {
    set value [tcl::mathop::+ {*}[lmap group $groups {dict get $reported $group}]]
    if {abs($sum - $value) > 1e-3 * $value} {
      error "window $window: the cells sum to $sum W and the report's $groups to $value W"
    }
  }

  foreach key [lsort [dict keys $sums]] {
    set values [lassign [dict get $sums $key] count]
    set values [lmap value $values {format %.5f [expr {1e3 * $value}]}]
    puts $table [join [list $window $start $end $key $count {*}$values] \t]
  }
  puts [format "note: %s window %.1f to %.1f ns, %d pins annotated, standard cells %.4f mW" \
    $window $start $end $annotated [expr {1e3 * $cells}]]
}
close $table
